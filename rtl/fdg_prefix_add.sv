// ============================================================================
// fdg_prefix_add.sv : Kogge-Stone adder
// ============================================================================

module fdg_prefix_add #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int levels_for(int width);
    int levels;
    levels = 0;
    for (int span = 1; span < width; span = span * 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for(WIDTH);

  logic [WIDTH-1:0]           propagate;
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;

  assign propagate = a ^ b;

  // Carry-in joins the generate of bit 0, so it costs no extra level
  assign group_generate[0]  = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (propagate[0] & carry_in)};
  assign group_propagate[0] = propagate;

  // Each level doubles the span. Bits below the span pass unchanged.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    assign group_generate[level+1]  = group_generate[level] | (group_propagate[level] & {group_generate[level][WIDTH-SPAN-1:0], {SPAN{1'b0}}});
    assign group_propagate[level+1] = group_propagate[level] & {group_propagate[level][WIDTH-SPAN-1:0], {SPAN{1'b1}}};
  end

  assign sum = propagate ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
