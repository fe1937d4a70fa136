// ============================================================================
// sge_refetch_queue.sv: elements waiting for a refetch grant
// ============================================================================

module sge_refetch_queue #(
  parameter int REFETCH_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         refusal_valid,
  input  logic         refusal_to_head,
  input  logic [46:0]  refusal_entry,
  input  logic         pick_valid,
  input  logic [46:0]  pick_entry,

  input  logic         grant_pop,
  output logic         head_valid,
  output logic [46:0]  head_entry,
  output logic         head_dead,

  input  logic [255:0] live,
  input  logic [1:0]   kill_valid,
  input  logic [17:0]  kill_target,

  output logic         rf_valid,
  output logic [2:0]   rf_lane,
  output logic         rf_parity,
  output logic         fifo_stop
);

  localparam int POINTER_WIDTH = $clog2(REFETCH_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(REFETCH_DEPTH + 1);

  // A lane grant is at most 6 cycles from the allocator's decision to the
  // slice's acceptance, so at most 6 refusals can still arrive once the
  // allocator has seen fifo_stop. Keeping 6 entries free for them is why the
  // stop and the pick share the threshold.
  localparam int REFUSAL_RESERVE = 6;

  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;
  logic [COUNT_WIDTH-1:0]   count;

  logic [46:0]              entry_data    [REFETCH_DEPTH];
  logic                     entry_refused [REFETCH_DEPTH];
  logic                     entry_killed  [REFETCH_DEPTH];
  logic                     entry_clock  [REFETCH_DEPTH];
  logic [REFETCH_DEPTH-1:0] entry_write;
  logic [REFETCH_DEPTH-1:0] entry_from_pick;

  function automatic logic [POINTER_WIDTH-1:0] next_slot(input logic [POINTER_WIDTH-1:0] slot);
    if (slot == POINTER_WIDTH'(REFETCH_DEPTH - 1))
      next_slot = '0;
    else
      next_slot = slot + 1'b1;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] previous_slot(input logic [POINTER_WIDTH-1:0] slot);
    if (slot == '0)
      previous_slot = POINTER_WIDTH'(REFETCH_DEPTH - 1);
    else
      previous_slot = slot - 1'b1;
  endfunction

  // ==========================================================================
  // Pushes
  // ==========================================================================

  // The pick leaves the hazard loop late in its cycle, so it is held in a
  // register and written one cycle later. The stop counts it as taken from
  // the cycle of the pick on.
  logic        pick_held_valid;
  logic [46:0] pick_held;
  logic        pick_held_killed;

  // A refused refetch goes back to the head, into the slot of a head granted
  // in the same cycle or else in front of it. A refused lane element takes
  // the tail, and a pick of the same cycle the slot after it.
  logic                     pop;
  logic                     drop;
  logic                     refusal_head;
  logic                     refusal_tail;
  logic [POINTER_WIDTH-1:0] pick_slot;
  logic [REFETCH_DEPTH-1:0] tail_write;
  logic [REFETCH_DEPTH-1:0] head_write_popped;
  logic [REFETCH_DEPTH-1:0] head_write_kept;

  assign refusal_head = refusal_valid && refusal_to_head;
  assign refusal_tail = refusal_valid && !refusal_to_head;
  assign pick_slot    = refusal_tail ? next_slot(tail) : tail;

  // The grant settles late, so it selects between the two head slots last.
  always_comb begin
    for (int slot = 0; slot < REFETCH_DEPTH; slot++) begin
      entry_from_pick[slot]   = pick_held_valid && (pick_slot == POINTER_WIDTH'(slot));
      tail_write[slot]        = entry_from_pick[slot] || (refusal_tail && (tail == POINTER_WIDTH'(slot)));
      head_write_popped[slot] = refusal_head && (head == POINTER_WIDTH'(slot));
      head_write_kept[slot]   = refusal_head && (previous_slot(head) == POINTER_WIDTH'(slot));
      entry_write[slot]       = tail_write[slot] || (grant_pop ? head_write_popped[slot] : head_write_kept[slot]);
    end
  end

  function automatic logic killed_by(input logic [8:0] target_of_entry, input logic [1:0] valid, input logic [17:0] target);
    killed_by = (valid[0] && (target_of_entry == target[8:0])) || (valid[1] && (target_of_entry == target[17:9]));
  endfunction

  // A pick is checked against the frees of its own cycle and of the cycle
  // it waits in the register.
  logic refusal_killed;
  logic pick_killed;
  logic pick_held_killed_now;
  assign refusal_killed       = killed_by(refusal_entry[8:0], kill_valid, kill_target);
  assign pick_killed          = killed_by(pick_entry[8:0], kill_valid, kill_target);
  assign pick_held_killed_now = pick_held_killed || killed_by(pick_held[8:0], kill_valid, kill_target);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_held_valid <= 1'b0;
    else
      pick_held_valid <= pick_valid;
  end

  always_ff @(posedge clk) begin
    pick_held        <= pick_entry;
    pick_held_killed <= pick_killed;
  end

  for (genvar slot = 0; slot < REFETCH_DEPTH; slot++) begin : g_slot
    sge_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[slot]),
      .test_enable (test_mode),
      .gated_clk   (entry_clock[slot])
    );

    logic [46:0] stored;
    logic        stored_refused;

    always_ff @(posedge entry_clock[slot]) begin
      stored         <= entry_from_pick[slot] ? pick_held : refusal_entry;
      stored_refused <= !entry_from_pick[slot];
    end

    assign entry_data[slot]    = stored;
    assign entry_refused[slot] = stored_refused;

    logic killed_unless_refused;
    logic killed_if_popped;
    logic killed_if_kept;

    always_comb begin
      if (entry_from_pick[slot])
        killed_unless_refused = pick_held_killed_now;
      else if (tail_write[slot])
        killed_unless_refused = refusal_killed;
      else
        killed_unless_refused = entry_killed[slot] || killed_by(entry_data[slot][8:0], kill_valid, kill_target);
      killed_if_popped = head_write_popped[slot] ? refusal_killed : killed_unless_refused;
      killed_if_kept   = head_write_kept[slot]   ? refusal_killed : killed_unless_refused;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        entry_killed[slot] <= 1'b0;
      else
        entry_killed[slot] <= grant_pop ? killed_if_popped : killed_if_kept;
    end
  end

  // ==========================================================================
  // Head and drop
  // ==========================================================================

  assign head_valid = count != '0;
  assign head_entry = entry_data[head];
  assign head_dead  = entry_killed[head] || !live[head_entry[19:12]];

  // A dead head waits in a cycle that returns a refusal to the head.
  assign drop = head_valid && head_dead && !grant_pop && !refusal_head;
  assign pop  = grant_pop || drop;

  // ==========================================================================
  // Pointers and stop
  // ==========================================================================

  // The drop and the new pick settle late, so they select among counts and
  // stop flags prepared from the registers.
  logic [COUNT_WIDTH:0] count_option [2];
  logic                 stop_option  [2][2];

  always_comb begin
    for (int popped = 0; popped < 2; popped++) begin
      count_option[popped] = {1'b0, count} + (COUNT_WIDTH+1)'(refusal_valid)
                             + (COUNT_WIDTH+1)'(pick_held_valid) - (COUNT_WIDTH+1)'(popped);
      for (int picked = 0; picked < 2; picked++)
        stop_option[picked][popped] = count_option[popped] + (COUNT_WIDTH+1)'(picked)
                                      >= (COUNT_WIDTH+1)'(REFETCH_DEPTH - REFUSAL_RESERVE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      tail      <= '0;
      count     <= '0;
      fifo_stop <= 1'b0;
    end else begin
      if (pop && !refusal_head)
        head <= next_slot(head);
      else if (refusal_head && !grant_pop)
        head <= previous_slot(head);
      if (refusal_tail && pick_held_valid)
        tail <= next_slot(next_slot(tail));
      else if (refusal_tail || pick_held_valid)
        tail <= next_slot(tail);
      count     <= COUNT_WIDTH'(count_option[pop]);
      fifo_stop <= stop_option[pick_valid][pop];
    end
  end

  // Overflow check. It is armed by the first reset, because a simulation
  // from random or all-ones state holds rst_n high for a cycle or two
  // before the reset synchronizer above the slice has acted.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert (count_option[pop] <= (COUNT_WIDTH+1)'(REFETCH_DEPTH));
  end
`endif

  // ==========================================================================
  // Head report
  // ==========================================================================

  // The way from the head report back to the bank is a fixed pipeline, and
  // the bank port gives a refetch grant to whatever head matches its lane
  // and parity, so any report can carry a refused element back at a fixed
  // interval. While a refused element waits, every head report is dropped
  // in each cycle in which a free-running LFSR bit is set, which adds a
  // random delay to each retry.
  logic [15:0]            retry_lfsr;
  logic [COUNT_WIDTH-1:0] refused_count;
  logic                   refused_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n)
      retry_lfsr <= 16'hACE1;
    else
      retry_lfsr <= {retry_lfsr[14:0], retry_lfsr[15] ^ retry_lfsr[13] ^ retry_lfsr[12] ^ retry_lfsr[10]};
  end

  // refused entries held
  always_ff @(posedge clk) begin
    if (!rst_n)
      refused_count <= '0;
    else
      refused_count <= refused_count + COUNT_WIDTH'(refusal_valid)
                       - COUNT_WIDTH'(pop && entry_refused[head]);
  end

  // A refused element granted again is out of the queue until its next
  // refusal returns two cycles later, and a report raised in between can
  // carry it back at the fixed interval, so those two cycles count too.
  logic [1:0] refused_granted;

  always_ff @(posedge clk) begin
    if (!rst_n)
      refused_granted <= '0;
    else
      refused_granted <= {refused_granted[0], grant_pop && entry_refused[head]};
  end

  assign refused_waiting = (refused_count != '0) || (refused_granted != '0);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (refused_count <= count);
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n)
      rf_valid <= 1'b0;
    else
      rf_valid <= head_valid && !head_dead && !(refused_waiting && retry_lfsr[15]);
  end

  always_ff @(posedge clk) begin
    rf_lane   <= head_entry[11:9];
    rf_parity <= head_entry[12];
  end

endmodule
