// ============================================================================
// fdg_lane.sv : one distance lane of the tile
// ============================================================================

module fdg_lane
  import fdg_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic               valid,
  input  logic [COORD_W-1:0] elem_x,
  input  logic [COORD_W-1:0] elem_z,
  input  logic [LENS_W-1:0]  elem_lens,
  input  logic [COORD_W-1:0] focus_x,
  input  logic [COORD_W-1:0] focus_z,
  input  logic [ROOT_W-1:0]  txd_dist,
  output logic [DELAY_W-1:0] delay
);

  localparam int OFFSET_W = (LENS_W > ROOT_W ? LENS_W : ROOT_W) + 1;

  // --------------------------------------------------------------------------
  // T1: element port registers
  // --------------------------------------------------------------------------
  logic               t1_clock;
  logic [COORD_W-1:0] t1_elem_x;
  logic [COORD_W-1:0] t1_elem_z;
  logic [LENS_W-1:0]  t1_elem_lens;

  fdg_clock_gate u_t1_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (t1_clock)
  );

  always_ff @(posedge t1_clock) begin
    t1_elem_x    <= elem_x;
    t1_elem_z    <= elem_z;
    t1_elem_lens <= elem_lens;
  end

  // --------------------------------------------------------------------------
  // T2 to T10: element to focus distance
  // --------------------------------------------------------------------------
  // Transmit distance and lens offset are summed in stage 2 and ride along
  // with the distance, so the last stage holds a single add.
  logic [OFFSET_W-1:0] offset;
  logic [OFFSET_W-1:0] t10_offset;
  logic                t10_valid;
  logic [ROOT_W-1:0]   root;

  fdg_prefix_add #(
    .WIDTH (OFFSET_W)
  ) u_offset_add (
    .a        (OFFSET_W'(t1_elem_lens)),
    .b        (OFFSET_W'(txd_dist)),
    .carry_in (1'b0),
    .sum      (offset)
  );

  fdg_dist #(
    .SIDE_W (OFFSET_W)
  ) u_dist (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (valid),
    .ax        (t1_elem_x),
    .az        (t1_elem_z),
    .bx        (focus_x),
    .bz        (focus_z),
    .side_in   (offset),
    .valid_out (t10_valid),
    .side_out  (t10_offset),
    .root      (root)
  );

  // --------------------------------------------------------------------------
  // T11: final add and saturation
  // --------------------------------------------------------------------------
  // Both sums are formed while the last root row settles, so the late
  // quotient bit only selects between two saturated results.
  logic [OFFSET_W:0]  sum_even;
  logic [OFFSET_W:0]  sum_odd;
  logic [DELAY_W-1:0] delay_even;
  logic [DELAY_W-1:0] delay_odd;

  fdg_prefix_add #(
    .WIDTH (OFFSET_W + 1)
  ) u_even_add (
    .a        ({1'b0, t10_offset}),
    .b        ((OFFSET_W + 1)'({root[ROOT_W-1:1], 1'b0})),
    .carry_in (1'b0),
    .sum      (sum_even)
  );

  fdg_prefix_add #(
    .WIDTH (OFFSET_W + 1)
  ) u_odd_add (
    .a        ({1'b0, t10_offset}),
    .b        ((OFFSET_W + 1)'({root[ROOT_W-1:1], 1'b0})),
    .carry_in (1'b1),
    .sum      (sum_odd)
  );

  assign delay_even = (|sum_even[OFFSET_W:DELAY_W]) ? '1 : sum_even[DELAY_W-1:0];
  assign delay_odd  = (|sum_odd[OFFSET_W:DELAY_W])  ? '1 : sum_odd[DELAY_W-1:0];

  logic               t11_clock;
  logic [DELAY_W-1:0] t11_delay;

  fdg_clock_gate u_t11_gate (
    .clk     (clk),
    .enable  (t10_valid),
    .scan_en (scan_en),
    .gclk    (t11_clock)
  );

  always_ff @(posedge t11_clock) begin
    t11_delay <= root[0] ? delay_odd : delay_even;
  end

  assign delay = t11_delay;

endmodule
