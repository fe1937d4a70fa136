// ============================================================================
// sge_tb_pkg.sv: types and memory contents of the testbench
// ============================================================================

`timescale 1ns / 1ps

package sge_tb_pkg;

  // Register ring
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CTRL          = 8'h04;
  localparam logic [7:0] REG_SCRATCH       = 8'h08;
  localparam logic [7:0] REG_STATUS        = 8'h0C;
  localparam logic [7:0] REG_VECTORS       = 8'h10;
  localparam logic [7:0] REG_REFETCHES     = 8'h14;
  localparam logic [7:0] REG_STORE_HITS    = 8'h18;
  localparam logic [7:0] REG_BANK_REFUSALS = 8'h1C;
  localparam logic [31:0] ID_VALUE         = 32'h5347_4501;

  // Store bound and reset lengths
  localparam int STORE_BOUND       = 7;
  localparam int CLK_RESET_CYCLES  = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CLK_RESET_GRACE   = 8;
  localparam int RING_RESET_GRACE  = 4;
  localparam int CLK_RESET_ENTRY   = 6;
  localparam int RING_RESET_ENTRY  = 3;

  typedef struct packed {
    logic [31:0]  id;
    logic [7:0]   mask;
    logic [255:0] addr;
  } vector_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [29:0] word;
    logic [31:0] data;
  } store_t;

  typedef struct packed {
    logic [63:0] time_ps;
    logic [31:0] value;
  } sample_t;

  // Words never stored hold a pattern of their own address with bit 31 clear.
  // Store data always has bit 31 set, so a stale word can never match new data.
  function automatic logic [31:0] initial_word(logic [29:0] word, logic [29:0] salt);
    return {2'b00, word ^ salt};
  endfunction

  // Random words for a process that must not draw from $urandom, whose one
  // stream all processes share. A word depends only on the seed, the stream
  // number and the count of the draw.
  function automatic logic [63:0] private_word(logic [29:0] seed, logic [3:0] stream, logic [29:0] count);
    logic [63:0] x;
    x = {seed, stream, count} + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [5:0] bucket_of(logic [31:0] addr);
    return addr[10:5] ^ addr[16:11];
  endfunction

  function automatic logic [2:0] bank_of(logic [31:0] addr);
    return addr[4:2];
  endfunction

  function automatic bit register_mapped(logic [7:0] addr);
    return addr[1:0] == 2'b00 && addr <= REG_BANK_REFUSALS;
  endfunction

  function automatic bit register_writable(logic [7:0] addr);
    return addr == REG_CTRL || addr == REG_SCRATCH;
  endfunction

endpackage
