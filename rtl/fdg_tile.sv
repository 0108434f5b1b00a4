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
  logic t1_valid;
  logic t2_valid;
  logic t3_valid;
  logic t4_valid;
  logic t5_valid;
  logic t6_valid;
  logic t7_valid;
  logic t8_valid;
  logic t9_valid;
  logic t10_valid;
  logic t11_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      t1_valid  <= 1'b0;
      t2_valid  <= 1'b0;
      t3_valid  <= 1'b0;
      t4_valid  <= 1'b0;
      t5_valid  <= 1'b0;
      t6_valid  <= 1'b0;
      t7_valid  <= 1'b0;
      t8_valid  <= 1'b0;
      t9_valid  <= 1'b0;
      t10_valid <= 1'b0;
      t11_valid <= 1'b0;
    end else begin
      t1_valid  <= tag_valid;
      t2_valid  <= t1_valid;
      t3_valid  <= t2_valid;
      t4_valid  <= t3_valid;
      t5_valid  <= t4_valid;
      t6_valid  <= t5_valid;
      t7_valid  <= t6_valid;
      t8_valid  <= t7_valid;
      t9_valid  <= t8_valid;
      t10_valid <= t9_valid;
      t11_valid <= t10_valid;
    end
  end

  // --------------------------------------------------------------------------
  // T1: shared port registers
  // --------------------------------------------------------------------------
  logic               t1_clock;
  logic [COORD_W-1:0] t1_focus_x;
  logic [COORD_W-1:0] t1_focus_z;
  logic [ROOT_W-1:0]  t1_txd_dist;
  logic [1:0]         t1_slot;
  logic [2:0]         t1_group;

  fdg_clock_gate u_t1_gate (
    .clk     (clk_core),
    .enable  (tag_valid),
    .scan_en (scan_en),
    .gclk    (t1_clock)
  );

  always_ff @(posedge t1_clock) begin
    t1_focus_x  <= focus_x;
    t1_focus_z  <= focus_z;
    t1_txd_dist <= txd_dist;
    t1_slot     <= tag_slot;
    t1_group    <= tag_group;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  fdg_lane u_lane0 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (tag_valid),
    .valid     (t1_valid),
    .elem_x    (elem_x[COORD_W*0 +: COORD_W]),
    .elem_z    (elem_z[COORD_W*0 +: COORD_W]),
    .elem_lens (elem_lens[LENS_W*0 +: LENS_W]),
    .focus_x   (t1_focus_x),
    .focus_z   (t1_focus_z),
    .txd_dist  (t1_txd_dist),
    .delay     (delay_data[DELAY_W*0 +: DELAY_W])
  );

  fdg_lane u_lane1 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (tag_valid),
    .valid     (t1_valid),
    .elem_x    (elem_x[COORD_W*1 +: COORD_W]),
    .elem_z    (elem_z[COORD_W*1 +: COORD_W]),
    .elem_lens (elem_lens[LENS_W*1 +: LENS_W]),
    .focus_x   (t1_focus_x),
    .focus_z   (t1_focus_z),
    .txd_dist  (t1_txd_dist),
    .delay     (delay_data[DELAY_W*1 +: DELAY_W])
  );

  // --------------------------------------------------------------------------
  // Tag pipeline
  // --------------------------------------------------------------------------
  logic       t2_clock;
  logic [1:0] t2_slot;
  logic [2:0] t2_group;

  fdg_clock_gate u_t2_gate (
    .clk     (clk_core),
    .enable  (t1_valid),
    .scan_en (scan_en),
    .gclk    (t2_clock)
  );

  always_ff @(posedge t2_clock) begin
    t2_slot  <= t1_slot;
    t2_group <= t1_group;
  end

  logic       t3_clock;
  logic [1:0] t3_slot;
  logic [2:0] t3_group;

  fdg_clock_gate u_t3_gate (
    .clk     (clk_core),
    .enable  (t2_valid),
    .scan_en (scan_en),
    .gclk    (t3_clock)
  );

  always_ff @(posedge t3_clock) begin
    t3_slot  <= t2_slot;
    t3_group <= t2_group;
  end

  logic       t4_clock;
  logic [1:0] t4_slot;
  logic [2:0] t4_group;

  fdg_clock_gate u_t4_gate (
    .clk     (clk_core),
    .enable  (t3_valid),
    .scan_en (scan_en),
    .gclk    (t4_clock)
  );

  always_ff @(posedge t4_clock) begin
    t4_slot  <= t3_slot;
    t4_group <= t3_group;
  end

  logic       t5_clock;
  logic [1:0] t5_slot;
  logic [2:0] t5_group;

  fdg_clock_gate u_t5_gate (
    .clk     (clk_core),
    .enable  (t4_valid),
    .scan_en (scan_en),
    .gclk    (t5_clock)
  );

  always_ff @(posedge t5_clock) begin
    t5_slot  <= t4_slot;
    t5_group <= t4_group;
  end

  logic       t6_clock;
  logic [1:0] t6_slot;
  logic [2:0] t6_group;

  fdg_clock_gate u_t6_gate (
    .clk     (clk_core),
    .enable  (t5_valid),
    .scan_en (scan_en),
    .gclk    (t6_clock)
  );

  always_ff @(posedge t6_clock) begin
    t6_slot  <= t5_slot;
    t6_group <= t5_group;
  end

  logic       t7_clock;
  logic [1:0] t7_slot;
  logic [2:0] t7_group;

  fdg_clock_gate u_t7_gate (
    .clk     (clk_core),
    .enable  (t6_valid),
    .scan_en (scan_en),
    .gclk    (t7_clock)
  );

  always_ff @(posedge t7_clock) begin
    t7_slot  <= t6_slot;
    t7_group <= t6_group;
  end

  logic       t8_clock;
  logic [1:0] t8_slot;
  logic [2:0] t8_group;

  fdg_clock_gate u_t8_gate (
    .clk     (clk_core),
    .enable  (t7_valid),
    .scan_en (scan_en),
    .gclk    (t8_clock)
  );

  always_ff @(posedge t8_clock) begin
    t8_slot  <= t7_slot;
    t8_group <= t7_group;
  end

  logic       t9_clock;
  logic [1:0] t9_slot;
  logic [2:0] t9_group;

  fdg_clock_gate u_t9_gate (
    .clk     (clk_core),
    .enable  (t8_valid),
    .scan_en (scan_en),
    .gclk    (t9_clock)
  );

  always_ff @(posedge t9_clock) begin
    t9_slot  <= t8_slot;
    t9_group <= t8_group;
  end

  logic       t10_clock;
  logic [1:0] t10_slot;
  logic [2:0] t10_group;

  fdg_clock_gate u_t10_gate (
    .clk     (clk_core),
    .enable  (t9_valid),
    .scan_en (scan_en),
    .gclk    (t10_clock)
  );

  always_ff @(posedge t10_clock) begin
    t10_slot  <= t9_slot;
    t10_group <= t9_group;
  end

  logic       t11_clock;
  logic [1:0] t11_slot;
  logic [2:0] t11_group;

  fdg_clock_gate u_t11_gate (
    .clk     (clk_core),
    .enable  (t10_valid),
    .scan_en (scan_en),
    .gclk    (t11_clock)
  );

  always_ff @(posedge t11_clock) begin
    t11_slot  <= t10_slot;
    t11_group <= t10_group;
  end

  assign tag_out_valid = t11_valid;
  assign tag_out_slot  = t11_slot;
  assign tag_out_group = t11_group;

endmodule
