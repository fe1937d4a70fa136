// ============================================================================
// sge_xprop_tb.sv: four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module sge_xprop_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [95:0]  cmd_data;
  logic         idx_valid;
  logic         idx_ready;
  logic [255:0] idx_data;
  logic         gv_valid;
  logic         gv_ready;
  logic [255:0] gv_data;
  logic [7:0]   gv_mask;
  logic [1:0]   st_valid;
  logic [63:0]  st_addr;
  logic [7:0]   bank_req_valid;
  logic [7:0]   bank_req_ready;
  logic [255:0] bank_req_addr;
  logic [7:0]   bank_rsp_valid;
  logic [255:0] bank_rsp_data;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [18:0]  scan_in;
  logic [18:0]  scan_out;

  integer       cycle;
  integer       errors;
  integer       skip_reset;

  sge_top dut (.*);

  always #0.588 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // control outputs
  function automatic integer unknown_controls();
    unknown_controls = 0;
    if ($isunknown(cmd_ready))
      unknown_controls = unknown_controls + 1;
    if ($isunknown(idx_ready))
      unknown_controls = unknown_controls + 1;
    if ($isunknown(gv_valid))
      unknown_controls = unknown_controls + 1;
    if ($isunknown(bank_req_valid))
      unknown_controls = unknown_controls + 1;
    if ($isunknown(ring_out_valid))
      unknown_controls = unknown_controls + 1;
  endfunction

  initial begin
    errors = 0;
    if (!$value$plusargs("skip_reset=%d", skip_reset))
      skip_reset = 0;

    // quiet inputs, X on every data bus
    cmd_valid      = 1'b0;
    cmd_data       = 'x;
    idx_valid      = 1'b0;
    idx_data       = 'x;
    gv_ready       = 1'b1;
    st_valid       = 2'b00;
    st_addr        = 'x;
    bank_req_ready = 8'hff;
    bank_rsp_valid = 8'h00;
    bank_rsp_data  = 'x;
    ring_in_valid  = 1'b0;
    ring_in_data   = 'x;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    rst_n          = (skip_reset != 0) ? 1'bx : 1'b0;
    ring_rst_n     = (skip_reset != 0) ? 1'bx : 1'b0;

    // resets at their minimum lengths, with margin for the ring clock
    repeat (40)
      @(posedge clk);
    if (skip_reset == 0) begin
      rst_n      = 1'b1;
      ring_rst_n = 1'b1;
    end

    // ports must be known from the end of reset on
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(posedge clk);
      if (cycle >= 16 && unknown_controls() != 0) begin
        errors = errors + 1;
        if (errors < 10)
          $display("XPROP FAIL cycle %0d: cmd_ready=%b idx_ready=%b gv_valid=%b bank_req_valid=%b ring_out_valid=%b",
                   cycle, cmd_ready, idx_ready, gv_valid, bank_req_valid, ring_out_valid);
      end
    end

    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL %0d cycles with unknown control outputs", errors);
    $finish;
  end

endmodule
