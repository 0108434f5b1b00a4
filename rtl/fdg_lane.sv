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
  // T1: element and focus port registers
  // --------------------------------------------------------------------------
  // Each lane keeps its own copy of the focus, so that the subtracts of both
  // lanes are not fed by one register across the tile.
  logic               t1_clock;
  logic [COORD_W-1:0] t1_elem_x;
  logic [COORD_W-1:0] t1_elem_z;
  logic [LENS_W-1:0]  t1_elem_lens;
  logic [COORD_W-1:0] t1_focus_x;
  logic [COORD_W-1:0] t1_focus_z;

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
    t1_focus_x   <= focus_x;
    t1_focus_z   <= focus_z;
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

  // The offset add has most of the stage to spare, so it takes the sparse
  // network.
  fdg_prefix_add #(
    .WIDTH  (OFFSET_W),
    .SPARSE (1'b1)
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
    .bx        (t1_focus_x),
    .bz        (t1_focus_z),
    .side_in   (offset),
    .valid_out (t10_valid),
    .side_out  (t10_offset),
    .root      (root)
  );

  // --------------------------------------------------------------------------
  // T11: final add and saturation
  // --------------------------------------------------------------------------
  logic [OFFSET_W:0]  sum;
  logic               overflow;
  logic [DELAY_W-1:0] saturated;

  fdg_prefix_add #(
    .WIDTH (OFFSET_W + 1)
  ) u_final_add (
    .a        ({1'b0, t10_offset}),
    .b        ((OFFSET_W + 1)'(root)),
    .carry_in (1'b0),
    .sum      (sum)
  );

  // Saturation is an OR rather than a select, so that synthesis does not turn
  // it into a synchronous set and rename the register after the port.
  assign overflow  = |sum[OFFSET_W:DELAY_W];
  assign saturated = sum[DELAY_W-1:0] | {DELAY_W{overflow}};

  logic               t11_clock;
  logic [DELAY_W-1:0] t11_delay;

  fdg_clock_gate u_t11_gate (
    .clk     (clk),
    .enable  (t10_valid),
    .scan_en (scan_en),
    .gclk    (t11_clock)
  );

  always_ff @(posedge t11_clock) begin
    t11_delay <= saturated;
  end

  assign delay = t11_delay;

endmodule
