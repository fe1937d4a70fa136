// ============================================================================
// sge_ring.sv: register ring node and status snapshot crossing
// ============================================================================

module sge_ring (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        ring_clk,
  input  logic        ring_reset_n,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic [7:0]  stat_refetch,
  input  logic [7:0]  stat_hit,
  input  logic [7:0]  stat_refusal,
  input  logic        vector_transferred,
  input  logic        idle,
  input  logic [8:0]  vids_in_flight,

  output logic        enable
);

  localparam logic [31:0] IDENTITY = 32'h5347_4501;
  localparam int          SNAPSHOT = 138;

  localparam logic [7:0] ADDRESS_ID            = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL          = 8'h04;
  localparam logic [7:0] ADDRESS_SCRATCH       = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS        = 8'h0C;
  localparam logic [7:0] ADDRESS_VECTORS       = 8'h10;
  localparam logic [7:0] ADDRESS_REFETCHES     = 8'h14;
  localparam logic [7:0] ADDRESS_STORE_HITS    = 8'h18;
  localparam logic [7:0] ADDRESS_BANK_REFUSALS = 8'h1C;

  function automatic logic [3:0] population(input logic [7:0] pulses);
    population = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      population = population + {3'd0, pulses[bit_index]};
    end
  endfunction

  // ==========================================================================
  // Status counters (clk)
  // ==========================================================================

  // Each counter is two 16-bit halves with the carry registered between
  // them, to keep a 32-bit carry chain out of one cycle. The snapshot is
  // not taken while a carry is on its way.
  logic [3:0]  step [4];
  logic [15:0] low  [4];
  logic [15:0] high [4];
  logic        carry [4];
  logic        carry_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int counter = 0; counter < 4; counter++) begin
        step[counter]  <= 4'd0;
        low[counter]   <= 16'd0;
        high[counter]  <= 16'd0;
        carry[counter] <= 1'b0;
      end
    end else begin
      step[0] <= {3'd0, vector_transferred};
      step[1] <= population(stat_refetch);
      step[2] <= population(stat_hit);
      step[3] <= population(stat_refusal);
      for (int counter = 0; counter < 4; counter++) begin
        {carry[counter], low[counter]} <= {1'b0, low[counter]} + {13'd0, step[counter]};
        high[counter] <= high[counter] + {15'd0, carry[counter]};
      end
    end
  end

  always_comb begin
    carry_pending = 1'b0;
    for (int counter = 0; counter < 4; counter++) begin
      carry_pending = carry_pending | carry[counter];
    end
  end

  // ==========================================================================
  // Snapshot handshake, clk side
  // ==========================================================================

  // After rst_n the request stays low for 64 cycles, longer than the
  // ring side takes to see a request dropped by the reset, so the
  // snapshot never changes under a capture that was already under way.
  logic                request;
  logic                acknowledge;
  logic                acknowledge_seen;
  logic [5:0]          settle_count;
  logic                settled;
  logic [SNAPSHOT-1:0] snapshot;

  sge_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign settled = &settle_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= 6'd0;
      request      <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 6'd1;
      end
      if (!request & !acknowledge_seen & settled & !carry_pending) begin
        request <= 1'b1;
      end else if (request & acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  logic snapshot_clk;

  sge_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (!request & !acknowledge_seen & settled & !carry_pending),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {idle, vids_in_flight, high[0], low[0], high[1], low[1], high[2], low[2], high[3], low[3]};
  end

  // ==========================================================================
  // Snapshot handshake, ring_clk side
  // ==========================================================================

  // ring_rst_n leaves the copies and the handshake alone, so that a read
  // after it returns the values from before it and then copies taken since.
  // Both are reset only while both resets are applied, as at power-up: the
  // clk domain's reset is brought to ring_clk for that. After that reset
  // the acknowledge waits three cycles, so the request synchronizer holds a
  // level taken after the reset.
  logic                clk_reset_seen_n;
  logic                power_reset_n;
  logic                request_seen;
  logic [1:0]          ring_settle_count;
  logic                ring_settled;
  logic                copy_idle;
  logic [8:0]          copy_in_flight;
  logic [31:0]         copy_vectors;
  logic [31:0]         copy_refetches;
  logic [31:0]         copy_store_hits;
  logic [31:0]         copy_bank_refusals;

  sge_sync u_request_sync (
    .clk      (ring_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  sge_reset_sync u_clk_reset_sync (
    .clk         (ring_clk),
    .test_mode   (test_mode),
    .raw_reset_n (reset_n),
    .reset_n     (clk_reset_seen_n)
  );

  assign power_reset_n = ring_reset_n | clk_reset_seen_n;
  assign ring_settled  = &ring_settle_count;

  // The copies are reset with both resets, so that a read after power-up
  // and before the first copy returns the documented reset value.
  always_ff @(posedge ring_clk) begin
    if (!power_reset_n) begin
      ring_settle_count  <= 2'd0;
      acknowledge        <= 1'b0;
      copy_idle          <= 1'b0;
      copy_in_flight     <= 9'd0;
      copy_vectors       <= 32'd0;
      copy_refetches     <= 32'd0;
      copy_store_hits    <= 32'd0;
      copy_bank_refusals <= 32'd0;
    end else begin
      if (!ring_settled) begin
        ring_settle_count <= ring_settle_count + 2'd1;
      end
      if (ring_settled & request_seen & !acknowledge) begin
        acknowledge <= 1'b1;
        {copy_idle, copy_in_flight, copy_vectors, copy_refetches,
         copy_store_hits, copy_bank_refusals} <= snapshot;
      end else if (!request_seen & acknowledge) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Ring node (ring_clk)
  // ==========================================================================

  logic        in_valid;
  logic [47:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  logic [31:0] packet_data;
  logic [7:0]  packet_address;
  logic [3:0]  packet_hop;
  logic        packet_write;
  logic        packet_response;
  logic        packet_reserved;
  logic        target;

  assign packet_data     = in_data[31:0];
  assign packet_address  = in_data[39:32];
  assign packet_hop      = in_data[43:40];
  assign packet_write    = in_data[44];
  assign packet_response = in_data[45];
  assign packet_reserved = in_data[47];
  assign target          = in_valid & !packet_response & (packet_hop == 4'd0);

  // Register access
  logic        ctrl_enable;
  logic [31:0] scratch;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;
  logic        error;
  logic [31:0] response_data;

  always_comb begin
    mapped     = 1'b1;
    writable   = 1'b0;
    read_value = 32'd0;
    case (packet_address)
      ADDRESS_ID:            read_value = IDENTITY;
      ADDRESS_CTRL: begin
        read_value = {31'd0, ctrl_enable};
        writable   = 1'b1;
      end
      ADDRESS_SCRATCH: begin
        read_value = scratch;
        writable   = 1'b1;
      end
      ADDRESS_STATUS:        read_value = {15'd0, copy_in_flight, 7'd0, copy_idle};
      ADDRESS_VECTORS:       read_value = copy_vectors;
      ADDRESS_REFETCHES:     read_value = copy_refetches;
      ADDRESS_STORE_HITS:    read_value = copy_store_hits;
      ADDRESS_BANK_REFUSALS: read_value = copy_bank_refusals;
      default:               mapped     = 1'b0;
    endcase
    error = !mapped | (packet_write & !writable);
    if (error) begin
      response_data = 32'd0;
    end else if (packet_write) begin
      response_data = packet_data;
    end else begin
      response_data = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ctrl_enable <= 1'b1;
      scratch     <= 32'd0;
    end else if (target & packet_write & !error) begin
      if (packet_address == ADDRESS_CTRL) begin
        ctrl_enable <= packet_data[0];
      end
      if (packet_address == ADDRESS_SCRATCH) begin
        scratch <= packet_data;
      end
    end
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (target) begin
      ring_out_data <= {packet_reserved, error, 1'b1, packet_write, packet_hop,
                        packet_address, response_data};
    end else if (packet_response) begin
      ring_out_data <= in_data;
    end else begin
      ring_out_data <= {in_data[47:44], packet_hop - 4'd1, in_data[39:0]};
    end
  end

  // ==========================================================================
  // ENABLE into clk
  // ==========================================================================

  sge_sync u_enable_sync (
    .clk      (clk),
    .data_in  (ctrl_enable),
    .data_out (enable)
  );

endmodule
