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
  // Stage map
  // --------------------------------------------------------------------------
  // Root rows of each stage, which must add up to ROOT_W. T3 must finish at
  // least one row, because a stage register keeps the quotient without its
  // newest bit. The first SELECTED rows of a stage form both results and let
  // the incoming sign choose, which is faster and larger than a steered row.
  // SPARSE stages have time to spare and take the smaller adder network.
  localparam int ROWS     [3:11] = '{2, 4, 2, 2, 2, 2, 2, 2, 1};
  localparam int SELECTED [3:11] = '{0, 1, 0, 0, 1, 1, 1, 1, 1};
  localparam bit SPARSE   [3:11] = '{1, 0, 1, 1, 0, 0, 0, 0, 0};

  function automatic int done_by(int stage);
    int done;
    done = 0;
    for (int earlier = 3; earlier <= stage; earlier++) begin
      done = done + ROWS[earlier];
    end
    return done;
  endfunction

  // Root state between stages. The quotient is kept without its newest bit,
  // which is the inverted sign of the remainder, and only the radicand bits
  // below the rows done so far are still read. Synthesis removes the rest.
  typedef struct packed {
    logic [ROOT_W+1:0]     remainder;
    logic [ROOT_W-1:1]     quotient;
    logic [RADICAND_W-1:0] radicand;
    logic [SIDE_W-1:0]     side;
  } root_state_t;

  // --------------------------------------------------------------------------
  // Valid chain
  // --------------------------------------------------------------------------
  logic [10:2] stage_valid;
  logic [10:2] stage_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[9:2], valid_in};
    end
  end

  fdg_clock_gate u_t2_gate (
    .clk     (clk),
    .enable  (valid_in),
    .scan_en (scan_en),
    .gclk    (stage_clock[2])
  );

  for (genvar stage = 3; stage <= 10; stage++) begin : g_gate
    fdg_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_valid[stage-1]),
      .scan_en (scan_en),
      .gclk    (stage_clock[stage])
    );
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

  logic [RADICAND_W-1:0] t2_x_sum;
  logic [RADICAND_W-1:0] t2_x_carry;
  logic [RADICAND_W-1:0] t2_z_sum;
  logic [RADICAND_W-1:0] t2_z_carry;
  logic [SIDE_W-1:0]     t2_side;

  always_ff @(posedge stage_clock[2]) begin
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
    .WIDTH  (RADICAND_W),
    .SPARSE (SPARSE[3])
  ) u_radicand_add (
    .a        (radicand_sum),
    .b        (radicand_carry),
    .carry_in (1'b0),
    .sum      (radicand)
  );

  root_state_t       stage_next [3:11];
  root_state_t       stage_state [3:10];
  logic [ROOT_W-1:0] first_quotient;

  fdg_root_stage #(
    .FIRST    (1),
    .ROWS     (ROWS[3]),
    .SELECTED (SELECTED[3]),
    .SPARSE   (SPARSE[3])
  ) u_rows_t3 (
    .remainder_in  ('0),
    .quotient_in   ('0),
    .radicand      (radicand[RADICAND_W-1 -: 2*ROWS[3]]),
    .remainder_out (stage_next[3].remainder),
    .quotient_out  (first_quotient)
  );

  assign stage_next[3].quotient = first_quotient[ROOT_W-1:1];
  assign stage_next[3].radicand = radicand;
  assign stage_next[3].side     = t2_side;

  // --------------------------------------------------------------------------
  // T4 to T11: root rows
  // --------------------------------------------------------------------------
  // The rows of T11 have no register here, the caller registers the root.
  for (genvar stage = 4; stage <= 11; stage++) begin : g_stage
    localparam int DONE = done_by(stage - 1);

    root_state_t       state;
    logic [ROOT_W-1:0] quotient;

    assign state = stage_state[stage-1];

    fdg_root_stage #(
      .FIRST    (DONE + 1),
      .ROWS     (ROWS[stage]),
      .SELECTED (SELECTED[stage]),
      .SPARSE   (SPARSE[stage])
    ) u_rows (
      .remainder_in  (state.remainder),
      .quotient_in   ({state.quotient, ~state.remainder[DONE+1]}),
      .radicand      (state.radicand[RADICAND_W-1-2*DONE -: 2*ROWS[stage]]),
      .remainder_out (stage_next[stage].remainder),
      .quotient_out  (quotient)
    );

    assign stage_next[stage].quotient = quotient[ROOT_W-1:1];
    assign stage_next[stage].radicand = state.radicand;
    assign stage_next[stage].side     = state.side;
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  // Each register carries its stage in its name (t3_ to t10_), which the
  // stage timing checks read after synthesis.
  root_state_t t3_state;
  root_state_t t4_state;
  root_state_t t5_state;
  root_state_t t6_state;
  root_state_t t7_state;
  root_state_t t8_state;
  root_state_t t9_state;
  root_state_t t10_state;

  always_ff @(posedge stage_clock[3])  t3_state  <= stage_next[3];
  always_ff @(posedge stage_clock[4])  t4_state  <= stage_next[4];
  always_ff @(posedge stage_clock[5])  t5_state  <= stage_next[5];
  always_ff @(posedge stage_clock[6])  t6_state  <= stage_next[6];
  always_ff @(posedge stage_clock[7])  t7_state  <= stage_next[7];
  always_ff @(posedge stage_clock[8])  t8_state  <= stage_next[8];
  always_ff @(posedge stage_clock[9])  t9_state  <= stage_next[9];
  always_ff @(posedge stage_clock[10]) t10_state <= stage_next[10];

  assign stage_state[3]  = t3_state;
  assign stage_state[4]  = t4_state;
  assign stage_state[5]  = t5_state;
  assign stage_state[6]  = t6_state;
  assign stage_state[7]  = t7_state;
  assign stage_state[8]  = t8_state;
  assign stage_state[9]  = t9_state;
  assign stage_state[10] = t10_state;

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign root      = {stage_next[11].quotient, ~stage_next[11].remainder[ROOT_W+1]};
  assign valid_out = stage_valid[10];
  assign side_out  = t10_state.side;

endmodule
