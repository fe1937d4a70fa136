// ============================================================================
// sge_emit_rows.sv: one high group of the emitter's landed bitmap
// ============================================================================

module sge_emit_rows (
  input  logic         clk,

  // Landing stage, port p = 2 * lane + parity on bit p or bits [8p+7:8p]
  input  logic [15:0]  landing_high,
  input  logic [127:0] landing_low,

  // Mark stage, slice s on bits [8s+7:8s] (lane) and [16s+15:16s] (low)
  input  logic [63:0]  mark_lane,
  input  logic [127:0] mark_low,

  // Admission
  input  logic         admit_high,
  input  logic [15:0]  admit_low,
  input  logic [7:0]   admit_mask,

  // Head lookups, pick k on bit k or bits [8k+7:8k]
  input  logic [1:0]   even_high,
  input  logic [15:0]  even_low,
  input  logic [1:0]   odd_high,
  input  logic [15:0]  odd_low,
  output logic [15:0]  even_lanes,
  output logic [15:0]  odd_lanes
);

  localparam int LANES  = 8;
  localparam int SLICES = 8;
  localparam int ROWS   = 16;

  // A row is written at admission, with masked lanes counted as landed, so
  // it needs no reset.
  logic [LANES-1:0] landed     [ROWS];
  logic [LANES-1:0] landed_set [ROWS];

  // ==========================================================================
  // Rows
  // ==========================================================================

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic admit_hit;

    assign admit_hit = admit_high & admit_low[row];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic set;
      logic clear;

      assign set = landing_high[2*lane + row % 2] & landing_low[8*(2*lane + row % 2) + row / 2];

      always_comb begin
        clear = 1'b0;
        for (int slice = 0; slice < SLICES; slice++) begin
          clear = clear | (mark_lane[LANES*slice + lane] & mark_low[ROWS*slice + row]);
        end
      end

      assign landed_set[row][lane] = landed[row][lane] | set;

      always_ff @(posedge clk) begin
        if (admit_hit) begin
          landed[row][lane] <= !admit_mask[lane];
        end else begin
          landed[row][lane] <= landed_set[row][lane] & !clear;
        end
      end
    end
  end

  // ==========================================================================
  // Head lookups
  // ==========================================================================

  always_comb begin
    even_lanes = '0;
    odd_lanes  = '0;
    for (int pick = 0; pick < 2; pick++) begin
      for (int pair = 0; pair < ROWS / 2; pair++) begin
        even_lanes[LANES*pick +: LANES] = even_lanes[LANES*pick +: LANES] |
                                          ({LANES{even_high[pick] & even_low[8*pick + pair]}} & landed_set[2*pair]);
        odd_lanes[LANES*pick +: LANES]  = odd_lanes[LANES*pick +: LANES] |
                                          ({LANES{odd_high[pick] & odd_low[8*pick + pair]}} & landed_set[2*pair + 1]);
      end
    end
  end

endmodule
