// ============================================================================
// sge_bank_model.sv: vector-memory bank with two-cycle read latency
// ============================================================================

`timescale 1ns / 1ps

module sge_bank_model
  import sge_tb_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic [29:0] salt,
  input  logic        check_enable,
  input  int          refuse_pct,
  input  int          ready_period,
  input  int          ready_phase,
  input  int          cycle,
  input  logic        junk_response,
  input  logic        hold_valid,
  input  logic [29:0] hold_word,
  input  logic [1:0]  st_valid,
  input  logic [63:0] st_addr,
  input  logic [63:0] st_data,
  input  logic        req_valid,
  input  logic [31:0] req_addr,
  output logic        req_ready,
  output logic        rsp_valid,
  output logic [31:0] rsp_data,
  output int          errors
);

  logic [31:0] memory [logic [29:0]];
  logic        pipe_valid [2];
  logic [31:0] pipe_data  [2];
  logic [29:0] draw_count;

  initial begin
    req_ready     = 1'b0;
    rsp_valid     = 1'b0;
    rsp_data      = 32'h0;
    errors        = 0;
    pipe_valid[0] = 1'b0;
    pipe_valid[1] = 1'b0;
    pipe_data[0]  = 32'h0;
    pipe_data[1]  = 32'h0;
    draw_count    = '0;
  end

  function automatic logic [31:0] read_word(logic [29:0] word);
    if (memory.exists(word))
      return memory[word];
    return initial_word(word, salt);
  endfunction

  // Accept, then store
  // A load accepted in the cycle of a store to its word returns the old word,
  // which the interface allows and which is the harder case for the block.
  always @(posedge clk) begin
    pipe_valid[1] = pipe_valid[0];
    pipe_data[1]  = pipe_data[0];
    pipe_valid[0] = 1'b0;

    if (check_enable && req_valid !== 1'b0 && (req_addr[4:2] !== BANK[2:0] || req_addr[1:0] !== 2'b00)) begin
      $display("BENCH FAIL bank %0d: request address %08h has bits [4:2] = %0d and [1:0] = %0d",
               BANK, req_addr, req_addr[4:2], req_addr[1:0]);
      errors = errors + 1;
    end

    if (req_valid && req_ready) begin
      pipe_valid[0] = 1'b1;
      pipe_data[0]  = read_word(req_addr[31:2]);
    end

    for (int i = 0; i < 2; i++) begin
      if (st_valid[i] && st_addr[32*i+2 +: 3] == BANK[2:0])
        memory[st_addr[32*i+2 +: 30]] = st_data[32*i +: 32];
    end
  end

  // Drive after the falling edge. The request of the coming edge is already
  // on req_addr here, so a held word is refused whenever it is presented.
  // Refusals and idle words come from the bank's own stream, so that the
  // bank never shifts the stimulus drawn with $urandom.
  always @(negedge clk) begin
    logic [63:0] noise;
    noise = private_word(salt, 4'(BANK), draw_count);
    draw_count++;
    if (pipe_valid[1]) begin
      rsp_valid = 1'b1;
      rsp_data  = pipe_data[1];
    end else begin
      rsp_valid = junk_response;
      rsp_data  = noise[31:0];
    end
    req_ready = int'(noise[63:32] % 100) >= refuse_pct;

    // Ready in one cycle of each period
    if (ready_period > 0)
      req_ready = (cycle + 1) % ready_period == ready_phase;
    if (hold_valid && req_valid === 1'b1 && req_addr[31:2] == hold_word)
      req_ready = 1'b0;
  end

endmodule
