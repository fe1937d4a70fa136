// ============================================================================
// sge_sync.sv: two-flop synchronizer of one level signal
// ============================================================================

module sge_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
