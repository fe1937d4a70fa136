// ============================================================================
// sge_lane_fifos.sv: inserted elements by lane and vid parity
// ============================================================================

module sge_lane_fifos #(
  parameter int LANE_FIFO_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        push_valid,
  input  logic [2:0]  push_lane,
  input  logic        push_parity,
  input  logic [43:0] push_entry,

  input  logic        pop_valid,
  input  logic [2:0]  pop_lane,
  input  logic        pop_parity,
  output logic        head_valid,
  output logic [43:0] head_entry,
  output logic        head_killed,

  input  logic [1:0]  kill_valid,
  input  logic [17:0] kill_target,

  output logic [15:0] lane_full
);

  // Pointers wrap by width, so the depth must be a power of two.
  localparam int POINTER_WIDTH = $clog2(LANE_FIFO_DEPTH);
  localparam int COUNT_WIDTH   = POINTER_WIDTH + 1;

  logic [POINTER_WIDTH-1:0] read_pointer  [16];
  logic [POINTER_WIDTH-1:0] write_pointer [16];
  logic [COUNT_WIDTH-1:0]   count         [16];

  logic [43:0] entry_data   [16][LANE_FIFO_DEPTH];
  logic        entry_killed [16][LANE_FIFO_DEPTH];
  logic        entry_clock  [16][LANE_FIFO_DEPTH];
  logic        entry_write  [16][LANE_FIFO_DEPTH];

  logic [15:0] push_select;
  logic [15:0] pop_select;

  always_comb begin
    for (int fifo = 0; fifo < 16; fifo++) begin
      push_select[fifo] = push_valid && ({push_lane, push_parity} == 4'(fifo));
      pop_select[fifo]  = pop_valid && ({pop_lane, pop_parity} == 4'(fifo)) && (count[fifo] != '0);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar fifo = 0; fifo < 16; fifo++) begin : g_fifo
    for (genvar slot = 0; slot < LANE_FIFO_DEPTH; slot++) begin : g_slot
      assign entry_write[fifo][slot] = push_select[fifo] && (write_pointer[fifo] == POINTER_WIDTH'(slot));

      sge_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[fifo][slot]),
        .test_enable (test_mode),
        .gated_clk   (entry_clock[fifo][slot])
      );

      logic [43:0] stored;

      always_ff @(posedge entry_clock[fifo][slot]) begin
        stored <= push_entry;
      end

      assign entry_data[fifo][slot] = stored;

      // kill on a free of the entry's bucket and way
      logic [1:0] kill_match;
      always_comb begin
        for (int kill = 0; kill < 2; kill++)
          kill_match[kill] = kill_valid[kill] && (entry_data[fifo][slot][8:0] == kill_target[9*kill +: 9]);
      end

      always_ff @(posedge clk) begin
        if (!rst_n)
          entry_killed[fifo][slot] <= 1'b0;
        else if (entry_write[fifo][slot])
          entry_killed[fifo][slot] <= 1'b0;
        else if (|kill_match)
          entry_killed[fifo][slot] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Pointers and full flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int fifo = 0; fifo < 16; fifo++) begin
      if (!rst_n) begin
        read_pointer[fifo]  <= '0;
        write_pointer[fifo] <= '0;
        count[fifo]         <= '0;
        lane_full[fifo]     <= 1'b0;
      end else begin
        if (push_select[fifo])
          write_pointer[fifo] <= write_pointer[fifo] + 1'b1;
        if (pop_select[fifo])
          read_pointer[fifo] <= read_pointer[fifo] + 1'b1;
        if (push_select[fifo] && !pop_select[fifo])
          count[fifo] <= count[fifo] + 1'b1;
        else if (pop_select[fifo] && !push_select[fifo])
          count[fifo] <= count[fifo] - 1'b1;
        // no push reaches a full FIFO
        lane_full[fifo] <= !pop_select[fifo]
                           && (push_select[fifo] ? (count[fifo] == COUNT_WIDTH'(LANE_FIFO_DEPTH - 1))
                                                 : (count[fifo] == COUNT_WIDTH'(LANE_FIFO_DEPTH)));
      end
    end
  end

  // ==========================================================================
  // Head of the granted FIFO
  // ==========================================================================

  logic [3:0] pop_index;
  assign pop_index = {pop_lane, pop_parity};

  always_comb begin
    head_valid  = count[pop_index] != '0;
    head_entry  = entry_data[pop_index][read_pointer[pop_index]];
    head_killed = entry_killed[pop_index][read_pointer[pop_index]];
  end

endmodule
