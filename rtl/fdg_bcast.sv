// ============================================================================
// fdg_bcast.sv : focus, transmit distance and tags to the tiles
// ============================================================================

module fdg_bcast
  import fdg_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // From the sequencer, one cycle after the turn cycle
  input  logic                      issue_valid,
  input  logic [1:0]                issue_slot,
  input  logic [2:0]                issue_group,
  input  logic [COORD_W-1:0]        issue_focus_x,
  input  logic [COORD_W-1:0]        issue_focus_z,
  input  logic [ROOT_W-1:0]         issue_tx,

  // Tile T1 drivers, tile t in field t
  output logic [TILES-1:0]          tile_valid,
  output logic [TILES*2-1:0]        tile_slot,
  output logic [TILES*3-1:0]        tile_group,
  output logic [TILES*COORD_W-1:0]  tile_focus_x,
  output logic [TILES*COORD_W-1:0]  tile_focus_z,
  output logic [TILES*ROOT_W-1:0]   tile_tx
);

  // --------------------------------------------------------------------------
  // Shared stage, E1
  // --------------------------------------------------------------------------
  logic               trunk_valid;
  logic               trunk_clock;
  logic [1:0]         trunk_slot;
  logic [2:0]         trunk_group;
  logic [COORD_W-1:0] trunk_focus_x;
  logic [COORD_W-1:0] trunk_focus_z;
  logic [ROOT_W-1:0]  trunk_tx;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      trunk_valid <= 1'b0;
    end else begin
      trunk_valid <= issue_valid;
    end
  end

  fdg_clock_gate u_trunk_gate (
    .clk     (clk_core),
    .enable  (issue_valid),
    .scan_en (scan_en),
    .gclk    (trunk_clock)
  );

  always_ff @(posedge trunk_clock) begin
    trunk_slot    <= issue_slot;
    trunk_group   <= issue_group;
    trunk_focus_x <= issue_focus_x;
    trunk_focus_z <= issue_focus_z;
    trunk_tx      <= issue_tx;
  end

  // --------------------------------------------------------------------------
  // Tile stage, E2, one group under each tile
  // --------------------------------------------------------------------------
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic               valid;
    logic               tile_clock;
    logic [1:0]         slot;
    logic [2:0]         group;
    logic [COORD_W-1:0] focus_x;
    logic [COORD_W-1:0] focus_z;
    logic [ROOT_W-1:0]  tx;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= trunk_valid;
      end
    end

    fdg_clock_gate u_tile_gate (
      .clk     (clk_core),
      .enable  (trunk_valid),
      .scan_en (scan_en),
      .gclk    (tile_clock)
    );

    always_ff @(posedge tile_clock) begin
      slot    <= trunk_slot;
      group   <= trunk_group;
      focus_x <= trunk_focus_x;
      focus_z <= trunk_focus_z;
      tx      <= trunk_tx;
    end

    assign tile_valid[tile]                      = valid;
    assign tile_slot[2*tile +: 2]                = slot;
    assign tile_group[3*tile +: 3]               = group;
    assign tile_focus_x[COORD_W*tile +: COORD_W] = focus_x;
    assign tile_focus_z[COORD_W*tile +: COORD_W] = focus_z;
    assign tile_tx[ROOT_W*tile +: ROOT_W]        = tx;
  end

endmodule
