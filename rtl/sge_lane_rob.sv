// ============================================================================
// sge_lane_rob.sv: reorder buffer of the slice's own lane
// ============================================================================

module sge_lane_rob (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,

  input  logic [7:0]   dist_valid,
  input  logic [7:0]   dist_vid,
  input  logic         xfer_valid,

  input  logic [1:0]   land_valid,
  input  logic [13:0]  land_row,
  input  logic [63:0]  land_data,

  input  logic         rel_valid,
  input  logic [7:0]   rel_vid,
  output logic         rd_valid,
  output logic         rd_used,
  output logic [31:0]  rd_data,

  output logic [255:0] live,
  output logic [255:0] live_next
);

  // ==========================================================================
  // Live and used bits
  // ==========================================================================

  logic [255:0] used;
  logic [7:0]   transfer_pointer;

  // live_next is the value that live takes at the next edge. The bucket
  // table looks up the vids of the row it reads in it, so that its compare
  // sees whether each way's vector is still live.
  always_comb begin
    live_next = live;
    if (xfer_valid)
      live_next[transfer_pointer] = 1'b0;
    if (|dist_valid)
      live_next[dist_vid] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live             <= '0;
      used             <= '0;
      transfer_pointer <= '0;
    end else begin
      live <= live_next;
      if (xfer_valid)
        transfer_pointer <= transfer_pointer + 1'b1;
      if (|dist_valid)
        used[dist_vid] <= dist_valid[slice_id];
    end
  end

  // ==========================================================================
  // Data arrays, even and odd vids
  // ==========================================================================

  logic [63:0] read_data [2];

  for (genvar parity = 0; parity < 2; parity++) begin : g_ram
    sge_data_ram u_data_ram (
      .clk           (clk),
      .read_enable   (rel_valid && (rel_vid[0] == 1'(parity))),
      .read_address  (rel_vid[7:1]),
      .read_data     (read_data[parity]),
      .write_enable  (land_valid[parity]),
      .write_address (land_row[7*parity +: 7]),
      .write_data    ({32'h0000_0000, land_data[32*parity +: 32]}),
      .write_mask    (64'h0000_0000_FFFF_FFFF)
    );
  end

  // ==========================================================================
  // Release read
  // ==========================================================================

  logic read_pending;
  logic read_parity;
  logic read_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_used    <= 1'b0;
      rd_valid     <= 1'b0;
      rd_used      <= 1'b0;
    end else begin
      read_pending <= rel_valid;
      read_used    <= rel_valid && used[rel_vid];
      rd_valid     <= read_pending;
      rd_used      <= read_used;
    end
  end

  always_ff @(posedge clk) begin
    read_parity <= rel_vid[0];
    rd_data     <= read_used ? read_data[read_parity][31:0] : 32'h0000_0000;
  end

endmodule
