// ============================================================================
// sge_slice.sv: slice partition of one vector-memory bank
// ============================================================================

module sge_slice #(
  parameter int REFETCH_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [2:0]   slice_id,

  input  logic [7:0]   dist_valid,
  input  logic [7:0]   dist_vid,
  input  logic [239:0] dist_addr,

  input  logic [1:0]   st_valid,
  input  logic [59:0]  st_addr,

  input  logic         grant_valid,
  input  logic [2:0]   grant_lane,
  input  logic         grant_parity,
  input  logic         grant_refetch,

  output logic         ins_valid,
  output logic [2:0]   ins_lane,
  output logic         ins_parity,
  output logic         rf_valid,
  output logic [2:0]   rf_lane,
  output logic         rf_parity,
  output logic         fifo_stop,
  output logic         arr_credit,

  output logic         ret_valid,
  output logic [7:0]   ret_vid,
  output logic [2:0]   ret_lane,
  output logic [31:0]  ret_data,

  output logic         mk_valid,
  output logic [7:0]   mk_vid,
  output logic [2:0]   mk_lane,
  output logic         hold,

  input  logic [1:0]   land_valid,
  input  logic [13:0]  land_row,
  input  logic [63:0]  land_data,

  input  logic         rel_valid,
  input  logic [7:0]   rel_vid,
  output logic         rd_valid,
  output logic         rd_used,
  output logic [31:0]  rd_data,

  input  logic         xfer_valid,
  output logic         freed,

  output logic         bank_req_valid,
  output logic [31:2]  bank_req_addr,
  input  logic         bank_req_ready,
  input  logic         bank_rsp_valid,
  input  logic [31:0]  bank_rsp_data,

  output logic         stat_refetch,
  output logic         stat_hit,
  output logic         stat_refusal
);

  localparam int ARRIVAL_DEPTH   = 32;
  localparam int LANE_FIFO_DEPTH = 4;
  localparam int ORDER_DEPTH     = 128;
  localparam int FREE_DELAY      = 8;

  // Scan chains are stitched by the flow.
  assign scan_out = 2'b00;

  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);

  // rst_n crosses the strip late in the cycle, so it is registered once
  // before its fanout. The slice leaves reset one cycle after rst_n rises.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [2:0]   slice_id_q;
  logic [7:0]   dist_valid_q;
  logic [7:0]   dist_vid_q;
  logic [239:0] dist_addr_q;
  logic [1:0]   st_valid_q;
  logic [59:0]  st_addr_q;
  logic         grant_valid_q;
  logic [2:0]   grant_lane_q;
  logic         grant_parity_q;
  logic         grant_refetch_q;
  logic [1:0]   land_valid_q;
  logic [13:0]  land_row_q;
  logic [63:0]  land_data_q;
  logic         rel_valid_q;
  logic [7:0]   rel_vid_q;
  logic         xfer_valid_q;
  logic         bank_req_ready_q;
  logic         bank_rsp_valid_q;
  logic [31:0]  bank_rsp_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dist_valid_q     <= '0;
      st_valid_q       <= '0;
      grant_valid_q    <= 1'b0;
      land_valid_q     <= '0;
      rel_valid_q      <= 1'b0;
      xfer_valid_q     <= 1'b0;
      bank_req_ready_q <= 1'b0;
      bank_rsp_valid_q <= 1'b0;
    end else begin
      dist_valid_q     <= dist_valid;
      st_valid_q       <= st_valid;
      grant_valid_q    <= grant_valid;
      land_valid_q     <= land_valid;
      rel_valid_q      <= rel_valid;
      xfer_valid_q     <= xfer_valid;
      bank_req_ready_q <= bank_req_ready;
      bank_rsp_valid_q <= bank_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_id_q      <= slice_id;
    dist_vid_q      <= dist_vid;
    dist_addr_q     <= dist_addr;
    st_addr_q       <= st_addr;
    grant_lane_q    <= grant_lane;
    grant_parity_q  <= grant_parity;
    grant_refetch_q <= grant_refetch;
    land_row_q      <= land_row;
    land_data_q     <= land_data;
    rel_vid_q       <= rel_vid;
    bank_rsp_data_q <= bank_rsp_data;
  end

  // ==========================================================================
  // Insert
  // ==========================================================================

  logic [63:0] head_bucket_select;
  logic [7:0]  head_bucket_ways;
  logic [7:0]  stage_bucket_ways;
  logic        order_full;
  logic [15:0] lane_full;
  logic        insert_fire;
  logic [5:0]  insert_bucket;
  logic [63:0] insert_bucket_select;
  logic [2:0]  insert_way;
  logic [26:0] insert_address;
  logic [7:0]  insert_vid;
  logic [2:0]  insert_lane;

  sge_insert #(
    .ARRIVAL_DEPTH (ARRIVAL_DEPTH)
  ) u_insert (
    .clk                  (clk),
    .rst_n                (reset_n),
    .test_mode            (test_mode),
    .slice_id             (slice_id_q),
    .dist_valid           (dist_valid_q),
    .dist_vid             (dist_vid_q),
    .dist_addr            (dist_addr_q),
    .head_bucket_select   (head_bucket_select),
    .head_bucket_ways     (head_bucket_ways),
    .stage_bucket_ways    (stage_bucket_ways),
    .order_full           (order_full),
    .lane_full            (lane_full),
    .insert_fire          (insert_fire),
    .insert_bucket        (insert_bucket),
    .insert_bucket_select (insert_bucket_select),
    .insert_way           (insert_way),
    .insert_address       (insert_address),
    .insert_vid           (insert_vid),
    .insert_lane          (insert_lane),
    .ins_valid            (ins_valid),
    .ins_lane             (ins_lane),
    .ins_parity           (ins_parity),
    .arr_credit           (arr_credit)
  );

  // ==========================================================================
  // Bucket table
  // ==========================================================================

  logic         pick_valid;
  logic [46:0]  pick_entry;
  logic [1:0]   kill_valid;
  logic [17:0]  kill_target;
  logic [511:0] marked;
  logic [255:0] live;
  logic [255:0] live_next;

  sge_bucket_table #(
    .ORDER_DEPTH (ORDER_DEPTH),
    .FREE_DELAY  (FREE_DELAY)
  ) u_bucket_table (
    .clk                  (clk),
    .rst_n                (reset_n),
    .test_mode            (test_mode),
    .slice_id             (slice_id_q),
    .st_valid             (st_valid_q),
    .st_addr              (st_addr_q),
    .xfer_valid           (xfer_valid_q),
    .live_next            (live_next),
    .insert_bucket        (insert_bucket),
    .insert_bucket_select (insert_bucket_select),
    .head_bucket_select   (head_bucket_select),
    .head_bucket_ways     (head_bucket_ways),
    .stage_bucket_ways    (stage_bucket_ways),
    .order_full           (order_full),
    .insert_fire          (insert_fire),
    .insert_way           (insert_way),
    .insert_tag           (insert_address[26:6]),
    .insert_vid           (insert_vid),
    .insert_lane          (insert_lane),
    .pick_room            (!fifo_stop),
    .pick_valid           (pick_valid),
    .pick_entry           (pick_entry),
    .mk_valid             (mk_valid),
    .mk_vid               (mk_vid),
    .mk_lane              (mk_lane),
    .hold                 (hold),
    .stat_hit             (stat_hit),
    .freed                (freed),
    .kill_valid           (kill_valid),
    .kill_target          (kill_target),
    .marked               (marked)
  );

  // ==========================================================================
  // Lane FIFOs
  // ==========================================================================

  logic        fifo_pop;
  logic        fifo_head_valid;
  logic [43:0] fifo_head_entry;
  logic        fifo_head_killed;

  sge_lane_fifos #(
    .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
  ) u_lane_fifos (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .push_valid  (insert_fire),
    .push_lane   (insert_lane),
    .push_parity (insert_vid[0]),
    .push_entry  ({insert_address, insert_vid, insert_bucket, insert_way}),
    .pop_valid   (fifo_pop),
    .pop_lane    (grant_lane_q),
    .pop_parity  (grant_parity_q),
    .head_valid  (fifo_head_valid),
    .head_entry  (fifo_head_entry),
    .head_killed (fifo_head_killed),
    .kill_valid  (kill_valid),
    .kill_target (kill_target),
    .lane_full   (lane_full)
  );

  // ==========================================================================
  // Refetch queue
  // ==========================================================================

  logic         refusal_valid;
  logic         refusal_to_head;
  logic [46:0]  refusal_entry;
  logic         refetch_pop;
  logic         refetch_head_valid;
  logic [46:0]  refetch_head_entry;
  logic         refetch_head_dead;

  sge_refetch_queue #(
    .REFETCH_DEPTH (REFETCH_DEPTH)
  ) u_refetch_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .refusal_valid   (refusal_valid),
    .refusal_to_head (refusal_to_head),
    .refusal_entry   (refusal_entry),
    .pick_valid      (pick_valid),
    .pick_entry      (pick_entry),
    .grant_pop       (refetch_pop),
    .head_valid      (refetch_head_valid),
    .head_entry      (refetch_head_entry),
    .head_dead       (refetch_head_dead),
    .live            (live),
    .kill_valid      (kill_valid),
    .kill_target     (kill_target),
    .rf_valid        (rf_valid),
    .rf_lane         (rf_lane),
    .rf_parity       (rf_parity),
    .fifo_stop       (fifo_stop)
  );

  // ==========================================================================
  // Bank port
  // ==========================================================================

  sge_bank_port u_bank_port (
    .clk                (clk),
    .rst_n              (reset_n),
    .slice_id           (slice_id_q),
    .grant_valid        (grant_valid_q),
    .grant_lane         (grant_lane_q),
    .grant_parity       (grant_parity_q),
    .grant_refetch      (grant_refetch_q),
    .fifo_pop           (fifo_pop),
    .fifo_head_valid    (fifo_head_valid),
    .fifo_head_entry    (fifo_head_entry),
    .fifo_head_killed   (fifo_head_killed),
    .refetch_pop        (refetch_pop),
    .refetch_head_valid (refetch_head_valid),
    .refetch_head_entry (refetch_head_entry),
    .refetch_head_dead  (refetch_head_dead),
    .live               (live),
    .marked             (marked),
    .kill_valid         (kill_valid),
    .kill_target        (kill_target),
    .refusal_valid      (refusal_valid),
    .refusal_to_head    (refusal_to_head),
    .refusal_entry      (refusal_entry),
    .bank_req_valid     (bank_req_valid),
    .bank_req_addr      (bank_req_addr),
    .bank_req_ready     (bank_req_ready_q),
    .bank_rsp_valid     (bank_rsp_valid_q),
    .bank_rsp_data      (bank_rsp_data_q),
    .ret_valid          (ret_valid),
    .ret_vid            (ret_vid),
    .ret_lane           (ret_lane),
    .ret_data           (ret_data),
    .stat_refetch       (stat_refetch),
    .stat_refusal       (stat_refusal)
  );

  // ==========================================================================
  // Reorder buffer
  // ==========================================================================

  sge_lane_rob u_lane_rob (
    .clk        (clk),
    .rst_n      (reset_n),
    .slice_id   (slice_id_q),
    .dist_valid (dist_valid_q),
    .dist_vid   (dist_vid_q),
    .xfer_valid (xfer_valid_q),
    .land_valid (land_valid_q),
    .land_row   (land_row_q),
    .land_data  (land_data_q),
    .rel_valid  (rel_valid_q),
    .rel_vid    (rel_vid_q),
    .rd_valid   (rd_valid),
    .rd_used    (rd_used),
    .rd_data    (rd_data),
    .live       (live),
    .live_next  (live_next)
  );

endmodule
