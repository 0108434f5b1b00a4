// ============================================================================
// fdg_prefix_add.sv : parallel-prefix adder, dense or sparse network
// ============================================================================

module fdg_prefix_add #(
  parameter int WIDTH  = 8,
  parameter bit SPARSE = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Dense levels, and the widest span of the sparse tree
  function automatic int levels_for(int width);
    int levels;
    levels = 0;
    for (int span = 1; span < width; span = span * 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int top_span_for(int width);
    int span;
    span = 1;
    while (4 * span <= width) begin
      span = span * 2;
    end
    return span;
  endfunction

  localparam int LEVELS   = levels_for(WIDTH);
  localparam int TOP_SPAN = top_span_for(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] carry;

  assign propagate = a ^ b;

  // Carry-in joins the generate of bit 0, so it costs no extra level
  assign bit_generate = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (propagate[0] & carry_in)};

  // The sparse network (Brent-Kung) takes about twice the levels of the dense
  // one (Kogge-Stone) and a fraction of its cells.
  if (SPARSE) begin : g_sparse
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    always_comb begin
      group_generate  = bit_generate;
      group_propagate = propagate;

      // Up the tree, each span joins pairs of groups below it
      for (int span = 1; span <= TOP_SPAN; span = span * 2) begin
        for (int index = 2 * span - 1; index < WIDTH; index = index + 2 * span) begin
          group_generate[index]  = group_generate[index] | (group_propagate[index] & group_generate[index-span]);
          group_propagate[index] = group_propagate[index] & group_propagate[index-span];
        end
      end

      // Down the tree, the bits between complete prefixes are filled in
      for (int span = TOP_SPAN; span >= 1; span = span / 2) begin
        for (int index = 3 * span - 1; index < WIDTH; index = index + 2 * span) begin
          group_generate[index]  = group_generate[index] | (group_propagate[index] & group_generate[index-span]);
          group_propagate[index] = group_propagate[index] & group_propagate[index-span];
        end
      end
    end

    assign carry = group_generate;
  end else begin : g_dense
    logic [LEVELS:0][WIDTH-1:0] group_generate;
    logic [LEVELS:0][WIDTH-1:0] group_propagate;

    assign group_generate[0]  = bit_generate;
    assign group_propagate[0] = propagate;

    // Each level doubles the span. Bits below the span pass unchanged.
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int SPAN = 1 << level;

      assign group_generate[level+1]  = group_generate[level] | (group_propagate[level] & {group_generate[level][WIDTH-SPAN-1:0], {SPAN{1'b0}}});
      assign group_propagate[level+1] = group_propagate[level] & {group_propagate[level][WIDTH-SPAN-1:0], {SPAN{1'b1}}};
    end

    assign carry = group_generate[LEVELS];
  end

  assign sum = propagate ^ {carry[WIDTH-2:0], carry_in};

endmodule
