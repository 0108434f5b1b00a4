// ============================================================================
// fdg_tile.sv : distance tile of two lanes
// ============================================================================

module fdg_tile
  import fdg_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TILE_CHAINS-1:0]     scan_in,
  output logic [TILE_CHAINS-1:0]     scan_out,
  input  logic [LANES*COORD_W-1:0]   elem_x,
  input  logic [LANES*COORD_W-1:0]   elem_z,
  input  logic [LANES*LENS_W-1:0]    elem_lens,
  input  logic [COORD_W-1:0]         focus_x,
  input  logic [COORD_W-1:0]         focus_z,
  input  logic [ROOT_W-1:0]          txd_dist,
  input  logic                       tag_valid,
  input  logic [1:0]                 tag_slot,
  input  logic [2:0]                 tag_group,
  output logic [LANES*DELAY_W-1:0]   delay_data,
  output logic                       tag_out_valid,
  output logic [1:0]                 tag_out_slot,
  output logic [2:0]                 tag_out_group
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Valid chain
  // --------------------------------------------------------------------------
  // Each distance pipeline keeps its own copy of stages 2 to 10, so that it
  // also serves the transmit distance unit. Synthesis merges the copies.
  logic [TILE_LATENCY:1] stage_valid;
  logic [TILE_LATENCY:1] stage_clock;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[TILE_LATENCY-1:1], tag_valid};
    end
  end

  fdg_clock_gate u_t1_gate (
    .clk     (clk_core),
    .enable  (tag_valid),
    .scan_en (scan_en),
    .gclk    (stage_clock[1])
  );

  for (genvar stage = 2; stage <= TILE_LATENCY; stage++) begin : g_gate
    fdg_clock_gate u_gate (
      .clk     (clk_core),
      .enable  (stage_valid[stage-1]),
      .scan_en (scan_en),
      .gclk    (stage_clock[stage])
    );
  end

  // --------------------------------------------------------------------------
  // T1: shared port registers
  // --------------------------------------------------------------------------
  logic [ROOT_W-1:0]          t1_txd_dist;
  logic [TILE_LATENCY:1][4:0] stage_tag;

  always_ff @(posedge stage_clock[1]) begin
    t1_txd_dist  <= txd_dist;
    stage_tag[1] <= {tag_slot, tag_group};
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fdg_lane u_lane (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (tag_valid),
      .valid     (stage_valid[1]),
      .elem_x    (elem_x[COORD_W*lane +: COORD_W]),
      .elem_z    (elem_z[COORD_W*lane +: COORD_W]),
      .elem_lens (elem_lens[LENS_W*lane +: LENS_W]),
      .focus_x   (focus_x),
      .focus_z   (focus_z),
      .txd_dist  (t1_txd_dist),
      .delay     (delay_data[DELAY_W*lane +: DELAY_W])
    );
  end

  // --------------------------------------------------------------------------
  // Tag pipeline
  // --------------------------------------------------------------------------
  for (genvar stage = 2; stage <= TILE_LATENCY; stage++) begin : g_tag
    always_ff @(posedge stage_clock[stage]) begin
      stage_tag[stage] <= stage_tag[stage-1];
    end
  end

  assign tag_out_valid = stage_valid[TILE_LATENCY];
  assign {tag_out_slot, tag_out_group} = stage_tag[TILE_LATENCY];

endmodule
