// ============================================================================
// fdg_collect.sv : delay stream registers at the north pins
// ============================================================================

module fdg_collect
  import fdg_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Tile T11 outputs, tags from tile 0
  input  logic                        tile_valid,
  input  logic [1:0]                  tile_slot,
  input  logic [2:0]                  tile_group,
  input  logic [CHANNELS*DELAY_W-1:0] tile_delay,

  // Delay stream
  output logic                        dly_valid,
  output logic [1:0]                  dly_slot,
  output logic [2:0]                  dly_group,
  output logic [CHANNELS*DELAY_W-1:0] dly_data
);

  localparam int TILE_BITS = LANES * DELAY_W;

  // --------------------------------------------------------------------------
  // Valid
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dly_valid <= 1'b0;
    end else begin
      dly_valid <= tile_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Tags and delays, one group above each tile
  // --------------------------------------------------------------------------
  // The enable also holds the data through a core reset. The clearing edge
  // can still find a valid group at T11, and the stream's data must keep its
  // value while dly_valid is forced low.
  logic load;

  assign load = tile_valid && rst_n;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic                 data_clock;
    logic [TILE_BITS-1:0] data;

    fdg_clock_gate u_data_gate (
      .clk     (clk_core),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data <= tile_delay[TILE_BITS*tile +: TILE_BITS];
    end

    assign dly_data[TILE_BITS*tile +: TILE_BITS] = data;

    if (tile == 0) begin : g_tag
      always_ff @(posedge data_clock) begin
        dly_slot  <= tile_slot;
        dly_group <= tile_group;
      end
    end
  end

endmodule
