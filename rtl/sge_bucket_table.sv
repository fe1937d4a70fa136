// ============================================================================
// sge_bucket_table.sv: tags, store compare, refetch pick and free
// ============================================================================

module sge_bucket_table #(
  parameter int ORDER_DEPTH = 128,
  parameter int FREE_DELAY  = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [2:0]   slice_id,

  input  logic [1:0]   st_valid,
  input  logic [59:0]  st_addr,
  input  logic         xfer_valid,
  input  logic [255:0] live_next,

  input  logic [5:0]   insert_bucket,
  input  logic [63:0]  insert_bucket_select,
  input  logic [63:0]  head_bucket_select,
  output logic [7:0]   head_bucket_ways,
  output logic [7:0]   stage_bucket_ways,
  output logic         order_full,
  input  logic         insert_fire,
  input  logic [2:0]   insert_way,
  input  logic [20:0]  insert_tag,
  input  logic [7:0]   insert_vid,
  input  logic [2:0]   insert_lane,

  input  logic         pick_room,
  output logic         pick_valid,
  output logic [46:0]  pick_entry,

  output logic         mk_valid,
  output logic [7:0]   mk_vid,
  output logic [2:0]   mk_lane,
  output logic         hold,
  output logic         stat_hit,

  output logic         freed,
  output logic [1:0]   kill_valid,
  output logic [17:0]  kill_target,
  output logic [511:0] marked
);

  // Order pointers wrap by width, so ORDER_DEPTH must be a power of two.
  localparam int ORDER_POINTER_WIDTH = $clog2(ORDER_DEPTH);

  logic [7:0] valid_flops  [64];
  logic [7:0] marked_flops [64];
  logic [63:0] pending;

  // ==========================================================================
  // Tag arrays
  // ==========================================================================

  logic        read_enable;
  logic [5:0]  read_bucket;
  logic [31:0] insert_word;
  logic [63:0] row_data [4];

  assign insert_word = {insert_tag, insert_vid, insert_lane};

  for (genvar pair = 0; pair < 4; pair++) begin : g_tag_ram
    sge_tag_ram u_tag_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_bucket),
      .read_data     (row_data[pair]),
      .write_enable  (insert_fire && (insert_way[2:1] == 2'(pair))),
      .write_address (insert_bucket),
      .write_data    ({insert_word, insert_word}),
      .write_mask    (insert_way[0] ? 64'hFFFF_FFFF_0000_0000 : 64'h0000_0000_FFFF_FFFF)
    );
  end

  // valid rows for the insert stage, of its bucket and of the queue head
  always_comb begin
    head_bucket_ways  = '0;
    stage_bucket_ways = '0;
    for (int bucket = 0; bucket < 64; bucket++) begin
      head_bucket_ways  = head_bucket_ways  | ({8{head_bucket_select[bucket]}}   & valid_flops[bucket]);
      stage_bucket_ways = stage_bucket_ways | ({8{insert_bucket_select[bucket]}} & valid_flops[bucket]);
    end
  end

  // ==========================================================================
  // Store stage 1: bucket and read address
  // ==========================================================================

  logic [1:0]  store_here;
  logic [29:3] first_address;
  logic [14:3] second_address;
  logic        first_valid;
  logic        second_valid;
  logic        reread_valid;
  logic [5:0]  reread_bucket;

  always_comb begin
    for (int port = 0; port < 2; port++)
      store_here[port] = st_valid[port] && (st_addr[30*port +: 3] == slice_id);
  end

  assign first_valid    = |store_here;
  assign second_valid   = &store_here;
  assign first_address  = store_here[0] ? st_addr[29:3] : st_addr[59:33];
  assign second_address = st_addr[44:33];

  // lowest pending bucket
  always_comb begin
    reread_bucket = '0;
    for (int bucket = 63; bucket >= 0; bucket--)
      if (pending[bucket])
        reread_bucket = 6'(bucket);
  end

  assign reread_valid = !first_valid && (|pending);
  assign read_enable  = first_valid || reread_valid;
  assign read_bucket  = first_valid ? (first_address[8:3] ^ first_address[14:9]) : reread_bucket;

  logic        stage2_row_valid;
  logic        stage2_compare;
  logic [20:0] stage2_tag;
  logic [5:0]  stage2_bucket;
  logic        stage2_second_valid;
  logic [5:0]  stage2_second_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_row_valid    <= 1'b0;
      stage2_compare      <= 1'b0;
      stage2_second_valid <= 1'b0;
    end else begin
      stage2_row_valid    <= read_enable;
      stage2_compare      <= first_valid;
      stage2_second_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_tag           <= first_address[29:9];
    stage2_bucket        <= read_bucket;
    stage2_second_bucket <= second_address[8:3] ^ second_address[14:9];
  end

  // ==========================================================================
  // Store stage 2: row register and bucket decodes
  // ==========================================================================

  logic [255:0] row;
  logic         row_valid;
  logic         row_compare;
  logic [20:0]  row_tag;
  logic [5:0]   row_bucket;
  logic [63:0]  row_select;
  logic         second_valid_q;
  logic [63:0]  second_select;
  logic         second_same;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid      <= 1'b0;
      row_compare    <= 1'b0;
      second_valid_q <= 1'b0;
      second_same    <= 1'b0;
    end else begin
      row_valid      <= stage2_row_valid;
      row_compare    <= stage2_compare;
      second_valid_q <= stage2_second_valid;
      second_same    <= stage2_second_valid && (stage2_second_bucket == stage2_bucket);
    end
  end

  // A way whose vector has been transferred stays valid until its vid is
  // freed, and no store may mark it. The vid of each way read is looked up
  // in the live bits of the next edge, so that row_live is the live bit of
  // the way's vid while the row is compared. The second store's bucket is
  // not read, and its transferred ways come from the free-order queue.
  logic [7:0] row_live;
  logic [7:0] read_live;

  always_comb begin
    for (int way = 0; way < 8; way++)
      read_live[way] = live_next[row_data[way / 2][32*(way % 2) + 3 +: 8]];
  end

  always_ff @(posedge clk) begin
    row_live      <= read_live;
    row           <= {row_data[3], row_data[2], row_data[1], row_data[0]};
    row_tag       <= stage2_tag;
    row_bucket    <= stage2_bucket;
    row_select    <= 64'b1 << stage2_bucket;
    second_select <= 64'b1 << stage2_second_bucket;
  end

  // ==========================================================================
  // Insert bypass
  // ==========================================================================

  // The row read at edge n+1 misses the inserts written at edges n+1 and
  // n+2, so each replaces its whole way (tag, vid and lane) in the compare
  // and the pick. A refilled way must not be matched on its old tag.
  logic        recent_valid  [2];
  logic [5:0]  recent_bucket [2];
  logic [2:0]  recent_way    [2];
  logic [31:0] recent_word   [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid[0] <= 1'b0;
      recent_valid[1] <= 1'b0;
    end else begin
      recent_valid[0] <= insert_fire;
      recent_valid[1] <= recent_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    recent_bucket[0] <= insert_bucket;
    recent_way[0]    <= insert_way;
    recent_word[0]   <= insert_word;
    recent_bucket[1] <= recent_bucket[0];
    recent_way[1]    <= recent_way[0];
    recent_word[1]   <= recent_word[0];
  end

  // ==========================================================================
  // Hazard loop: compare, mark, pick
  // ==========================================================================

  logic [7:0]  row_valid_ways;
  logic [7:0]  row_marked_ways;
  logic [7:0]  second_valid_ways;
  logic [7:0]  second_dead_ways;
  logic [7:0]  second_live_ways;
  logic [1:0]  recent_here;
  logic [1:0]  recent_tag_equal;
  logic [7:0]  hit;
  logic [7:0]  candidate;
  logic [7:0]  pick_select;
  logic [7:0]  remaining;
  logic [31:0] way_word [8];

  always_comb begin
    row_valid_ways    = '0;
    row_marked_ways   = '0;
    second_valid_ways = '0;
    for (int bucket = 0; bucket < 64; bucket++) begin
      row_valid_ways    = row_valid_ways    | ({8{row_select[bucket]}}    & valid_flops[bucket]);
      row_marked_ways   = row_marked_ways   | ({8{row_select[bucket]}}    & marked_flops[bucket]);
      second_valid_ways = second_valid_ways | ({8{second_select[bucket]}} & valid_flops[bucket]);
    end
  end

  assign second_live_ways = second_valid_ways & ~second_dead_ways;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      recent_here[index]      = recent_valid[index] && (recent_bucket[index] == row_bucket);
      recent_tag_equal[index] = recent_word[index][31:11] == row_tag;
    end
  end

  // A way refilled by a recent insert holds an element not yet loaded, so
  // its vector is live.
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      logic tag_equal;
      logic way_live;
      if (recent_here[0] && recent_way[0] == 3'(way)) begin
        tag_equal     = recent_tag_equal[0];
        way_word[way] = recent_word[0];
        way_live      = 1'b1;
      end else if (recent_here[1] && recent_way[1] == 3'(way)) begin
        tag_equal     = recent_tag_equal[1];
        way_word[way] = recent_word[1];
        way_live      = 1'b1;
      end else begin
        tag_equal     = row[32*way+11 +: 21] == row_tag;
        way_word[way] = row[32*way +: 32];
        way_live      = row_live[way];
      end
      hit[way]       = row_valid && row_compare && row_valid_ways[way] && way_live && tag_equal;
      candidate[way] = row_valid && (row_marked_ways[way] || hit[way] || (second_same && second_live_ways[way]));
    end
  end

  // lowest marked way
  always_comb begin
    logic found;
    found       = 1'b0;
    pick_select = '0;
    for (int way = 0; way < 8; way++) begin
      if (candidate[way] && !found) begin
        pick_select[way] = pick_room;
        found            = 1'b1;
      end
    end
  end

  assign pick_valid = |pick_select;
  assign remaining  = candidate & ~pick_select;

  logic [31:0] pick_word;
  logic [2:0]  pick_way;

  always_comb begin
    pick_word = '0;
    pick_way  = '0;
    for (int way = 0; way < 8; way++) begin
      pick_word = pick_word | ({32{pick_select[way]}} & way_word[way]);
      pick_way  = pick_way  | ({3{pick_select[way]}} & 3'(way));
    end
  end

  // address rebuilt from tag, bucket and slice
  assign pick_entry = {pick_word[31:11], row_bucket ^ pick_word[16:11], pick_word[10:3], pick_word[2:0],
                       row_bucket, pick_way};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mk_valid <= 1'b0;
      stat_hit <= 1'b0;
    end else begin
      mk_valid <= pick_valid;
      stat_hit <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    mk_vid  <= pick_word[10:3];
    mk_lane <= pick_word[2:0];
  end

  // ==========================================================================
  // Pending buckets and hold
  // ==========================================================================

  logic        row_pending;
  logic        second_pending;
  logic [63:0] pending_next;

  assign row_pending    = |remaining;
  assign second_pending = second_valid_q && (|second_live_ways);

  // A second store to the row's own bucket is already among the candidates.
  always_comb begin
    for (int bucket = 0; bucket < 64; bucket++) begin
      if (row_valid && row_select[bucket])
        pending_next[bucket] = row_pending;
      else if (second_select[bucket] && second_pending)
        pending_next[bucket] = 1'b1;
      else
        pending_next[bucket] = pending[bucket];
    end
  end

  // buckets outside this cycle's rows settle early
  logic untouched_pending;
  assign untouched_pending = |(pending & ~({64{row_valid}} & row_select) & ~({64{second_pending}} & second_select));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      hold    <= 1'b0;
    end else begin
      pending <= pending_next;
      hold    <= untouched_pending || (row_valid && row_pending) || (second_pending && !second_same);
    end
  end

  // ==========================================================================
  // Valid and marked flops
  // ==========================================================================

  logic [7:0] kill_ways [64];
  logic [7:0] insert_way_fire;

  // the insert settles late, so it is decoded once for all buckets
  assign insert_way_fire = insert_fire ? (8'b1 << insert_way) : 8'b0;

  always_comb begin
    for (int bucket = 0; bucket < 64; bucket++) begin
      kill_ways[bucket] = '0;
      for (int kill = 0; kill < 2; kill++)
        if (kill_valid[kill] && kill_target[9*kill+3 +: 6] == 6'(bucket))
          kill_ways[bucket][kill_target[9*kill +: 3]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int bucket = 0; bucket < 64; bucket++) begin
      if (!rst_n) begin
        valid_flops[bucket]  <= '0;
        marked_flops[bucket] <= '0;
      end else begin
        logic [7:0] insert_ways;
        logic [7:0] mark_ways;
        logic [7:0] pick_ways;
        insert_ways = {8{insert_bucket_select[bucket]}} & insert_way_fire;
        mark_ways   = ({8{row_select[bucket]}} & hit)
                    | ({8{second_valid_q && second_select[bucket]}} & second_live_ways);
        pick_ways   = {8{row_select[bucket]}} & pick_select;
        valid_flops[bucket]  <= (valid_flops[bucket] | insert_ways) & ~kill_ways[bucket];
        marked_flops[bucket] <= (marked_flops[bucket] | mark_ways) & ~pick_ways & ~kill_ways[bucket];
      end
    end
  end

  always_comb begin
    for (int bucket = 0; bucket < 64; bucket++)
      marked[8*bucket +: 8] = marked_flops[bucket];
  end

  // ==========================================================================
  // Free-order queue
  // ==========================================================================

  logic [ORDER_POINTER_WIDTH-1:0] order_head;
  logic [ORDER_POINTER_WIDTH-1:0] order_tail;
  logic [ORDER_POINTER_WIDTH:0]   order_count;
  logic [16:0]                    order_data  [ORDER_DEPTH];
  logic                           order_clock [ORDER_DEPTH];

  for (genvar slot = 0; slot < ORDER_DEPTH; slot++) begin : g_order
    sge_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert_fire && (order_tail == ORDER_POINTER_WIDTH'(slot))),
      .test_enable (test_mode),
      .gated_clk   (order_clock[slot])
    );

    logic [16:0] stored;

    always_ff @(posedge order_clock[slot]) begin
      stored <= {insert_bucket, insert_way, insert_vid};
    end

    assign order_data[slot] = stored;
  end

  // ==========================================================================
  // Free in vid order
  // ==========================================================================

  logic [FREE_DELAY-1:0] transfer_delay;
  logic [8:0]            free_available;
  logic [7:0]            free_pointer;

  logic [16:0] order_first;
  logic [16:0] order_second;
  logic [7:0]  third_vid;
  logic        head_matches;
  logic        next_matches;
  logic        third_matches;
  logic        free_first;
  logic        free_second;
  logic        advance;

  assign order_first  = order_data[order_head];
  assign order_second = order_data[order_head + 1'b1];
  assign head_matches  = (order_count != '0) && (order_first[7:0] == free_pointer);
  assign next_matches = (order_count > 1) && (order_second[7:0] == free_pointer);

  // The third entry lets a vid with two tags here free in one cycle, so the
  // free keeps pace with one vid per cycle.
  assign third_vid     = order_data[order_head + ORDER_POINTER_WIDTH'(2)][7:0];
  assign third_matches = (order_count > 2) && (third_vid == free_pointer);

  assign free_first  = (free_available != '0) && head_matches;
  assign free_second = free_first && next_matches;
  assign advance     = (free_available != '0) && !(head_matches && next_matches && third_matches);

  // The insert and the frees settle late, so they select among counts
  // prepared from the register.
  logic [ORDER_POINTER_WIDTH:0] order_count_next;
  logic                         order_full_next;
  logic [ORDER_POINTER_WIDTH:0] count_option [2][3];

  always_comb begin
    for (int push = 0; push < 2; push++)
      for (int frees = 0; frees < 3; frees++)
        count_option[push][frees] = order_count + (ORDER_POINTER_WIDTH+1)'(push) - (ORDER_POINTER_WIDTH+1)'(frees);
  end

  always_comb begin
    logic [ORDER_POINTER_WIDTH:0] after_push [3];
    after_push[0] = insert_fire ? count_option[1][0] : count_option[0][0];
    after_push[1] = insert_fire ? count_option[1][1] : count_option[0][1];
    after_push[2] = insert_fire ? count_option[1][2] : count_option[0][2];
    if (free_second)
      order_count_next = after_push[2];
    else if (free_first)
      order_count_next = after_push[1];
    else
      order_count_next = after_push[0];
  end

  // full only if nothing is freed
  assign order_full_next = !free_first
                           && (insert_fire ? (order_count == (ORDER_POINTER_WIDTH+1)'(ORDER_DEPTH - 1))
                                           : (order_count == (ORDER_POINTER_WIDTH+1)'(ORDER_DEPTH)));

  // The freed report waits two more cycles: the ways are cleared one cycle
  // after the kill, and a pick in that cycle must report before the vid is
  // seen freed.
  logic [1:0] freed_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_delay <= '0;
      free_available <= '0;
      free_pointer   <= '0;
      order_head     <= '0;
      order_tail     <= '0;
      order_count    <= '0;
      order_full     <= 1'b0;
      kill_valid     <= '0;
      freed_delay    <= '0;
      freed          <= 1'b0;
    end else begin
      transfer_delay <= {transfer_delay[FREE_DELAY-2:0], xfer_valid};
      free_available <= free_available + 9'(transfer_delay[FREE_DELAY-1]) - 9'(advance);
      free_pointer   <= free_pointer + 8'(advance);
      order_head     <= order_head + ORDER_POINTER_WIDTH'(free_first) + ORDER_POINTER_WIDTH'(free_second);
      order_tail     <= order_tail + ORDER_POINTER_WIDTH'(insert_fire);
      order_count    <= order_count_next;
      order_full     <= order_full_next;
      kill_valid     <= {free_second, free_first};
      freed_delay    <= {freed_delay[0], advance};
      freed          <= freed_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    kill_target <= {order_second[16:8], order_first[16:8]};
  end

  // ==========================================================================
  // Transferred entries
  // ==========================================================================

  // An entry is flagged when its vid is transferred and cleared when it is
  // freed. The flags of stage 2 give the ways that the second store must
  // leave at stage 3: an entry freed in the stage 2 cycle still has a valid
  // way at stage 3, and one freed earlier has none.
  logic [7:0]             transfer_vid;
  logic [ORDER_DEPTH-1:0] order_used;
  logic [ORDER_DEPTH-1:0] order_transferred;
  logic [ORDER_DEPTH-1:0] transferred_now;
  logic [ORDER_DEPTH-1:0] slot_insert;
  logic [ORDER_DEPTH-1:0] slot_free;
  logic [7:0]             dead_ways_next;

  always_comb begin
    dead_ways_next = '0;
    for (int slot = 0; slot < ORDER_DEPTH; slot++) begin
      slot_insert[slot]     = insert_fire && (order_tail == ORDER_POINTER_WIDTH'(slot));
      slot_free[slot]       = (free_first && (order_head == ORDER_POINTER_WIDTH'(slot)))
                              || (free_second && (order_head + 1'b1 == ORDER_POINTER_WIDTH'(slot)));
      transferred_now[slot] = order_used[slot]
                              && (order_transferred[slot] || (xfer_valid && order_data[slot][7:0] == transfer_vid));
      if (transferred_now[slot] && order_data[slot][16:11] == stage2_second_bucket)
        dead_ways_next[order_data[slot][10:8]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_vid      <= '0;
      order_used        <= '0;
      order_transferred <= '0;
    end else begin
      transfer_vid      <= transfer_vid + 8'(xfer_valid);
      order_used        <= (order_used | slot_insert) & ~slot_free;
      order_transferred <= transferred_now & ~slot_free & ~slot_insert;
    end
  end

  always_ff @(posedge clk) begin
    second_dead_ways <= dead_ways_next;
  end

endmodule
