// ============================================================================
// sge_dist_xbar.sv: element broadcast to every slice
// ============================================================================

module sge_dist_xbar (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         admit,
  input  logic [7:0]   admit_vid,
  input  logic [7:0]   admit_mask,
  input  logic [239:0] admit_word,

  output logic         dist_admit,
  output logic [7:0]   dist_valid,
  output logic [7:0]   dist_vid,
  output logic [239:0] dist_addr
);

  // One register drives the whole strip. The data is loaded every cycle,
  // so the admission decision reaches only the valid bits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dist_admit <= 1'b0;
      dist_valid <= 8'd0;
    end else begin
      dist_admit <= admit;
      dist_valid <= admit ? admit_mask : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    dist_vid  <= admit_vid;
    dist_addr <= admit_word;
  end

endmodule
