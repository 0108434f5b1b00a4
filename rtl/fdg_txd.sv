// ============================================================================
// fdg_txd.sv : transmit distance of each focal point
// ============================================================================

module fdg_txd
  import fdg_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,

  // Focal point and transmit origin of one slot
  input  logic               feed_valid,
  input  logic [1:0]         feed_slot,
  input  logic [COORD_W-1:0] feed_focus_x,
  input  logic [COORD_W-1:0] feed_focus_z,
  input  logic [COORD_W-1:0] feed_origin_x,
  input  logic [COORD_W-1:0] feed_origin_z,

  // Result, T11
  output logic               tx_valid,
  output logic [1:0]         tx_slot,
  output logic [ROOT_W-1:0]  tx_dist
);

  // --------------------------------------------------------------------------
  // T1: input registers
  // --------------------------------------------------------------------------
  logic               t1_valid;
  logic               t1_clock;
  logic [1:0]         t1_slot;
  logic [COORD_W-1:0] t1_focus_x;
  logic [COORD_W-1:0] t1_focus_z;
  logic [COORD_W-1:0] t1_origin_x;
  logic [COORD_W-1:0] t1_origin_z;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= feed_valid;
    end
  end

  fdg_clock_gate u_t1_gate (
    .clk     (clk_core),
    .enable  (feed_valid),
    .scan_en (scan_en),
    .gclk    (t1_clock)
  );

  always_ff @(posedge t1_clock) begin
    t1_slot     <= feed_slot;
    t1_focus_x  <= feed_focus_x;
    t1_focus_z  <= feed_focus_z;
    t1_origin_x <= feed_origin_x;
    t1_origin_z <= feed_origin_z;
  end

  // --------------------------------------------------------------------------
  // T2 to T10: distance
  // --------------------------------------------------------------------------
  logic              t10_valid;
  logic [1:0]        t10_slot;
  logic [ROOT_W-1:0] root;

  fdg_dist #(
    .SIDE_W (2)
  ) u_dist (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (t1_valid),
    .ax        (t1_focus_x),
    .az        (t1_focus_z),
    .bx        (t1_origin_x),
    .bz        (t1_origin_z),
    .side_in   (t1_slot),
    .valid_out (t10_valid),
    .side_out  (t10_slot),
    .root      (root)
  );

  // --------------------------------------------------------------------------
  // T11: result
  // --------------------------------------------------------------------------
  logic t11_clock;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= t10_valid;
    end
  end

  fdg_clock_gate u_t11_gate (
    .clk     (clk_core),
    .enable  (t10_valid),
    .scan_en (scan_en),
    .gclk    (t11_clock)
  );

  always_ff @(posedge t11_clock) begin
    tx_slot <= t10_slot;
    tx_dist <= root;
  end

endmodule
