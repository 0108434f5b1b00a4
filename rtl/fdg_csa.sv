// ============================================================================
// fdg_csa.sv : carry-save adder, three vectors to two
// ============================================================================

module fdg_csa #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum      = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);

  // Carries out of the top bit are dropped, so the pair is exact modulo 2^WIDTH
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
