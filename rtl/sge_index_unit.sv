// ============================================================================
// sge_index_unit.sv: element addresses, vector ids and admission
// ============================================================================

module sge_index_unit #(
  parameter int WINDOW = 256
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  input  logic         idx_valid,
  input  logic [255:0] idx_data,
  output logic         idx_ready,

  input  logic         head_valid,
  input  logic [31:0]  head_base,
  input  logic [1:0]   head_scale,
  input  logic [31:0]  head_count,
  output logic         head_pop,
  input  logic [2:0]   queued_vectors,

  input  logic [7:0]   arr_credit,
  input  logic [7:0]   freed,
  input  logic         xfer_valid,

  output logic         admit,
  output logic [7:0]   admit_vid,
  output logic [7:0]   admit_mask,
  output logic [239:0] admit_word,

  output logic         busy,
  output logic [8:0]   vids_in_flight
);

  localparam int LANES          = 8;
  localparam int SLICES         = 8;
  localparam int SKID_DEPTH     = 2;
  localparam int ARRIVAL_CREDIT = 32;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic         port_valid;
  logic         port_ready;
  logic [255:0] port_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= idx_valid;
      port_ready <= idx_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= idx_data;
  end

  logic staged;
  assign staged = port_valid & port_ready;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [255:0] skid_entry [SKID_DEPTH];
  logic         skid_write_pointer;
  logic         skid_read_pointer;
  logic [1:0]   skid_fill;
  logic         take;
  logic         skid_empty;
  logic         bypass;
  logic         skid_push;
  logic         skid_pop;
  logic         source_valid;
  logic [255:0] source_data;

  assign skid_empty   = skid_fill == 2'd0;
  assign source_valid = !skid_empty | staged;
  assign source_data  = skid_empty ? port_data : skid_entry[skid_read_pointer];
  assign bypass       = take & skid_empty;
  assign skid_push    = staged & !bypass;
  assign skid_pop     = take & !skid_empty;

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic entry_clk;

    sge_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write_pointer == 1'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [255:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= port_data;
    end

    assign skid_entry[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
      skid_fill          <= 2'd0;
    end else begin
      skid_write_pointer <= skid_write_pointer ^ skid_push;
      skid_read_pointer  <= skid_read_pointer ^ skid_pop;
      skid_fill          <= skid_fill + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor in progress
  // --------------------------------------------------------------------------

  logic        active;
  logic [31:0] remaining;
  logic [31:0] base;
  logic [1:0]  scale;
  logic        descriptor_valid;
  logic [31:0] current_count;
  logic [31:0] current_base;
  logic [1:0]  current_scale;
  logic        drop_empty;
  logic        last_vector;
  logic [7:0]  lane_mask;
  logic        stage_s_free;

  assign descriptor_valid = active | head_valid;
  assign current_count    = active ? remaining : head_count;
  assign current_base     = active ? base : head_base;
  assign current_scale    = active ? scale : head_scale;
  assign drop_empty       = !active & head_valid & (head_count == 32'd0);
  assign last_vector      = (current_count[31:4] == 28'd0) &
                            !(current_count[3] & (current_count[2:0] != 3'd0));
  assign take             = descriptor_valid & !drop_empty & source_valid & stage_s_free;
  assign head_pop         = drop_empty | (take & !active);

  always_comb begin
    lane_mask = 8'hFF;
    if (last_vector & !current_count[3]) begin
      lane_mask = (8'h01 << current_count[2:0]) - 8'h01;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else if (take) begin
      active <= !last_vector;
    end
  end

  logic descriptor_clk;

  sge_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    remaining <= current_count - 32'd8;
    base      <= current_base;
    scale     <= current_scale;
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Vectors owed by accepted descriptors, counted up to 4. idx_ready is
  // raised only for a vector that some accepted descriptor still needs,
  // beyond those staged, buffered and possibly taken in this cycle, and
  // only with room for them.
  logic [2:0] committed;
  logic [3:0] owed;
  logic [2:0] active_vectors;
  logic       room;
  logic       owed_enough;

  assign active_vectors    = !active ? 3'd0 :
                             (remaining[31:5] != 27'd0) ? 3'd4 :
                             {1'b0, remaining[4:3]} + {2'b00, remaining[2:0] != 3'd0};
  assign owed              = {1'b0, queued_vectors} + {1'b0, active_vectors};
  assign committed         = {1'b0, skid_fill} + {2'b00, staged} + {2'b00, idx_ready};
  assign room              = committed <= {2'b00, take} + 3'd1;
  assign owed_enough       = owed > {1'b0, committed};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idx_ready <= 1'b0;
    end else begin
      idx_ready <= room & owed_enough;
    end
  end

  // --------------------------------------------------------------------------
  // Stage S: scaled indices
  // --------------------------------------------------------------------------

  logic        s_valid;
  logic [7:0]  s_mask;
  logic [31:0] s_base;
  logic [31:0] s_index [LANES];
  logic        stage_a_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_valid <= 1'b0;
    end else if (stage_s_free) begin
      s_valid <= take;
    end
  end

  logic stage_s_clk;

  sge_clock_gate u_stage_s_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (stage_s_clk)
  );

  always_ff @(posedge stage_s_clk) begin
    s_mask <= lane_mask;
    s_base <= current_base;
    for (int lane = 0; lane < LANES; lane++) begin
      s_index[lane] <= source_data[32*lane +: 32] << current_scale;
    end
  end

  // --------------------------------------------------------------------------
  // Stage A: low half of the address
  // --------------------------------------------------------------------------

  logic        a_valid;
  logic [7:0]  a_mask;
  logic [15:0] a_base_high;
  logic [13:0] a_low   [LANES];
  logic        a_carry [LANES];
  logic [15:0] a_high  [LANES];

  logic [16:0] low_sum [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      low_sum[lane] = {1'b0, s_base[15:0]} + {1'b0, s_index[lane][15:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
    end else if (stage_a_free) begin
      a_valid <= s_valid;
    end
  end

  logic stage_a_clk;

  sge_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (stage_a_free & s_valid),
    .test_enable (test_mode),
    .gated_clk   (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    a_mask      <= s_mask;
    a_base_high <= s_base[31:16];
    for (int lane = 0; lane < LANES; lane++) begin
      a_low[lane]   <= low_sum[lane][15:2];
      a_carry[lane] <= low_sum[lane][16];
      a_high[lane]  <= s_index[lane][31:16];
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: high half of the address and slice counts
  // --------------------------------------------------------------------------

  logic         b_valid;
  logic [7:0]   b_mask;
  logic [239:0] b_word;
  logic [3:0]   b_count [SLICES];
  logic         stage_b_free;

  logic [15:0]  high_sum    [LANES];
  logic [3:0]   slice_count [SLICES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      high_sum[lane] = a_base_high + a_high[lane] + {15'd0, a_carry[lane]};
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_count[slice] = 4'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        slice_count[slice] = slice_count[slice] +
                             {3'd0, a_mask[lane] & (a_low[lane][2:0] == slice[2:0])};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_valid <= 1'b0;
    end else if (stage_b_free) begin
      b_valid <= a_valid;
    end
  end

  logic stage_b_clk;

  sge_clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (stage_b_free & a_valid),
    .test_enable (test_mode),
    .gated_clk   (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    b_mask <= a_mask;
    for (int lane = 0; lane < LANES; lane++) begin
      b_word[30*lane +: 30] <= {high_sum[lane], a_low[lane]};
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      b_count[slice] <= slice_count[slice];
    end
  end

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  logic [5:0] credit [SLICES];
  logic [7:0] fits;
  logic [7:0] vid;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      fits[slice] = {2'b0, b_count[slice]} <= credit[slice];
    end
  end

  // Vectors admitted and not yet transferred are held to the emitter's
  // bitmap rows. The transfer pulses arrive late, which only delays.
  logic [8:0] vids_waiting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vids_waiting <= 9'd0;
    end else begin
      vids_waiting <= vids_waiting + {8'd0, admit} - {8'd0, xfer_valid};
    end
  end

  assign admit        = b_valid & (&fits) & !vids_in_flight[8] & (vids_waiting < 9'(WINDOW));
  assign stage_b_free = !b_valid | admit;
  assign stage_a_free = !a_valid | stage_b_free;
  assign stage_s_free = !s_valid | stage_a_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        credit[slice] <= 6'(ARRIVAL_CREDIT);
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        credit[slice] <= credit[slice]
                         - (admit ? {2'b0, b_count[slice]} : 6'd0)
                         + {5'd0, arr_credit[slice]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vid <= 8'd0;
    end else begin
      vid <= vid + {7'd0, admit};
    end
  end

  assign admit_vid  = vid;
  assign admit_mask = b_mask;
  assign admit_word = b_word;

  // --------------------------------------------------------------------------
  // Vids in flight
  // --------------------------------------------------------------------------

  // A vid leaves flight once every slice has pulsed freed for it. Each
  // slice frees in vid order, so a count of unmatched pulses per slice
  // is enough. A slice can run ahead by up to 256 vids.
  logic [8:0] freed_pending [SLICES];
  logic       all_freed;

  always_comb begin
    all_freed = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      all_freed = all_freed & (freed_pending[slice] != 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        freed_pending[slice] <= 9'd0;
      end
      vids_in_flight <= 9'd0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        freed_pending[slice] <= freed_pending[slice] + {8'd0, freed[slice]} - {8'd0, all_freed};
      end
      vids_in_flight <= vids_in_flight + {8'd0, admit} - {8'd0, all_freed};
    end
  end

  assign busy = active | s_valid | a_valid | b_valid;

  // The byte offset of the low sum only feeds its carry.
  logic unused_offsets;
  always_comb begin
    unused_offsets = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      unused_offsets = unused_offsets ^ (^low_sum[lane][1:0]);
    end
  end

endmodule
