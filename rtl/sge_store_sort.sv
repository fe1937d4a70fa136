// ============================================================================
// sge_store_sort.sv: store address capture and slice broadcast
// ============================================================================

module sge_store_sort (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [1:0]  st_valid,
  input  logic [63:0] st_addr,

  output logic [1:0]  slice_st_valid,
  output logic [59:0] slice_st_addr
);

  // The capture registers drive every slice directly. Any stage added
  // here moves the mark report past the store bound.
  logic [1:0]  store_valid;
  logic [59:0] store_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_valid <= 2'b00;
    end else begin
      store_valid <= st_valid;
    end
  end

  always_ff @(posedge clk) begin
    store_word[29:0]  <= st_addr[31:2];
    store_word[59:30] <= st_addr[63:34];
  end

  assign slice_st_valid = store_valid;
  assign slice_st_addr  = store_word;

  // Byte offsets within a word play no part in a store hazard.
  logic unused_offsets;
  assign unused_offsets = ^{st_addr[33:32], st_addr[1:0]};

endmodule
