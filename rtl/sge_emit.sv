// ============================================================================
// sge_emit.sv: in-order release and gathered-vector output
// ============================================================================

module sge_emit #(
  parameter int ROWS = 256
) (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         admit_valid,
  input  logic [7:0]   admit_vid,
  input  logic [7:0]   admit_mask,

  input  logic [15:0]  landing_valid,
  input  logic [111:0] landing_row,

  input  logic [15:0]  refetch_granted,
  input  logic [511:0] land_data,

  // Reports straight from the slices, registered here
  input  logic [7:0]   slice_mark_valid,
  input  logic [63:0]  slice_mark_vid,
  input  logic [23:0]  slice_mark_lane,
  input  logic [7:0]   slice_hold,
  input  logic [7:0]   slice_rd_valid,

  input  logic [7:0]   rd_used,
  input  logic [255:0] rd_data,

  output logic         gv_valid,
  input  logic         gv_ready,
  output logic [255:0] gv_data,
  output logic [7:0]   gv_mask,

  output logic         rel_valid,
  output logic [7:0]   rel_vid,
  output logic         xfer_valid
);

  localparam int LANES         = 8;
  localparam int SLICES        = 8;
  localparam int ROW_BITS      = $clog2(ROWS);
  localparam int HIGHS         = ROWS / 16;
  localparam int PORTS         = 16;
  localparam int STAGES        = 5;
  localparam int RELEASE_LIMIT = 8;
  localparam int WINDOW        = RELEASE_LIMIT + 2;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // The transfer is seen through the registered gv_ready, one edge late.
  // Every distance is taken from the registered transfer pointer, which
  // is behind by that one transfer at most. A drop compares distances
  // among the held vids, so the lag does not change it. A rollback onto
  // the vector that left on that edge restarts from the next vid (clamp).
  logic       gv_ready_seen;
  logic       gv_valid_seen;
  logic       transferred;
  logic [WINDOW-1:0][7:0] window_vid;
  logic [7:0] transfer_base;
  logic [7:0] head_base;
  logic [7:0] head_after;
  logic [RELEASE_LIMIT:0] released;
  logic [8:0] pending_base;
  logic       clamp;

  assign transferred   = gv_ready_seen & gv_valid_seen;
  assign clamp         = transferred & released[0];
  assign transfer_base = window_vid[0];

  // window_vid[k] holds transfer pointer + k, so distances are found by
  // equality and the rollback targets need no adder.
  logic [WINDOW-1:0][7:0] window_following;

  always_comb begin
    window_following = window_vid;
    if (transferred) begin
      for (int distance = 0; distance < WINDOW - 1; distance++) begin
        window_following[distance] = window_vid[distance + 1];
      end
      window_following[WINDOW-1] = window_vid[WINDOW-1] + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int distance = 0; distance < WINDOW; distance++) begin
        window_vid[distance] <= 8'(distance);
      end
    end else begin
      window_vid <= window_following;
    end
  end

  // ==========================================================================
  // Drop threshold
  // ==========================================================================

  // Every stage from the rel register to the gv register holds a vid of
  // [transfer pointer, release pointer), in order, so a drop is a
  // threshold on the distance from the transfer pointer. threshold[k] is
  // set when a mark report, a missing rd_valid or a return lost at a full
  // output stage asks to drop the vid at distance k or an earlier one.
  //
  // The stages carry the distance of their vid rather than the vid, as a
  // thermometer (bit k set for distance k or more), shifted down on every
  // transfer. A vid that left has an empty thermometer. A drop is then an
  // AND-OR of near with the thermometer, and needs no compare.
  localparam int DISTANCES = RELEASE_LIMIT + 1;

  logic                 track_valid [STAGES];
  logic [7:0]           track_vid   [STAGES];
  logic [LANES-1:0]     track_early [STAGES];
  logic [7:0]           rel_stage_vid;
  logic [DISTANCES-1:0] track_reach [STAGES];
  logic                 skid_valid;
  logic [DISTANCES-1:0] skid_reach;
  logic [255:0]         skid_data;
  logic [7:0]           skid_mask;
  logic [DISTANCES-1:0] gv_reach;

  logic                 arrival_valid;
  logic                 arrival_complete;
  logic [7:0]           arrival_vid;
  logic [LANES-1:0]     arrival_early;
  logic [LANES-1:0]     coming_landed;
  logic [31:0]          arrival_land_word [LANES];
  logic [DISTANCES-1:0] arrival_reach;
  logic                 lost_candidate;
  logic [DISTANCES-1:0] lost_reach;
  logic                 lost;
  logic                 hold_any;
  logic                 rd_complete;
  logic                 arrival_missing;

  logic [DISTANCES-1:0] near;
  logic [DISTANCES-1:0] near_marks;
  logic [DISTANCES-1:0] threshold;

  assign arrival_valid    = track_valid[STAGES-1];
  assign arrival_reach    = track_reach[STAGES-1];
  assign arrival_vid      = track_vid[STAGES-1];
  assign arrival_early    = track_early[STAGES-1];
  assign arrival_complete = rd_complete & !arrival_missing;

  // The land registers hold the returns that the slices write to their
  // reorder buffers in the next cycle.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] port;
      port = {3'(lane), arrival_vid[0]};
      arrival_land_word[lane] = land_data[32*port +: 32];
    end
  end
  assign lost             = lost_candidate & !gv_ready_seen;

  // The early lanes of the vid about to reach the arrival stage are
  // checked against the returns about to enter the land registers, one
  // cycle ahead, so that the release decision starts from a register.
  // A reset empties the land registers, so it counts every early lane as
  // missing.
  always_comb begin
    logic [7:0] coming_vid;
    coming_vid = track_vid[STAGES-2];
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] port;
      port = {3'(lane), coming_vid[0]};
      coming_landed[lane] = reset_n & landing_valid[port] &
                            (landing_row[7*port +: 7] == coming_vid[7:1]);
    end
  end

  always_ff @(posedge clk) begin
    arrival_missing <= |(track_early[STAGES-2] & ~coming_landed);
  end

  // The window's vids lie in at most two blocks of 16: that of the
  // transfer pointer and, for the distances that wrap past it, that of
  // window_vid[WINDOW-1]. A compare with the window is then one compare of
  // the high half with each block and one of the low half per distance.
  logic [DISTANCES-1:0] window_wraps;
  logic [WINDOW-1:0][3:0] window_low;
  logic [WINDOW-1:0][ROW_BITS-1:0] window_row;
  logic [WINDOW-1:0][ROW_BITS-2:0] window_pair;
  logic [WINDOW-1:0][3:0] following_low;
  logic [WINDOW-1:0][3:0] following_high;

  always_comb begin
    for (int distance = 0; distance < WINDOW; distance++) begin
      window_low[distance]  = 4'(window_vid[distance]);
      window_row[distance]  = ROW_BITS'(window_vid[distance]);
      window_pair[distance] = (ROW_BITS - 1)'(window_vid[distance] >> 1);
      {following_high[distance], following_low[distance]} = window_following[distance];
    end
    for (int distance = 0; distance < DISTANCES; distance++) begin
      window_wraps[distance] = window_low[distance] < 4'(distance);
    end
  end

  // The distance of a thermometer, one-hot.
  function automatic logic [DISTANCES-1:0] reach_at(input logic [DISTANCES-1:0] reach);
    reach_at = reach & ~(reach >> 1);
  endfunction

  // One edge on: the window moves down by one on a transfer.
  function automatic logic [DISTANCES-1:0] reach_next(input logic [DISTANCES-1:0] reach,
                                                      input logic               shift);
    reach_next = shift ? reach >> 1 : reach;
  endfunction

  // ==========================================================================
  // Slice report registers
  // ==========================================================================

  // A report of a far slice arrives late in its cycle, after most of a
  // cycle of wire, and the release decision behind its register fills the
  // next cycle. The OR of the holds, the AND of the read valids and the
  // nibble compares of a mark with the window as it will be after this
  // edge are therefore found before the registers, and only the choice of
  // the high block is left to the release decision.
  logic [SLICES-1:0]    mark_valid;
  logic [63:0]          mark_vid;
  logic [23:0]          mark_lane;
  logic [DISTANCES-1:0] mark_low_hit [SLICES];
  logic [SLICES-1:0]    mark_base_block;
  logic [SLICES-1:0]    mark_next_block;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mark_valid      <= '0;
      mark_base_block <= '0;
      mark_next_block <= '0;
      hold_any        <= 1'b0;
      rd_complete     <= 1'b0;
    end else begin
      mark_valid  <= slice_mark_valid;
      hold_any    <= |slice_hold;
      rd_complete <= &slice_rd_valid;
      for (int slice = 0; slice < SLICES; slice++) begin
        mark_base_block[slice] <= slice_mark_valid[slice] &
                                  (slice_mark_vid[8*slice + 4 +: 4] == following_high[0]);
        mark_next_block[slice] <= slice_mark_valid[slice] &
                                  (slice_mark_vid[8*slice + 4 +: 4] == following_high[WINDOW-1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    mark_vid  <= slice_mark_vid;
    mark_lane <= slice_mark_lane;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int distance = 0; distance < DISTANCES; distance++) begin
        mark_low_hit[slice][distance] <= slice_mark_vid[8*slice +: 4] == following_low[distance];
      end
    end
  end

  // A mark of the vector that left on the last edge is not a drop source.
  always_comb begin
    near_marks = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int distance = 0; distance < DISTANCES; distance++) begin
        near_marks[distance] = near_marks[distance] |
                               (mark_low_hit[slice][distance] &
                                (window_wraps[distance] ? mark_next_block[slice] : mark_base_block[slice]));
      end
    end
    near_marks[0] = near_marks[0] & !transferred;
    near = near_marks |
           ({DISTANCES{arrival_valid & !arrival_complete}} & reach_at(arrival_reach)) |
           ({DISTANCES{lost}} & reach_at(lost_reach));
  end

  always_comb begin
    for (int distance = 0; distance < DISTANCES; distance++) begin
      threshold[distance] = |(near & (DISTANCES'(2) << distance) - DISTANCES'(1));
    end
  end

  // threshold at the vid's distance is near at that distance or below.
  function automatic logic dropped(input logic [DISTANCES-1:0] reach,
                                   input logic                 hold_level,
                                   input logic [DISTANCES-1:0] level);
    dropped = hold_level | (|(reach & level));
  endfunction

  // ==========================================================================
  // Landing and mark stage
  // ==========================================================================

  // Landings and mark reports of one cycle are registered together, after a
  // check that their vid lies in [transfer pointer, admission pointer), and
  // reach the bitmap together on the next edge, where the clear wins. A
  // vid still in this stage is held from release.
  logic [HIGHS-1:0]    landing_stage_high [PORTS];
  logic [7:0]          landing_stage_low  [PORTS];
  logic [SLICES-1:0]   mark_stage_valid;
  logic [7:0]          mark_stage_vid     [SLICES];
  logic [2:0]          mark_stage_lane    [SLICES];
  logic [15:0]         landing_in_range;
  logic [SLICES-1:0]   mark_in_range;

  // admit_base is the admission pointer, transfer pointer + pending_base.
  // Fewer than 128 vids wait, so [transfer pointer, admission pointer) is
  // found by two compares of the vid, one with each end, in parallel,
  // rather than by a subtraction and a compare in series.
  logic [7:0] admit_base;
  logic       span_wraps;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      admit_base <= 8'd0;
    end else begin
      admit_base <= admit_base + {7'd0, admit_valid};
    end
  end

  assign span_wraps = admit_base < transfer_base;

  // The compares are split at the nibble, so that both halves are
  // compared at once rather than along one carry chain.
  function automatic logic at_or_above(input logic [7:0] vid, input logic [7:0] bound);
    at_or_above = (vid[7:4] > bound[7:4]) | ((vid[7:4] == bound[7:4]) & (vid[3:0] >= bound[3:0]));
  endfunction

  function automatic logic in_flight(input logic [7:0] vid,
                                     input logic [7:0] low_end,
                                     input logic [7:0] high_end,
                                     input logic       wraps,
                                     input logic       left);
    logic from_low;
    logic below_high;
    from_low   = at_or_above(vid, low_end);
    below_high = !at_or_above(vid, high_end);
    in_flight  = (wraps ? (from_low | below_high) : (from_low & below_high)) &
                 !(left & (vid == low_end));
  endfunction

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      landing_in_range[port] = landing_valid[port] &
                               in_flight({landing_row[7*port +: 7], 1'(port % 2)},
                                         transfer_base, admit_base, span_wraps, transferred);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      mark_in_range[slice] = mark_valid[slice] &
                             in_flight(mark_vid[8*slice +: 8], transfer_base, admit_base, span_wraps,
                                       transferred);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mark_stage_valid <= '0;
    end else begin
      mark_stage_valid <= mark_in_range;
    end
  end

  // A landing's row is registered predecoded, as a high and a low one-hot,
  // so that the set of a landed bit is one AND of register outputs. Port p
  // lands vids of parity p mod 2, so its row's lowest bit is the port's.
  // The valid is folded into the low one-hot, because a flop of its own
  // would drive every row of its parity at the start of the head lookup.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int port = 0; port < PORTS; port++) begin
        landing_stage_low[port] <= '0;
      end
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        landing_stage_low[port] <= {8{landing_in_range[port]}} & (8'd1 << landing_row[7*port +: 3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      landing_stage_high[port] <= HIGHS'(1) << landing_row[7*port + 3 +: ROW_BITS - 4];
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      mark_stage_vid[slice]  <= mark_vid[8*slice +: 8];
      mark_stage_lane[slice] <= mark_lane[3*slice +: 3];
    end
  end

  // ==========================================================================
  // Refetches due to land
  // ==========================================================================

  // A refetch granted in cycle D is in the land registers in D + 10, when
  // a vector released in D + 5 is at its rd stage, and refetch_granted
  // shows it in D + 2. A head that lacks only lanes with a refetch of its
  // parity due is released in D + 5 and takes those lanes from the land
  // registers. If one is still missing there (a grant for another vid, a
  // refused request or a discarded return), the vector is dropped and
  // released again from its landed row.
  logic [15:0]      refetch_near;
  logic [15:0]      refetch_due;
  logic [15:0]      refetch_release;
  logic [LANES-1:0] due_lanes [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refetch_near    <= '0;
      refetch_due     <= '0;
      refetch_release <= '0;
    end else begin
      refetch_near    <= refetch_granted;
      refetch_due     <= refetch_near;
      refetch_release <= refetch_due;
    end
  end

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        due_lanes[parity][lane] = refetch_due[2*lane + parity];
      end
    end
  end

  // ==========================================================================
  // Landed bitmap
  // ==========================================================================

  // Row r serves every vid v with v mod ROWS = r. Each row index is
  // predecoded as a high and a low one-hot.
  logic [HIGHS-1:0]  admit_high;
  logic [15:0]       admit_low;
  logic [HIGHS-1:0]  mark_high     [SLICES];
  logic [15:0]       mark_low      [SLICES];
  logic [LANES-1:0]  mark_lane_hit [SLICES];
  logic [LANES-1:0]  mark_high_lane [SLICES][HIGHS];

  // A mark's high row index and lane are decoded together, so that the
  // clear of a landed bit is an AND-OR over the slices of that and the low
  // row index.
  always_comb begin
    admit_high = admit_valid ? HIGHS'(1) << admit_vid[ROW_BITS-1:4] : '0;
    admit_low  = 16'd1 << admit_vid[3:0];
    for (int slice = 0; slice < SLICES; slice++) begin
      mark_high[slice] = mark_stage_valid[slice] ? HIGHS'(1) << mark_stage_vid[slice][ROW_BITS-1:4] : '0;
      mark_low[slice]  = 16'd1 << mark_stage_vid[slice][3:0];
      for (int lane = 0; lane < LANES; lane++) begin
        mark_lane_hit[slice][lane] = mark_stage_lane[slice] == 3'(lane);
      end
      for (int high = 0; high < HIGHS; high++) begin
        mark_high_lane[slice][high] = {LANES{mark_high[slice][high]}} & mark_lane_hit[slice];
      end
    end
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  // The count of released vectors not yet transferred is kept one-hot, so
  // its updates are shifts and its compares are AND-OR terms. The head is
  // the vid at that distance from the transfer pointer, so it is picked
  // from the window and needs no register or adder of its own.
  always_comb begin
    head_base  = '0;
    head_after = '0;
    for (int distance = 0; distance <= RELEASE_LIMIT; distance++) begin
      head_base  = head_base  | ({8{released[distance]}} & window_vid[distance]);
      head_after = head_after | ({8{released[distance]}} & window_vid[distance + 1]);
    end
  end

  logic       rollback;
  logic [RELEASE_LIMIT:0] rollback_first;
  logic [RELEASE_LIMIT:0] rollback_target;
  logic [RELEASE_LIMIT:0] rollback_released;
  logic       rollback_stays;
  logic       rollback_steps;
  logic       release_ok;

  // The rollback target is the first distance whose threshold bit is set.
  // threshold[0] is near[0] and threshold[d] is threshold[d-1] | near[d].
  always_comb begin
    rollback_first[0] = hold_any | near[0];
    for (int distance = 1; distance <= RELEASE_LIMIT; distance++) begin
      rollback_first[distance] = !hold_any & near[distance] & !threshold[distance - 1];
    end
    rollback_released = transferred ? (rollback_first >> 1) | {{RELEASE_LIMIT{1'b0}}, rollback_first[0]}
                                    : rollback_first;
    // Distance of the target before this edge's transfer: a rollback onto
    // the vector that left on that edge restarts from the next vid.
    rollback_target = (transferred & rollback_first[0]) ? (RELEASE_LIMIT + 1)'(2) : rollback_first;
  end

  // The target is the head itself or the vid after it (the two vids whose
  // readiness is looked ahead), or an older one.
  assign rollback_stays = |(rollback_target & released);
  assign rollback_steps = |(rollback_target & (released << 1));

  logic [RELEASE_LIMIT:0] released_keep;
  logic [RELEASE_LIMIT:0] released_step;
  logic [RELEASE_LIMIT:0] released_at_or_above;
  logic [RELEASE_LIMIT:0] released_above;
  logic                   threshold_at_head;
  logic                   threshold_below_head;
  logic                   head_admitted;

  assign released_keep = transferred ? released >> 1 : released;
  assign released_step = transferred ? released : released << 1;

  // released_at_or_above[k] is set when the head is at distance k or
  // more, so the threshold compares with the head become single AND-OR
  // terms on near: threshold[d] & released[d] over d is near[k] with the
  // head at k or above.
  always_comb begin
    released_at_or_above[RELEASE_LIMIT] = released[RELEASE_LIMIT];
    for (int distance = RELEASE_LIMIT - 1; distance >= 0; distance--) begin
      released_at_or_above[distance] = released_at_or_above[distance + 1] | released[distance];
    end
    released_above = released_at_or_above >> 1;
    threshold_at_head    = |(near & released_at_or_above);
    threshold_below_head = |(near & released_above);
    head_admitted        = 1'b0;
    for (int distance = 0; distance <= RELEASE_LIMIT; distance++) begin
      head_admitted = head_admitted | (released[distance] & (pending_base > 9'(distance)));
    end
  end

  assign rollback = hold_any | threshold_below_head;

  // --------------------------------------------------------------------------
  // Readiness of the head, one edge ahead
  // --------------------------------------------------------------------------

  // head_ready holds, for the head of this cycle, that its row is complete
  // and that no mark of it sits in the mark stage. It is formed in the
  // cycle before for the two vids the head can move to without a
  // rollback further back: the head itself and the vid after it. For each,
  // the row as it will be after the edge is the landed row with this
  // cycle's landings set, unless a staged mark clears it or an admission
  // rewrites it, and a mark report of this cycle reaches the mark stage
  // on the edge. A rollback onto an older vid lands on a vid that was
  // released, so its row is complete: every clear of a released vid comes
  // with a drop at or before it, and rows are admitted only after
  // transfer. Only a mark report of this cycle can then hold it.
  //
  // The landed bit is set two edges after the return is sampled, when the
  // slice is writing its reorder buffer, and the slice reads two edges
  // after the rel register, so the read always follows the write.
  logic       head_ready;
  logic       head_ready_next;
  logic       head_early;
  logic       head_early_next;
  logic       ahead_complete   [2];
  logic       ahead_due        [2];
  logic       ahead_early      [2];
  logic       ahead_cleared    [2];
  logic       ahead_marked     [2];
  logic       ahead_ready      [2];
  logic [7:0] ahead_vid        [2];
  logic       index_stale;

  assign ahead_vid[0] = head_base;
  assign ahead_vid[1] = head_after;

  // The lookups are indexed by flops that need no decision: with X the
  // head of the cycle before, they hold the row pairs of X - 1, X, X + 1
  // and X + 2, two even rows and two odd ones, and the move that cycle
  // made (one back, none or one on) picks the head's and the next vid's
  // rows after the lookup. After a rollback further back index_stale is
  // set; in that cycle the head and the vid after it were both released
  // before the rollback, so their rows are complete and the lookup is not
  // needed.
  logic                rollback_backs;
  logic [ROW_BITS-1:0] head_before;
  logic [ROW_BITS-2:0] head_second;
  logic [ROW_BITS-2:0] even_index [2];
  logic [ROW_BITS-2:0] odd_index  [2];
  logic [HIGHS-1:0]    even_high  [2];
  logic [7:0]          even_low   [2];
  logic [HIGHS-1:0]    odd_high   [2];
  logic [7:0]          odd_low    [2];
  logic [LANES-1:0]    even_lanes [2];
  logic [LANES-1:0]    odd_lanes  [2];
  logic                base_odd;
  logic                moved_back;
  logic                moved_on;
  logic                complete_e0;
  logic                complete_e1;
  logic                complete_o0;
  logic                complete_o1;
  logic                due_e0;
  logic                due_e1;
  logic                due_o0;
  logic                due_o1;

  // The vids one before and two after the head. The head moves on only
  // from a distance below the last, so window_vid[distance + 2] is in the
  // window.
  always_comb begin
    head_before = '0;
    head_second = '0;
    for (int distance = 0; distance <= RELEASE_LIMIT; distance++) begin
      if (distance > 0) begin
        head_before = head_before | ({ROW_BITS{released[distance]}} & window_row[distance - 1]);
      end
      if (distance < RELEASE_LIMIT) begin
        head_second = head_second | ({(ROW_BITS - 1){released[distance]}} & window_pair[distance + 2]);
      end
    end
  end

  assign rollback_backs = rollback & |(rollback_target & (released >> 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index_stale <= 1'b1;
      moved_back  <= 1'b0;
      moved_on    <= 1'b0;
    end else begin
      index_stale <= rollback & !rollback_stays & !rollback_steps & !rollback_backs;
      moved_back  <= rollback_backs;
      moved_on    <= rollback ? rollback_steps : (clamp | release_ok);
    end
  end

  // X and X + 2 are one parity, X - 1 and X + 1 the other. Pairs: X is in
  // pair X >> 1 and X + 2 in the next, and an odd X - 1 or X + 1 is in
  // the pair of its vid >> 1.
  always_comb begin
    even_index[0] = head_base[0] ? head_before[ROW_BITS-1:1]   : head_base[ROW_BITS-1:1];
    even_index[1] = head_base[0] ? head_after[ROW_BITS-1:1]    : head_second;
    odd_index[0]  = head_base[0] ? head_base[ROW_BITS-1:1]     : head_before[ROW_BITS-1:1];
    odd_index[1]  = head_base[0] ? head_second                 : head_after[ROW_BITS-1:1];
  end

  // The pair indices are registered as a high and a low one-hot, like the
  // landing rows, because a binary index bit would drive a mux in every
  // pair and need a buffer tree ahead of the lookup.
  always_ff @(posedge clk) begin
    base_odd <= head_base[0];
    for (int pick = 0; pick < 2; pick++) begin
      even_high[pick] <= HIGHS'(1) << even_index[pick][ROW_BITS-2:3];
      even_low[pick]  <= 8'd1 << even_index[pick][2:0];
      odd_high[pick]  <= HIGHS'(1) << odd_index[pick][ROW_BITS-2:3];
      odd_low[pick]   <= 8'd1 << odd_index[pick][2:0];
    end
  end

  // The 16 rows of one high index are a unit of their own, with their set,
  // clear and admission terms and their part of each head lookup. Synthesis
  // keeps the hierarchy, so no term is shared between groups, and only the
  // one-hot lines and each group's partial lookups cross the bitmap.
  logic [8*PORTS-1:0]   landing_low_lines;
  logic [16*SLICES-1:0] mark_low_lines;
  logic [15:0]          even_low_lines;
  logic [15:0]          odd_low_lines;
  logic [2*LANES-1:0]   even_part [HIGHS];
  logic [2*LANES-1:0]   odd_part  [HIGHS];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      landing_low_lines[8*port +: 8] = landing_stage_low[port];
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      mark_low_lines[16*slice +: 16] = mark_low[slice];
    end
    for (int pick = 0; pick < 2; pick++) begin
      even_low_lines[8*pick +: 8] = even_low[pick];
      odd_low_lines[8*pick +: 8]  = odd_low[pick];
    end
  end

  for (genvar high = 0; high < HIGHS; high++) begin : g_high
    logic [PORTS-1:0]        landing_high;
    logic [LANES*SLICES-1:0] mark_lanes;
    logic [1:0]              even_pick;
    logic [1:0]              odd_pick;

    always_comb begin
      for (int port = 0; port < PORTS; port++) begin
        landing_high[port] = landing_stage_high[port][high];
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        mark_lanes[LANES*slice +: LANES] = mark_high_lane[slice][high];
      end
      for (int pick = 0; pick < 2; pick++) begin
        even_pick[pick] = even_high[pick][high];
        odd_pick[pick]  = odd_high[pick][high];
      end
    end

    sge_emit_rows u_rows (
      .clk          (clk),
      .landing_high (landing_high),
      .landing_low  (landing_low_lines),
      .mark_lane    (mark_lanes),
      .mark_low     (mark_low_lines),
      .admit_high   (admit_high[high]),
      .admit_low    (admit_low),
      .admit_mask   (admit_mask),
      .even_high    (even_pick),
      .even_low     (even_low_lines),
      .odd_high     (odd_pick),
      .odd_low      (odd_low_lines),
      .even_lanes   (even_part[high]),
      .odd_lanes    (odd_part[high])
    );
  end

  // Lanes of the four rows as they will be after this edge, if no clear or
  // admission reaches them. Those two are found by compares at the two
  // candidates. The rows are looked up lane by lane and reduced after the
  // lookup, so that refetch_due meets four rows and not every row of its
  // parity. Each group looks up its own rows, and only its partial result
  // is ORed here.
  always_comb begin
    for (int pick = 0; pick < 2; pick++) begin
      even_lanes[pick] = '0;
      odd_lanes[pick]  = '0;
      for (int high = 0; high < HIGHS; high++) begin
        even_lanes[pick] = even_lanes[pick] | even_part[high][LANES*pick +: LANES];
        odd_lanes[pick]  = odd_lanes[pick]  | odd_part[high][LANES*pick +: LANES];
      end
    end
  end

  assign complete_e0 = &even_lanes[0];
  assign complete_e1 = &even_lanes[1];
  assign complete_o0 = &odd_lanes[0];
  assign complete_o1 = &odd_lanes[1];
  assign due_e0      = &(even_lanes[0] | due_lanes[0]);
  assign due_e1      = &(even_lanes[1] | due_lanes[0]);
  assign due_o0      = &(odd_lanes[0] | due_lanes[1]);
  assign due_o1      = &(odd_lanes[1] | due_lanes[1]);

  // Rows of X - 1, X, X + 1 and X + 2: the first of each parity is index 0.
  // An even X has X - 1 in o0, X in e0, X + 1 in o1 and X + 2 in e1; an
  // odd X has X - 1 in e0, X in o0, X + 1 in e1 and X + 2 in o1.
  // A lookup after a rollback further back is not used for an early
  // release.
  always_comb begin
    logic [3:0] rows;
    logic [3:0] rows_due;
    rows     = base_odd ? {complete_o1, complete_e1, complete_o0, complete_e0}
                        : {complete_e1, complete_o1, complete_e0, complete_o0};
    rows_due = base_odd ? {due_o1, due_e1, due_o0, due_e0}
                        : {due_e1, due_o1, due_e0, due_o0};
    if (moved_back) begin
      ahead_complete[0] = index_stale | rows[0];
      ahead_complete[1] = index_stale | rows[1];
      ahead_due[0]      = !index_stale & rows_due[0];
      ahead_due[1]      = !index_stale & rows_due[1];
    end else if (moved_on) begin
      ahead_complete[0] = index_stale | rows[2];
      ahead_complete[1] = index_stale | rows[3];
      ahead_due[0]      = !index_stale & rows_due[2];
      ahead_due[1]      = !index_stale & rows_due[3];
    end else begin
      ahead_complete[0] = index_stale | rows[1];
      ahead_complete[1] = index_stale | rows[2];
      ahead_due[0]      = !index_stale & rows_due[1];
      ahead_due[1]      = !index_stale & rows_due[2];
    end
  end

  // The head and the vid after it are at the distances of released and
  // released << 1, so a mark report of either is found in near_marks. The
  // vid after the head is never the next head when the head is at the
  // last distance, nor is the head when it left on this edge.
  assign ahead_marked[0] = |(near_marks & released);
  assign ahead_marked[1] = |(near_marks & (released << 1));

  always_comb begin
    for (int pick = 0; pick < 2; pick++) begin
      ahead_cleared[pick] = admit_valid & (admit_vid[ROW_BITS-1:0] == ahead_vid[pick][ROW_BITS-1:0]);
      for (int slice = 0; slice < SLICES; slice++) begin
        ahead_cleared[pick] = ahead_cleared[pick] |
                              (mark_stage_valid[slice] &
                               (mark_stage_vid[slice][ROW_BITS-1:0] == ahead_vid[pick][ROW_BITS-1:0]));
      end
      ahead_ready[pick] = ahead_complete[pick] & !ahead_cleared[pick] & !ahead_marked[pick];
      ahead_early[pick] = ahead_due[pick] & !ahead_complete[pick] & !ahead_cleared[pick] & !ahead_marked[pick];
    end
  end

  // A vector released early may lack a lane until its rd stage, which
  // breaks the rule that a rollback lands on a complete row. A rollback
  // while one is in the release pipeline therefore releases nothing for
  // two cycles, until the lookup indices follow the new head.
  logic early_in_flight;
  logic recover;
  logic recovering;

  always_comb begin
    early_in_flight = 1'b0;
    for (int stage = 0; stage < STAGES; stage++) begin
      early_in_flight = early_in_flight | (track_valid[stage] & (|track_early[stage]));
    end
  end

  assign recover = rollback & (early_in_flight | recovering);

  always_comb begin
    if (recover | recovering) begin
      head_ready_next = 1'b0;
      head_early_next = 1'b0;
    end else if (rollback) begin
      head_ready_next = rollback_stays ? ahead_ready[0] :
                        rollback_steps ? ahead_ready[1] :
                                         !(|(rollback_target & near_marks));
      head_early_next = rollback_stays ? ahead_early[0] :
                        rollback_steps ? ahead_early[1] :
                                         1'b0;
    end else if (clamp | release_ok) begin
      head_ready_next = ahead_ready[1];
      head_early_next = ahead_early[1];
    end else begin
      head_ready_next = ahead_ready[0];
      head_early_next = ahead_early[0];
    end
  end

  assign release_ok = (head_ready | head_early) &
                      !hold_any &
                      !clamp &
                      !threshold_at_head &
                      !skid_valid &
                      !released[RELEASE_LIMIT] &
                      head_admitted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      released     <= (RELEASE_LIMIT + 1)'(1);
      pending_base <= 9'd0;
      head_ready   <= 1'b0;
      head_early   <= 1'b0;
      recovering   <= 1'b0;
    end else begin
      pending_base <= pending_base + {8'd0, admit_valid} - {8'd0, transferred};
      head_ready   <= head_ready_next;
      head_early   <= head_early_next;
      recovering   <= recover;
      if (rollback) begin
        released      <= rollback_released;
      end else if (clamp) begin
        released      <= (RELEASE_LIMIT + 1)'(1);
      end else if (release_ok) begin
        released      <= released_step;
      end else begin
        released      <= released_keep;
      end
    end
  end

  // ==========================================================================
  // Release pipeline
  // ==========================================================================

  // Stage 0 is the rel register. Stage 4 lines up with the rd registers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        track_valid[stage] <= 1'b0;
      end
    end else begin
      track_valid[0] <= release_ok;
      for (int stage = 1; stage < STAGES; stage++) begin
        track_valid[stage] <= track_valid[stage-1] &
                              !dropped(track_reach[stage-1], hold_any, near);
      end
    end
  end

  // Lanes of an early release that come from the land registers
  logic [LANES-1:0] release_early;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      release_early[lane] = !head_ready & refetch_release[2*lane + 32'(head_base[0])];
    end
  end

  always_ff @(posedge clk) begin
    track_vid[0]   <= head_base;
    track_early[0] <= release_early;
    track_reach[0] <= reach_next(released_at_or_above, transferred);
    for (int stage = 1; stage < STAGES; stage++) begin
      track_vid[stage]   <= track_vid[stage-1];
      track_early[stage] <= track_early[stage-1];
      track_reach[stage] <= reach_next(track_reach[stage-1], transferred);
    end
  end

  assign rel_stage_vid = track_vid[0];

  assign rel_valid = track_valid[0];
  assign rel_vid   = rel_stage_vid;

  // ==========================================================================
  // Output register and skid buffer
  // ==========================================================================

  logic [255:0] arrival_data;
  logic         arrival_keep;
  logic         skid_keep;
  logic         gv_keep;
  logic         gv_take;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (arrival_early[lane]) begin
        arrival_data[32*lane +: 32] = arrival_land_word[lane];
      end else begin
        arrival_data[32*lane +: 32] = rd_used[lane] ? rd_data[32*lane +: 32] : 32'd0;
      end
    end
  end

  assign arrival_keep = arrival_valid & arrival_complete & !dropped(arrival_reach, hold_any, near);
  assign skid_keep    = skid_valid & !dropped(skid_reach, hold_any, near);
  assign gv_keep      = gv_valid & !dropped(gv_reach, hold_any, near);

  // gv_ready is the load enable of both registers and nothing else. It
  // arrives late from the core, so both valid bits are formed for either
  // value of it and gv_ready picks one.
  logic gv_valid_taken;
  logic gv_valid_held;
  logic skid_valid_taken;
  logic skid_valid_held;

  assign gv_take = !gv_valid | gv_ready;

  assign gv_valid_taken   = skid_valid ? skid_keep : arrival_keep;
  assign gv_valid_held    = gv_valid ? gv_keep : gv_valid_taken;
  assign skid_valid_taken = skid_valid & arrival_keep;
  assign skid_valid_held  = gv_valid ? (skid_valid ? skid_keep : arrival_keep) : skid_valid_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gv_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      gv_valid   <= gv_ready ? gv_valid_taken   : gv_valid_held;
      skid_valid <= gv_ready ? skid_valid_taken : skid_valid_held;
    end
  end

  always_ff @(posedge clk) begin
    if (gv_take) begin
      if (skid_valid) begin
        gv_reach <= reach_next(skid_reach, transferred);
        gv_data  <= skid_data;
        gv_mask  <= skid_mask;
      end else begin
        gv_reach <= reach_next(arrival_reach, transferred);
        gv_data  <= arrival_data;
        gv_mask  <= rd_used;
      end
    end else begin
      gv_reach <= reach_next(gv_reach, transferred);
    end
    if (!skid_valid | gv_take) begin
      skid_reach <= reach_next(arrival_reach, transferred);
      skid_data  <= arrival_data;
      skid_mask  <= rd_used;
    end else begin
      skid_reach <= reach_next(skid_reach, transferred);
    end
  end

  // ==========================================================================
  // Transfer
  // ==========================================================================

  // A return that found both registers full is lost here and replayed
  // from the reorder buffer. The loss is known only with the registered
  // gv_ready, so it acts one edge later as a drop source.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gv_ready_seen  <= 1'b0;
      gv_valid_seen  <= 1'b0;
      lost_candidate <= 1'b0;
      xfer_valid     <= 1'b0;
    end else begin
      gv_ready_seen  <= gv_ready;
      gv_valid_seen  <= gv_valid;
      lost_candidate <= arrival_keep & skid_valid & gv_valid;
      xfer_valid     <= transferred;
    end
  end

  always_ff @(posedge clk) begin
    lost_reach <= reach_next(arrival_reach, transferred);
  end

endmodule
