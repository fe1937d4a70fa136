// ============================================================================
// ICGx1_ASAP7_75t_R.v: behavioural model of the ASAP7 clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // The cell holds a latch, transparent while CLK is low.
  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
