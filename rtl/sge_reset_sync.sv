// ============================================================================
// sge_reset_sync.sv: reset synchronizer with test bypass
// ============================================================================

module sge_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic raw_reset_n,
  output logic reset_n
);

  // Plain flops sample the raw reset, so the reset leaves this module
  // as a synchronous level and every flop behind it can use a
  // synchronous reset.
  logic first_stage_n;
  logic second_stage_n;

  always_ff @(posedge clk) begin
    first_stage_n  <= raw_reset_n;
    second_stage_n <= first_stage_n;
  end

  assign reset_n = test_mode ? raw_reset_n : second_stage_n;

endmodule
