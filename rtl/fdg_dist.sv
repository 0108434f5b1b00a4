// ============================================================================
// fdg_dist.sv : pipelined distance between two points
// ============================================================================

// The inputs are the caller's T1 registers. Stages T2 to T10 are held here.
// valid_out and side_out come from T10 registers, while root is formed from
// the T10 registers by the last root rows without a register, so the caller
// must register it as its T11 stage.

module fdg_dist
  import fdg_pkg::*;
#(
  parameter int SIDE_W = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               valid_in,
  input  logic [COORD_W-1:0] ax,
  input  logic [COORD_W-1:0] az,
  input  logic [COORD_W-1:0] bx,
  input  logic [COORD_W-1:0] bz,
  input  logic [SIDE_W-1:0]  side_in,
  output logic               valid_out,
  output logic [SIDE_W-1:0]  side_out,
  output logic [ROOT_W-1:0]  root
);

  // --------------------------------------------------------------------------
  // Root rows per stage
  // --------------------------------------------------------------------------
  // Stage 3 must finish at least two rows, because a root register keeps the
  // quotient without its newest bit.
  localparam int ROWS_T3  = 2;
  localparam int ROWS_T4  = 3;
  localparam int ROWS_T5  = 2;
  localparam int ROWS_T6  = 2;
  localparam int ROWS_T7  = 2;
  localparam int ROWS_T8  = 2;
  localparam int ROWS_T9  = 2;
  localparam int ROWS_T10 = 2;

  // Rows finished at each register
  localparam int DONE_T3  = ROWS_T3;
  localparam int DONE_T4  = DONE_T3 + ROWS_T4;
  localparam int DONE_T5  = DONE_T4 + ROWS_T5;
  localparam int DONE_T6  = DONE_T5 + ROWS_T6;
  localparam int DONE_T7  = DONE_T6 + ROWS_T7;
  localparam int DONE_T8  = DONE_T7 + ROWS_T8;
  localparam int DONE_T9  = DONE_T8 + ROWS_T9;
  localparam int DONE_T10 = DONE_T9 + ROWS_T10;

  // The last stage takes the rows left over
  localparam int ROWS_T11 = ROOT_W - DONE_T10;

  // --------------------------------------------------------------------------
  // Valid chain
  // --------------------------------------------------------------------------
  logic t2_valid;
  logic t3_valid;
  logic t4_valid;
  logic t5_valid;
  logic t6_valid;
  logic t7_valid;
  logic t8_valid;
  logic t9_valid;
  logic t10_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid  <= 1'b0;
      t3_valid  <= 1'b0;
      t4_valid  <= 1'b0;
      t5_valid  <= 1'b0;
      t6_valid  <= 1'b0;
      t7_valid  <= 1'b0;
      t8_valid  <= 1'b0;
      t9_valid  <= 1'b0;
      t10_valid <= 1'b0;
    end else begin
      t2_valid  <= valid_in;
      t3_valid  <= t2_valid;
      t4_valid  <= t3_valid;
      t5_valid  <= t4_valid;
      t6_valid  <= t5_valid;
      t7_valid  <= t6_valid;
      t8_valid  <= t7_valid;
      t9_valid  <= t8_valid;
      t10_valid <= t9_valid;
    end
  end

  // --------------------------------------------------------------------------
  // T2: differences and carry-save squares
  // --------------------------------------------------------------------------
  logic [DIFF_W-1:0]     x_difference;
  logic [DIFF_W-1:0]     z_difference;
  logic [RADICAND_W-1:0] x_square_sum;
  logic [RADICAND_W-1:0] x_square_carry;
  logic [RADICAND_W-1:0] z_square_sum;
  logic [RADICAND_W-1:0] z_square_carry;

  fdg_prefix_add #(
    .WIDTH (DIFF_W)
  ) u_x_subtract (
    .a        ({ax[COORD_W-1], ax}),
    .b        (~{bx[COORD_W-1], bx}),
    .carry_in (1'b1),
    .sum      (x_difference)
  );

  fdg_prefix_add #(
    .WIDTH (DIFF_W)
  ) u_z_subtract (
    .a        ({az[COORD_W-1], az}),
    .b        (~{bz[COORD_W-1], bz}),
    .carry_in (1'b1),
    .sum      (z_difference)
  );

  fdg_square u_x_square (
    .difference (x_difference),
    .sum        (x_square_sum),
    .carry      (x_square_carry)
  );

  fdg_square u_z_square (
    .difference (z_difference),
    .sum        (z_square_sum),
    .carry      (z_square_carry)
  );

  logic                  t2_clock;
  logic [RADICAND_W-1:0] t2_x_sum;
  logic [RADICAND_W-1:0] t2_x_carry;
  logic [RADICAND_W-1:0] t2_z_sum;
  logic [RADICAND_W-1:0] t2_z_carry;
  logic [SIDE_W-1:0]     t2_side;

  fdg_clock_gate u_t2_gate (
    .clk     (clk),
    .enable  (valid_in),
    .scan_en (scan_en),
    .gclk    (t2_clock)
  );

  always_ff @(posedge t2_clock) begin
    t2_x_sum   <= x_square_sum;
    t2_x_carry <= x_square_carry;
    t2_z_sum   <= z_square_sum;
    t2_z_carry <= z_square_carry;
    t2_side    <= side_in;
  end

  // --------------------------------------------------------------------------
  // T3: exact radicand and first root rows
  // --------------------------------------------------------------------------
  logic [RADICAND_W-1:0] partial_sum;
  logic [RADICAND_W-1:0] partial_carry;
  logic [RADICAND_W-1:0] radicand_sum;
  logic [RADICAND_W-1:0] radicand_carry;
  logic [RADICAND_W-1:0] radicand;

  fdg_csa #(
    .WIDTH (RADICAND_W)
  ) u_radicand_csa0 (
    .a     (t2_x_sum),
    .b     (t2_x_carry),
    .c     (t2_z_sum),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  fdg_csa #(
    .WIDTH (RADICAND_W)
  ) u_radicand_csa1 (
    .a     (partial_sum),
    .b     (partial_carry),
    .c     (t2_z_carry),
    .sum   (radicand_sum),
    .carry (radicand_carry)
  );

  fdg_prefix_add #(
    .WIDTH (RADICAND_W)
  ) u_radicand_add (
    .a        (radicand_sum),
    .b        (radicand_carry),
    .carry_in (1'b0),
    .sum      (radicand)
  );

  // Each root register holds the remainder, the quotient without its newest
  // bit (the inverted remainder sign) and the radicand bits not yet used.
  logic [ROOT_W+1:0] stage3_remainder;
  logic [ROOT_W-1:0] stage3_quotient;

  fdg_root_stage #(
    .FIRST (1),
    .ROWS  (ROWS_T3)
  ) u_rows_t3 (
    .remainder_in  ('0),
    .quotient_in   ('0),
    .radicand      (radicand[RADICAND_W-1 -: 2*ROWS_T3]),
    .remainder_out (stage3_remainder),
    .quotient_out  (stage3_quotient)
  );

  logic                            t3_clock;
  logic [DONE_T3+1:0]              t3_remainder;
  logic [DONE_T3-1:1]              t3_quotient;
  logic [RADICAND_W-2*DONE_T3-1:0] t3_radicand;
  logic [SIDE_W-1:0]               t3_side;

  fdg_clock_gate u_t3_gate (
    .clk     (clk),
    .enable  (t2_valid),
    .scan_en (scan_en),
    .gclk    (t3_clock)
  );

  always_ff @(posedge t3_clock) begin
    t3_remainder <= stage3_remainder[DONE_T3+1:0];
    t3_quotient  <= stage3_quotient[DONE_T3-1:1];
    t3_radicand  <= radicand[RADICAND_W-2*DONE_T3-1:0];
    t3_side      <= t2_side;
  end

  // --------------------------------------------------------------------------
  // T4: root rows
  // --------------------------------------------------------------------------
  logic [ROOT_W+1:0] stage4_remainder;
  logic [ROOT_W-1:0] stage4_quotient;

  fdg_root_stage #(
    .FIRST (DONE_T3 + 1),
    .ROWS  (ROWS_T4)
  ) u_rows_t4 (
    .remainder_in  ({{(ROOT_W-DONE_T3){t3_remainder[DONE_T3+1]}}, t3_remainder}),
    .quotient_in   ({{(ROOT_W-DONE_T3){1'b0}}, t3_quotient, ~t3_remainder[DONE_T3+1]}),
    .radicand      (t3_radicand[RADICAND_W-2*DONE_T3-1 -: 2*ROWS_T4]),
    .remainder_out (stage4_remainder),
    .quotient_out  (stage4_quotient)
  );

  logic                              t4_clock;
  logic [DONE_T4+1:0]              t4_remainder;
  logic [DONE_T4-1:1]              t4_quotient;
  logic [RADICAND_W-2*DONE_T4-1:0] t4_radicand;
  logic [SIDE_W-1:0]                 t4_side;

  fdg_clock_gate u_t4_gate (
    .clk     (clk),
    .enable  (t3_valid),
    .scan_en (scan_en),
    .gclk    (t4_clock)
  );

  always_ff @(posedge t4_clock) begin
    t4_remainder <= stage4_remainder[DONE_T4+1:0];
    t4_quotient  <= stage4_quotient[DONE_T4-1:1];
    t4_radicand  <= t3_radicand[RADICAND_W-2*DONE_T4-1:0];
    t4_side      <= t3_side;
  end

  // --------------------------------------------------------------------------
  // T5: root rows
  // --------------------------------------------------------------------------
  logic [ROOT_W+1:0] stage5_remainder;
  logic [ROOT_W-1:0] stage5_quotient;

  fdg_root_stage #(
    .FIRST (DONE_T4 + 1),
    .ROWS  (ROWS_T5)
  ) u_rows_t5 (
    .remainder_in  ({{(ROOT_W-DONE_T4){t4_remainder[DONE_T4+1]}}, t4_remainder}),
    .quotient_in   ({{(ROOT_W-DONE_T4){1'b0}}, t4_quotient, ~t4_remainder[DONE_T4+1]}),
    .radicand      (t4_radicand[RADICAND_W-2*DONE_T4-1 -: 2*ROWS_T5]),
    .remainder_out (stage5_remainder),
    .quotient_out  (stage5_quotient)
  );

  logic                              t5_clock;
  logic [DONE_T5+1:0]              t5_remainder;
  logic [DONE_T5-1:1]              t5_quotient;
  logic [RADICAND_W-2*DONE_T5-1:0] t5_radicand;
  logic [SIDE_W-1:0]                 t5_side;

  fdg_clock_gate u_t5_gate (
    .clk     (clk),
    .enable  (t4_valid),
    .scan_en (scan_en),
    .gclk    (t5_clock)
  );

  always_ff @(posedge t5_clock) begin
    t5_remainder <= stage5_remainder[DONE_T5+1:0];
    t5_quotient  <= stage5_quotient[DONE_T5-1:1];
    t5_radicand  <= t4_radicand[RADICAND_W-2*DONE_T5-1:0];
    t5_side      <= t4_side;
  end

  // --------------------------------------------------------------------------
  // T6: root rows
  // --------------------------------------------------------------------------
  logic [ROOT_W+1:0] stage6_remainder;
  logic [ROOT_W-1:0] stage6_quotient;

  fdg_root_stage #(
    .FIRST (DONE_T5 + 1),
    .ROWS  (ROWS_T6)
  ) u_rows_t6 (
    .remainder_in  ({{(ROOT_W-DONE_T5){t5_remainder[DONE_T5+1]}}, t5_remainder}),
    .quotient_in   ({{(ROOT_W-DONE_T5){1'b0}}, t5_quotient, ~t5_remainder[DONE_T5+1]}),
    .radicand      (t5_radicand[RADICAND_W-2*DONE_T5-1 -: 2*ROWS_T6]),
    .remainder_out (stage6_remainder),
    .quotient_out  (stage6_quotient)
  );

  logic                              t6_clock;
  logic [DONE_T6+1:0]              t6_remainder;
  logic [DONE_T6-1:1]              t6_quotient;
  logic [RADICAND_W-2*DONE_T6-1:0] t6_radicand;
  logic [SIDE_W-1:0]                 t6_side;

  fdg_clock_gate u_t6_gate (
    .clk     (clk),
    .enable  (t5_valid),
    .scan_en (scan_en),
    .gclk    (t6_clock)
  );

  always_ff @(posedge t6_clock) begin
    t6_remainder <= stage6_remainder[DONE_T6+1:0];
    t6_quotient  <= stage6_quotient[DONE_T6-1:1];
    t6_radicand  <= t5_radicand[RADICAND_W-2*DONE_T6-1:0];
    t6_side      <= t5_side;
  end

  // --------------------------------------------------------------------------
  // T7: root rows
  // --------------------------------------------------------------------------
  logic [ROOT_W+1:0] stage7_remainder;
  logic [ROOT_W-1:0] stage7_quotient;

  fdg_root_stage #(
    .FIRST (DONE_T6 + 1),
    .ROWS  (ROWS_T7)
  ) u_rows_t7 (
    .remainder_in  ({{(ROOT_W-DONE_T6){t6_remainder[DONE_T6+1]}}, t6_remainder}),
    .quotient_in   ({{(ROOT_W-DONE_T6){1'b0}}, t6_quotient, ~t6_remainder[DONE_T6+1]}),
    .radicand      (t6_radicand[RADICAND_W-2*DONE_T6-1 -: 2*ROWS_T7]),
    .remainder_out (stage7_remainder),
    .quotient_out  (stage7_quotient)
  );

  logic                              t7_clock;
  logic [DONE_T7+1:0]              t7_remainder;
  logic [DONE_T7-1:1]              t7_quotient;
  logic [RADICAND_W-2*DONE_T7-1:0] t7_radicand;
  logic [SIDE_W-1:0]                 t7_side;

  fdg_clock_gate u_t7_gate (
    .clk     (clk),
    .enable  (t6_valid),
    .scan_en (scan_en),
    .gclk    (t7_clock)
  );

  always_ff @(posedge t7_clock) begin
    t7_remainder <= stage7_remainder[DONE_T7+1:0];
    t7_quotient  <= stage7_quotient[DONE_T7-1:1];
    t7_radicand  <= t6_radicand[RADICAND_W-2*DONE_T7-1:0];
    t7_side      <= t6_side;
  end

  // --------------------------------------------------------------------------
  // T8: root rows
  // --------------------------------------------------------------------------
  logic [ROOT_W+1:0] stage8_remainder;
  logic [ROOT_W-1:0] stage8_quotient;

  fdg_root_stage #(
    .FIRST (DONE_T7 + 1),
    .ROWS  (ROWS_T8)
  ) u_rows_t8 (
    .remainder_in  ({{(ROOT_W-DONE_T7){t7_remainder[DONE_T7+1]}}, t7_remainder}),
    .quotient_in   ({{(ROOT_W-DONE_T7){1'b0}}, t7_quotient, ~t7_remainder[DONE_T7+1]}),
    .radicand      (t7_radicand[RADICAND_W-2*DONE_T7-1 -: 2*ROWS_T8]),
    .remainder_out (stage8_remainder),
    .quotient_out  (stage8_quotient)
  );

  logic                              t8_clock;
  logic [DONE_T8+1:0]              t8_remainder;
  logic [DONE_T8-1:1]              t8_quotient;
  logic [RADICAND_W-2*DONE_T8-1:0] t8_radicand;
  logic [SIDE_W-1:0]                 t8_side;

  fdg_clock_gate u_t8_gate (
    .clk     (clk),
    .enable  (t7_valid),
    .scan_en (scan_en),
    .gclk    (t8_clock)
  );

  always_ff @(posedge t8_clock) begin
    t8_remainder <= stage8_remainder[DONE_T8+1:0];
    t8_quotient  <= stage8_quotient[DONE_T8-1:1];
    t8_radicand  <= t7_radicand[RADICAND_W-2*DONE_T8-1:0];
    t8_side      <= t7_side;
  end

  // --------------------------------------------------------------------------
  // T9: root rows
  // --------------------------------------------------------------------------
  logic [ROOT_W+1:0] stage9_remainder;
  logic [ROOT_W-1:0] stage9_quotient;

  fdg_root_stage #(
    .FIRST (DONE_T8 + 1),
    .ROWS  (ROWS_T9)
  ) u_rows_t9 (
    .remainder_in  ({{(ROOT_W-DONE_T8){t8_remainder[DONE_T8+1]}}, t8_remainder}),
    .quotient_in   ({{(ROOT_W-DONE_T8){1'b0}}, t8_quotient, ~t8_remainder[DONE_T8+1]}),
    .radicand      (t8_radicand[RADICAND_W-2*DONE_T8-1 -: 2*ROWS_T9]),
    .remainder_out (stage9_remainder),
    .quotient_out  (stage9_quotient)
  );

  logic                              t9_clock;
  logic [DONE_T9+1:0]              t9_remainder;
  logic [DONE_T9-1:1]              t9_quotient;
  logic [RADICAND_W-2*DONE_T9-1:0] t9_radicand;
  logic [SIDE_W-1:0]                 t9_side;

  fdg_clock_gate u_t9_gate (
    .clk     (clk),
    .enable  (t8_valid),
    .scan_en (scan_en),
    .gclk    (t9_clock)
  );

  always_ff @(posedge t9_clock) begin
    t9_remainder <= stage9_remainder[DONE_T9+1:0];
    t9_quotient  <= stage9_quotient[DONE_T9-1:1];
    t9_radicand  <= t8_radicand[RADICAND_W-2*DONE_T9-1:0];
    t9_side      <= t8_side;
  end

  // --------------------------------------------------------------------------
  // T10: root rows
  // --------------------------------------------------------------------------
  logic [ROOT_W+1:0] stage10_remainder;
  logic [ROOT_W-1:0] stage10_quotient;

  fdg_root_stage #(
    .FIRST (DONE_T9 + 1),
    .ROWS  (ROWS_T10)
  ) u_rows_t10 (
    .remainder_in  ({{(ROOT_W-DONE_T9){t9_remainder[DONE_T9+1]}}, t9_remainder}),
    .quotient_in   ({{(ROOT_W-DONE_T9){1'b0}}, t9_quotient, ~t9_remainder[DONE_T9+1]}),
    .radicand      (t9_radicand[RADICAND_W-2*DONE_T9-1 -: 2*ROWS_T10]),
    .remainder_out (stage10_remainder),
    .quotient_out  (stage10_quotient)
  );

  logic                              t10_clock;
  logic [DONE_T10+1:0]              t10_remainder;
  logic [DONE_T10-1:1]              t10_quotient;
  logic [RADICAND_W-2*DONE_T10-1:0] t10_radicand;
  logic [SIDE_W-1:0]                 t10_side;

  fdg_clock_gate u_t10_gate (
    .clk     (clk),
    .enable  (t9_valid),
    .scan_en (scan_en),
    .gclk    (t10_clock)
  );

  always_ff @(posedge t10_clock) begin
    t10_remainder <= stage10_remainder[DONE_T10+1:0];
    t10_quotient  <= stage10_quotient[DONE_T10-1:1];
    t10_radicand  <= t9_radicand[RADICAND_W-2*DONE_T10-1:0];
    t10_side      <= t9_side;
  end

  // --------------------------------------------------------------------------
  // Last rows, registered by the caller
  // --------------------------------------------------------------------------
  logic [ROOT_W+1:0] last_remainder;

  // The last stage also holds the caller's final add, so its rows form both
  // results and let the incoming sign select between them.
  fdg_root_stage #(
    .FIRST  (DONE_T10 + 1),
    .ROWS   (ROWS_T11),
    .SELECT (1'b1)
  ) u_rows_t11 (
    .remainder_in  ({{(ROOT_W-DONE_T10){t10_remainder[DONE_T10+1]}}, t10_remainder}),
    .quotient_in   ({{(ROOT_W-DONE_T10){1'b0}}, t10_quotient, ~t10_remainder[DONE_T10+1]}),
    .radicand      (t10_radicand),
    .remainder_out (last_remainder),
    .quotient_out  (root)
  );

  assign valid_out = t10_valid;
  assign side_out  = t10_side;

endmodule
