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

  input  logic [7:0]   mark_valid,
  input  logic [63:0]  mark_vid,
  input  logic [23:0]  mark_lane,
  input  logic [7:0]   hold,

  input  logic [7:0]   rd_valid,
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
  logic [7:0] transfer_next;
  logic [7:0] head_base;
  logic [7:0] head_next;
  logic [RELEASE_LIMIT:0] released;
  logic [8:0] pending_base;
  logic       clamp;

  assign transferred   = gv_ready_seen & gv_valid_seen;
  assign clamp         = transferred & released[0];
  assign transfer_base = window_vid[0];
  assign transfer_next = window_vid[1];

  // window_vid[k] holds transfer pointer + k, so distances are found by
  // equality and the rollback targets need no adder.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int distance = 0; distance < WINDOW; distance++) begin
        window_vid[distance] <= 8'(distance);
      end
    end else if (transferred) begin
      for (int distance = 0; distance < WINDOW - 1; distance++) begin
        window_vid[distance] <= window_vid[distance + 1];
      end
      window_vid[WINDOW-1] <= window_vid[WINDOW-1] + 8'd1;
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
  logic         track_valid [STAGES];
  logic [7:0]   track_vid   [STAGES];
  logic         skid_valid;
  logic [7:0]   skid_vid;
  logic [255:0] skid_data;
  logic [7:0]   skid_mask;
  logic [7:0]   gv_vid;

  logic         arrival_valid;
  logic         arrival_complete;
  logic [7:0]   arrival_vid;
  logic         lost_candidate;
  logic [7:0]   lost_vid;
  logic         lost;
  logic         hold_any;

  logic [RELEASE_LIMIT:0] near;
  logic [RELEASE_LIMIT:0] threshold;
  logic [7:0]             mark_distance [SLICES];

  assign arrival_valid    = track_valid[STAGES-1];
  assign arrival_vid      = track_vid[STAGES-1];
  assign arrival_complete = &rd_valid;
  assign lost             = lost_candidate & !gv_ready_seen;
  assign hold_any         = |hold;

  function automatic logic [RELEASE_LIMIT:0] distance_hit(input logic [7:0] vid,
                                                          input logic [WINDOW-1:0][7:0] window);
    for (int distance = 0; distance <= RELEASE_LIMIT; distance++) begin
      distance_hit[distance] = vid == window[distance];
    end
  endfunction

  // A mark of the vector that left on the last edge is not a drop source.
  always_comb begin
    logic [RELEASE_LIMIT:0] hit;
    near = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      hit = distance_hit(mark_vid[8*slice +: 8], window_vid);
      hit[0] = hit[0] & !transferred;
      near = near | ({(RELEASE_LIMIT + 1){mark_valid[slice]}} & hit);
    end
    near = near | ({(RELEASE_LIMIT + 1){arrival_valid & !arrival_complete}} &
                   distance_hit(arrival_vid, window_vid));
    near = near | ({(RELEASE_LIMIT + 1){lost}} & distance_hit(lost_vid, window_vid));
  end

  always_comb begin
    for (int distance = 0; distance <= RELEASE_LIMIT; distance++) begin
      threshold[distance] = |(near & ((RELEASE_LIMIT + 1)'(2) << distance) - (RELEASE_LIMIT + 1)'(1));
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      mark_distance[slice] = mark_vid[8*slice +: 8] - transfer_base;
    end
  end

  function automatic logic dropped(input logic [7:0]             vid,
                                   input logic [WINDOW-1:0][7:0] window,
                                   input logic                   hold_level,
                                   input logic [RELEASE_LIMIT:0] level);
    dropped = hold_level | (|(distance_hit(vid, window) & level));
  endfunction

  // ==========================================================================
  // Landing and mark stage
  // ==========================================================================

  // Landings and mark reports of one cycle are registered together, after a
  // check that their vid lies in [transfer pointer, admission pointer), and
  // reach the bitmap together on the next edge, where the clear wins. A
  // vid still in this stage is held from release.
  logic [15:0]         landing_stage_valid;
  logic [6:0]          landing_stage_row  [PORTS];
  logic [SLICES-1:0]   mark_stage_valid;
  logic [7:0]          mark_stage_vid     [SLICES];
  logic [2:0]          mark_stage_lane    [SLICES];
  logic [15:0]         landing_in_range;
  logic [SLICES-1:0]   mark_in_range;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic [7:0] distance;
      distance = {landing_row[7*port +: 7], 1'(port % 2)} - transfer_base;
      landing_in_range[port] = landing_valid[port] &
                               ({1'b0, distance} < pending_base) &
                               !(transferred & (distance == 8'd0));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      mark_in_range[slice] = mark_valid[slice] &
                             ({1'b0, mark_distance[slice]} < pending_base) &
                             !(transferred & (mark_distance[slice] == 8'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      landing_stage_valid <= '0;
      mark_stage_valid    <= '0;
    end else begin
      landing_stage_valid <= landing_in_range;
      mark_stage_valid    <= mark_in_range;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      landing_stage_row[port] <= landing_row[7*port +: 7];
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      mark_stage_vid[slice]  <= mark_vid[8*slice +: 8];
      mark_stage_lane[slice] <= mark_lane[3*slice +: 3];
    end
  end

  // ==========================================================================
  // Landed bitmap
  // ==========================================================================

  // A row is written at admission, with masked lanes counted as landed, so
  // it needs no reset. Row r serves every vid v with v mod ROWS = r. Each
  // row index is predecoded as a high and a low one-hot.
  logic [LANES-1:0]  landed       [ROWS];
  logic [ROWS-1:0]   row_complete;

  logic [HIGHS-1:0]  admit_high;
  logic [15:0]       admit_low;
  logic [HIGHS-1:0]  mark_high     [SLICES];
  logic [15:0]       mark_low      [SLICES];
  logic [LANES-1:0]  mark_lane_hit [SLICES];
  logic [HIGHS-1:0]  landing_high  [PORTS];
  logic [15:0]       landing_low   [PORTS];

  always_comb begin
    logic [ROW_BITS-1:0] landing_vid;
    admit_high = admit_valid ? HIGHS'(1) << admit_vid[ROW_BITS-1:4] : '0;
    admit_low  = 16'd1 << admit_vid[3:0];
    for (int slice = 0; slice < SLICES; slice++) begin
      mark_high[slice] = mark_stage_valid[slice] ? HIGHS'(1) << mark_stage_vid[slice][ROW_BITS-1:4] : '0;
      mark_low[slice]  = 16'd1 << mark_stage_vid[slice][3:0];
      for (int lane = 0; lane < LANES; lane++) begin
        mark_lane_hit[slice][lane] = mark_stage_lane[slice] == 3'(lane);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      landing_vid        = ROW_BITS'({landing_stage_row[port], 1'(port % 2)});
      landing_high[port] = landing_stage_valid[port] ? HIGHS'(1) << landing_vid[ROW_BITS-1:4] : '0;
      landing_low[port]  = 16'd1 << landing_vid[3:0];
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic              admit_hit;
    logic [SLICES-1:0] mark_hit;

    assign admit_hit = admit_high[row / 16] & admit_low[row % 16];

    always_comb begin
      for (int slice = 0; slice < SLICES; slice++) begin
        mark_hit[slice] = mark_high[slice][row / 16] & mark_low[slice][row % 16];
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic set;
      logic clear;

      assign set = landing_high[2*lane + row % 2][row / 16] & landing_low[2*lane + row % 2][row % 16];

      always_comb begin
        clear = 1'b0;
        for (int slice = 0; slice < SLICES; slice++) begin
          clear = clear | (mark_hit[slice] & mark_lane_hit[slice][lane]);
        end
      end

      always_ff @(posedge clk) begin
        if (admit_hit) begin
          landed[row][lane] <= !admit_mask[lane];
        end else begin
          landed[row][lane] <= (landed[row][lane] | set) & !clear;
        end
      end
    end

    assign row_complete[row] = &landed[row];
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  logic       rollback;
  logic [8:0] rollback_first;
  logic [7:0] rollback_head;
  logic [7:0] rollback_after;
  logic [RELEASE_LIMIT:0] rollback_released;
  logic       release_ok;
  logic       staged_mark;

  // The rollback target is the first distance whose threshold bit is set,
  // picked one-hot from sums formed ahead of the threshold.
  always_comb begin
    rollback_first[0] = hold_any | threshold[0];
    for (int distance = 1; distance <= RELEASE_LIMIT; distance++) begin
      rollback_first[distance] = !hold_any & threshold[distance] & !threshold[distance - 1];
    end
    rollback_head  = '0;
    rollback_after = '0;
    for (int distance = 0; distance <= RELEASE_LIMIT; distance++) begin
      if (rollback_first[distance]) begin
        rollback_head  = rollback_head | window_vid[distance];
        rollback_after = rollback_after | window_vid[distance + 1];
      end
    end
    rollback_released = transferred ? (rollback_first >> 1) | {{RELEASE_LIMIT{1'b0}}, rollback_first[0]}
                                    : rollback_first;
    if (transferred & rollback_first[0]) begin
      rollback_head  = transfer_next;
      rollback_after = window_vid[2];
    end
  end

  // The count of released vectors not yet transferred is kept one-hot, so
  // its updates are shifts and its compares are AND-OR terms.
  logic [RELEASE_LIMIT:0] released_keep;
  logic [RELEASE_LIMIT:0] released_step;
  logic                   threshold_at_head;
  logic                   threshold_below_head;
  logic                   head_admitted;

  assign released_keep = transferred ? released >> 1 : released;
  assign released_step = transferred ? released : released << 1;

  always_comb begin
    threshold_at_head    = 1'b0;
    threshold_below_head = 1'b0;
    head_admitted        = 1'b0;
    for (int distance = 0; distance <= RELEASE_LIMIT; distance++) begin
      threshold_at_head = threshold_at_head | (released[distance] & threshold[distance]);
      head_admitted     = head_admitted | (released[distance] & (pending_base > 9'(distance)));
      if (distance > 0) begin
        threshold_below_head = threshold_below_head | (released[distance] & threshold[distance - 1]);
      end
    end
  end

  assign rollback = hold_any | threshold_below_head;

  // The landed bit is set two edges after the return is sampled, when the
  // slice is writing its reorder buffer, and the slice reads two edges
  // after the rel register, so the read always follows the write.
  always_comb begin
    staged_mark = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      staged_mark = staged_mark | (mark_stage_valid[slice] & (mark_stage_vid[slice] == head_base));
    end
  end

  assign release_ok = row_complete[head_base[ROW_BITS-1:0]] &
                      !staged_mark &
                      !hold_any &
                      !clamp &
                      !threshold_at_head &
                      !skid_valid &
                      !released[RELEASE_LIMIT] &
                      head_admitted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_base     <= 8'd0;
      head_next     <= 8'd1;
      released     <= (RELEASE_LIMIT + 1)'(1);
      pending_base <= 9'd0;
    end else begin
      pending_base <= pending_base + {8'd0, admit_valid} - {8'd0, transferred};
      if (rollback) begin
        head_base     <= rollback_head;
        head_next     <= rollback_after;
        released      <= rollback_released;
      end else if (clamp) begin
        head_base     <= transfer_next;
        head_next     <= window_vid[2];
        released      <= (RELEASE_LIMIT + 1)'(1);
      end else if (release_ok) begin
        head_base     <= head_next;
        head_next     <= head_next + 8'd1;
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
                              !dropped(track_vid[stage-1], window_vid, hold_any, threshold);
      end
    end
  end

  always_ff @(posedge clk) begin
    track_vid[0] <= head_base;
    for (int stage = 1; stage < STAGES; stage++) begin
      track_vid[stage] <= track_vid[stage-1];
    end
  end

  assign rel_valid = track_valid[0];
  assign rel_vid   = track_vid[0];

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
      arrival_data[32*lane +: 32] = rd_used[lane] ? rd_data[32*lane +: 32] : 32'd0;
    end
  end

  assign arrival_keep = arrival_valid & arrival_complete &
                        !dropped(arrival_vid, window_vid, hold_any, threshold);
  assign skid_keep    = skid_valid & !dropped(skid_vid, window_vid, hold_any, threshold);
  assign gv_keep      = gv_valid & !dropped(gv_vid, window_vid, hold_any, threshold);

  // gv_ready is the load enable of both registers and nothing else.
  assign gv_take = !gv_valid | gv_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gv_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (gv_take) begin
      gv_valid   <= skid_valid ? skid_keep : arrival_keep;
      skid_valid <= skid_valid & arrival_keep;
    end else begin
      gv_valid   <= gv_keep;
      skid_valid <= skid_valid ? skid_keep : arrival_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (gv_take) begin
      if (skid_valid) begin
        gv_vid  <= skid_vid;
        gv_data <= skid_data;
        gv_mask <= skid_mask;
      end else begin
        gv_vid  <= arrival_vid;
        gv_data <= arrival_data;
        gv_mask <= rd_used;
      end
    end
    if (!skid_valid | gv_take) begin
      skid_vid  <= arrival_vid;
      skid_data <= arrival_data;
      skid_mask <= rd_used;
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
    lost_vid <= arrival_vid;
  end

endmodule
