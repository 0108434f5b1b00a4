// ============================================================================
// fdg_root_row.sv : one row of the nonrestoring square root
// ============================================================================

module fdg_root_row
  import fdg_pkg::*;
#(
  parameter int ROW    = 1,
  parameter bit SELECT = 1'b0,
  parameter bit SPARSE = 1'b0
) (
  input  logic [ROOT_W+1:0] remainder_in,
  input  logic [ROOT_W-1:0] quotient_in,
  input  logic [1:0]        pair,
  output logic [ROOT_W+1:0] remainder_out,
  output logic [ROOT_W-1:0] quotient_out
);

  // Row ROW works on ROW + 2 bits. Only the low ROW + 1 bits of the incoming
  // remainder and the low ROW - 1 bits of the quotient are read, and the
  // outputs are extended above their own width.
  localparam int WIDTH = ROW + 2;

  logic                    subtract;
  logic [WIDTH-1:0]        shifted;
  logic [WIDTH-1:0]        add_operand;
  logic [WIDTH-1:0]        subtract_operand;
  logic signed [WIDTH-1:0] sum;

  assign subtract = ~remainder_in[ROW];
  assign shifted  = {remainder_in[ROW-1:0], pair};

  // A non-negative remainder subtracts 4q + 1 and a negative one adds 4q + 3.
  // Both are an addition of 4q + 3 with q inverted for the subtraction, so no
  // carry-in is needed. The newest quotient bit always cancels against the
  // steering sign, which leaves operand bit 2 at zero from the second row on.
  if (ROW == 1) begin : g_first
    assign add_operand      = 3'b011;
    assign subtract_operand = 3'b111;
  end else begin : g_later
    assign add_operand      = {quotient_in[ROW-1:1], 3'b011};
    assign subtract_operand = {~quotient_in[ROW-1:1], 3'b011};
  end

  if (SELECT) begin : g_select
    logic [WIDTH-1:0] add_sum;
    logic [WIDTH-1:0] subtract_sum;

    // Both results are formed while the sign settles, and the sign selects
    fdg_prefix_add #(
      .WIDTH  (WIDTH),
      .SPARSE (SPARSE)
    ) u_add (
      .a        (shifted),
      .b        (add_operand),
      .carry_in (1'b0),
      .sum      (add_sum)
    );

    fdg_prefix_add #(
      .WIDTH  (WIDTH),
      .SPARSE (SPARSE)
    ) u_subtract (
      .a        (shifted),
      .b        (subtract_operand),
      .carry_in (1'b0),
      .sum      (subtract_sum)
    );

    assign sum = subtract ? subtract_sum : add_sum;
  end else begin : g_steer
    // The sign steers the operand of a single adder
    fdg_prefix_add #(
      .WIDTH  (WIDTH),
      .SPARSE (SPARSE)
    ) u_add (
      .a        (shifted),
      .b        (subtract ? subtract_operand : add_operand),
      .carry_in (1'b0),
      .sum      (sum)
    );
  end

  assign remainder_out = sum;
  assign quotient_out  = {quotient_in[ROOT_W-2:0], ~sum[WIDTH-1]};

endmodule
