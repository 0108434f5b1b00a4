// ============================================================================
// fdg_square.sv : carry-save square of a coordinate difference
// ============================================================================

module fdg_square
  import fdg_pkg::*;
(
  input  logic [DIFF_W-1:0]     difference,
  output logic [RADICAND_W-1:0] sum,
  output logic [RADICAND_W-1:0] carry
);

  localparam int LOW_W  = DIFF_W - 1;
  localparam int PACKED = LOW_W / 2;
  localparam int TERMS  = PACKED + 2;

  logic                  sign;
  logic [LOW_W-1:0]      low;
  logic [RADICAND_W-1:0] terms [TERMS];

  assign sign = difference[DIFF_W-1];
  assign low  = difference[LOW_W-1:0];

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------
  // With d = low - sign * 2^18, d^2 = low^2 - sign * low * 2^19 + sign * 2^36.
  // All terms are taken modulo 2^38, so the negative part becomes the
  // complement of low plus one unit. The outputs then add up to d^2 exactly.
  always_comb begin
    for (int term = 0; term < TERMS; term++) begin
      terms[term] = '0;
    end

    // Cross products, rows i and i + PACKED never overlap and share a term
    for (int i = 0; i < LOW_W; i++) begin
      for (int j = 0; j < LOW_W; j++) begin
        if (j > i) begin
          terms[i % PACKED][i+j+1] = low[i] & low[j];
        end
      end
    end

    // Diagonal, with the constant parts of the sign correction in free bits
    for (int i = 0; i < LOW_W; i++) begin
      terms[PACKED][2*i] = low[i];
    end
    terms[PACKED][LOW_W+1] = sign;
    terms[PACKED][2*LOW_W] = sign;

    // Sign correction, last into the tree because the sign arrives last
    terms[PACKED+1][RADICAND_W-1:LOW_W+1] = {sign, {LOW_W{sign}} & ~low};
  end

  // --------------------------------------------------------------------------
  // Reduction, eleven terms to two in five levels
  // --------------------------------------------------------------------------
  logic [2:0][RADICAND_W-1:0] level1_sum;
  logic [2:0][RADICAND_W-1:0] level1_carry;
  logic [1:0][RADICAND_W-1:0] level2_sum;
  logic [1:0][RADICAND_W-1:0] level2_carry;
  logic [1:0][RADICAND_W-1:0] level3_sum;
  logic [1:0][RADICAND_W-1:0] level3_carry;
  logic [RADICAND_W-1:0]      level4_sum;
  logic [RADICAND_W-1:0]      level4_carry;

  for (genvar group = 0; group < 3; group++) begin : g_level1
    fdg_csa #(
      .WIDTH (RADICAND_W)
    ) u_csa (
      .a     (terms[3*group]),
      .b     (terms[3*group+1]),
      .c     (terms[3*group+2]),
      .sum   (level1_sum[group]),
      .carry (level1_carry[group])
    );
  end

  fdg_csa #(
    .WIDTH (RADICAND_W)
  ) u_level2_0 (
    .a     (level1_sum[0]),
    .b     (level1_carry[0]),
    .c     (level1_sum[1]),
    .sum   (level2_sum[0]),
    .carry (level2_carry[0])
  );

  fdg_csa #(
    .WIDTH (RADICAND_W)
  ) u_level2_1 (
    .a     (level1_carry[1]),
    .b     (level1_sum[2]),
    .c     (level1_carry[2]),
    .sum   (level2_sum[1]),
    .carry (level2_carry[1])
  );

  fdg_csa #(
    .WIDTH (RADICAND_W)
  ) u_level3_0 (
    .a     (level2_sum[0]),
    .b     (level2_carry[0]),
    .c     (level2_sum[1]),
    .sum   (level3_sum[0]),
    .carry (level3_carry[0])
  );

  fdg_csa #(
    .WIDTH (RADICAND_W)
  ) u_level3_1 (
    .a     (level2_carry[1]),
    .b     (terms[PACKED]),
    .c     (terms[PACKED+1]),
    .sum   (level3_sum[1]),
    .carry (level3_carry[1])
  );

  fdg_csa #(
    .WIDTH (RADICAND_W)
  ) u_level4 (
    .a     (level3_sum[0]),
    .b     (level3_carry[0]),
    .c     (level3_sum[1]),
    .sum   (level4_sum),
    .carry (level4_carry)
  );

  fdg_csa #(
    .WIDTH (RADICAND_W)
  ) u_level5 (
    .a     (level4_sum),
    .b     (level4_carry),
    .c     (level3_carry[1]),
    .sum   (sum),
    .carry (carry)
  );

endmodule
