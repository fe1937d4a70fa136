// ============================================================================
// sge_insert.sv: arrival queue and in-order insert stage
// ============================================================================

module sge_insert #(
  parameter int ARRIVAL_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [2:0]   slice_id,

  input  logic [7:0]   dist_valid,
  input  logic [7:0]   dist_vid,
  input  logic [239:0] dist_addr,

  output logic [63:0]  head_bucket_select,
  input  logic [7:0]   head_bucket_ways,
  input  logic [7:0]   stage_bucket_ways,
  input  logic         order_full,
  input  logic [15:0]  lane_full,

  output logic         insert_fire,
  output logic [5:0]   insert_bucket,
  output logic [63:0]  insert_bucket_select,
  output logic [2:0]   insert_way,
  output logic [26:0]  insert_address,
  output logic [7:0]   insert_vid,
  output logic [2:0]   insert_lane,

  output logic         ins_valid,
  output logic [2:0]   ins_lane,
  output logic         ins_parity,
  output logic         arr_credit
);

  localparam int POINTER_WIDTH = $clog2(ARRIVAL_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(ARRIVAL_DEPTH + 1);
  localparam int ENTRY_WIDTH   = 38;

  // ==========================================================================
  // Arrival queue write
  // ==========================================================================

  logic [7:0]             lane_match;
  logic [2:0]             lane_rank [8];
  logic [3:0]             write_count;
  logic [ENTRY_WIDTH-1:0] lane_entry [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_match[lane] = dist_valid[lane] & (dist_addr[30*lane +: 3] == slice_id);
      lane_entry[lane] = {dist_addr[30*lane+3 +: 27], dist_vid, 3'(lane)};
    end
  end

  // lane order within one vector
  always_comb begin
    logic [3:0] running;
    running = '0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_rank[lane] = running[2:0];
      running = running + {3'b000, lane_match[lane]};
    end
    write_count = running;
  end

  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;
  logic [COUNT_WIDTH-1:0]   count;

  // Entry i sits in column i mod 8, so the lanes are steered to eight
  // columns and each entry only takes its column. The depth must be a
  // multiple of 8 for the columns to follow the wrap.
  logic [7:0]             column_select [8];
  logic [7:0]             column_write;
  logic [ENTRY_WIDTH-1:0] column_entry [8];

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      column_entry[column] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        column_select[column][lane] = lane_match[lane] && (3'(tail[2:0] + lane_rank[lane]) == 3'(column));
        if (column_select[column][lane])
          column_entry[column] = column_entry[column] | lane_entry[lane];
      end
      column_write[column] = |column_select[column];
    end
  end

  logic [ARRIVAL_DEPTH-1:0] entry_write;
  logic [ENTRY_WIDTH-1:0]   entry_data [ARRIVAL_DEPTH];
  logic                     entry_clock [ARRIVAL_DEPTH];

  // one of the eight entries from the tail on
  always_comb begin
    for (int entry = 0; entry < ARRIVAL_DEPTH; entry++) begin
      logic [POINTER_WIDTH:0] distance;
      if (POINTER_WIDTH'(entry) >= tail)
        distance = (POINTER_WIDTH+1)'(entry) - {1'b0, tail};
      else
        distance = (POINTER_WIDTH+1)'(entry + ARRIVAL_DEPTH) - {1'b0, tail};
      entry_write[entry] = column_write[entry % 8] && (distance < (POINTER_WIDTH+1)'(8));
    end
  end

  for (genvar entry = 0; entry < ARRIVAL_DEPTH; entry++) begin : g_entry
    sge_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clock[entry])
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= column_entry[entry % 8];
    end

    assign entry_data[entry] = stored;
  end

  // ==========================================================================
  // Queue pointers
  // ==========================================================================

  logic stage_valid;
  logic pop;

  assign pop = (count != '0) && (!stage_valid || insert_fire);

  // The pop settles late, so it only selects between two counts.
  logic [COUNT_WIDTH-1:0] count_written;
  assign count_written = count + COUNT_WIDTH'(write_count);

  logic [POINTER_WIDTH:0] tail_sum;
  assign tail_sum = {1'b0, tail} + (POINTER_WIDTH+1)'(write_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      count <= pop ? count_written - 1'b1 : count_written;
      if (tail_sum >= (POINTER_WIDTH+1)'(ARRIVAL_DEPTH))
        tail <= POINTER_WIDTH'(tail_sum - (POINTER_WIDTH+1)'(ARRIVAL_DEPTH));
      else
        tail <= POINTER_WIDTH'(tail_sum);
      if (pop) begin
        if (head == POINTER_WIDTH'(ARRIVAL_DEPTH - 1))
          head <= '0;
        else
          head <= head + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Insert stage
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0] head_entry;
  assign head_entry = entry_data[head];

  logic [26:0] stage_address;
  logic [7:0]  stage_vid;
  logic [2:0]  stage_lane;
  logic [5:0]  stage_bucket;
  logic [63:0] stage_bucket_select;
  logic [7:0]  stage_ways;
  logic [5:0]  head_bucket;
  logic [63:0] head_select;

  assign head_bucket = head_entry[16:11] ^ head_entry[22:17];
  assign head_select = 64'b1 << head_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else if (pop)
      stage_valid <= 1'b1;
    else if (insert_fire)
      stage_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      stage_address       <= head_entry[37:11];
      stage_vid           <= head_entry[10:3];
      stage_lane          <= head_entry[2:0];
      stage_bucket        <= head_bucket;
      stage_bucket_select <= head_select;
    end
  end

  // The valid row of the staged bucket is read one cycle ahead, so the way
  // pick starts from a register. The copy can miss a free of the last cycle,
  // which only delays the insert, and it takes in the insert of the last
  // cycle when that went to the same bucket.
  logic [7:0] fired_way;
  logic       same_bucket;

  assign head_bucket_select = head_select;
  assign fired_way          = insert_fire ? (8'b1 << insert_way) : 8'b0;
  assign same_bucket        = !pop || (head_bucket == stage_bucket);

  always_ff @(posedge clk) begin
    stage_ways <= (pop ? head_bucket_ways : stage_bucket_ways) | (same_bucket ? fired_way : 8'b0);
  end

  // lowest free way
  logic       way_found;
  logic [2:0] way_index;

  always_comb begin
    way_found = 1'b0;
    way_index = '0;
    for (int way = 7; way >= 0; way--) begin
      if (!stage_ways[way]) begin
        way_found = 1'b1;
        way_index = 3'(way);
      end
    end
  end

  assign insert_fire          = stage_valid && way_found && !order_full && !lane_full[{stage_lane, stage_vid[0]}];
  assign insert_bucket        = stage_bucket;
  assign insert_bucket_select = stage_bucket_select;
  assign insert_way           = way_index;
  assign insert_address       = stage_address;
  assign insert_vid           = stage_vid;
  assign insert_lane          = stage_lane;

  // ==========================================================================
  // Reports
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_valid  <= 1'b0;
      arr_credit <= 1'b0;
    end else begin
      ins_valid  <= insert_fire;
      arr_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    ins_lane   <= stage_lane;
    ins_parity <= stage_vid[0];
  end

endmodule
