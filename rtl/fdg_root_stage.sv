// ============================================================================
// fdg_root_stage.sv : consecutive square-root rows of one stage
// ============================================================================

module fdg_root_stage
  import fdg_pkg::*;
#(
  parameter int FIRST    = 1,
  parameter int ROWS     = 1,
  parameter int SELECTED = 0,
  parameter bit SPARSE   = 1'b0
) (
  input  logic [ROOT_W+1:0] remainder_in,
  input  logic [ROOT_W-1:0] quotient_in,
  input  logic [2*ROWS-1:0] radicand,
  output logic [ROOT_W+1:0] remainder_out,
  output logic [ROOT_W-1:0] quotient_out
);

  logic [ROWS:0][ROOT_W+1:0] remainder;
  logic [ROWS:0][ROOT_W-1:0] quotient;

  assign remainder[0] = remainder_in;
  assign quotient[0]  = quotient_in;

  // Radicand pairs from the top down, one a row. The first SELECTED rows are
  // built in select style.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    fdg_root_row #(
      .ROW    (FIRST + row),
      .SELECT (row < SELECTED),
      .SPARSE (SPARSE)
    ) u_row (
      .remainder_in  (remainder[row]),
      .quotient_in   (quotient[row]),
      .pair          (radicand[2*(ROWS-1-row) +: 2]),
      .remainder_out (remainder[row+1]),
      .quotient_out  (quotient[row+1])
    );
  end

  assign remainder_out = remainder[ROWS];
  assign quotient_out  = quotient[ROWS];

endmodule
