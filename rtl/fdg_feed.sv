// ============================================================================
// fdg_feed.sv : element banks and rotation crossbar
// ============================================================================

module fdg_feed
  import fdg_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Reads for the next turn cycle
  input  logic                        turn_read,
  input  logic [BANKS*6-1:0]          turn_word,
  input  logic [2:0]                  turn_rotation,

  // Register port
  input  logic [BANKS-1:0]            elem_select,
  input  logic                        elem_write,
  input  logic [2:0]                  elem_bank,
  input  logic [5:0]                  elem_word,
  input  logic [63:0]                 table_write_data,
  output logic [63:0]                 elem_read_data,

  // Lane inputs of the tiles, channel j in field j
  output logic [CHANNELS*COORD_W-1:0] lane_x,
  output logic [CHANNELS*COORD_W-1:0] lane_z,
  output logic [CHANNELS*LENS_W-1:0]  lane_lens
);

  // --------------------------------------------------------------------------
  // Bank requests
  // --------------------------------------------------------------------------
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;
  logic [5:0]       bank_address [BANKS];
  logic [63:0]      bank_data    [BANKS];

  // The register port reaches a bank only while no line runs, so it never
  // meets a turn read and needs no arbitration here.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_request
    assign bank_read[bank]    = elem_select[bank] ? !elem_write : turn_read;
    assign bank_write[bank]   = elem_select[bank] && elem_write;
    assign bank_address[bank] = elem_select[bank] ? elem_word : turn_word[6*bank +: 6];
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  fdg_sram_64x64 u_bank0 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (bank_read[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (table_write_data),
    .read_data  (bank_data[0])
  );

  fdg_sram_64x64 u_bank1 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (bank_read[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (table_write_data),
    .read_data  (bank_data[1])
  );

  fdg_sram_64x64 u_bank2 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (bank_read[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (table_write_data),
    .read_data  (bank_data[2])
  );

  fdg_sram_64x64 u_bank3 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (bank_read[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (table_write_data),
    .read_data  (bank_data[3])
  );

  fdg_sram_64x64 u_bank4 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (bank_read[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (table_write_data),
    .read_data  (bank_data[4])
  );

  fdg_sram_64x64 u_bank5 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (bank_read[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (table_write_data),
    .read_data  (bank_data[5])
  );

  fdg_sram_64x64 u_bank6 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (bank_read[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (table_write_data),
    .read_data  (bank_data[6])
  );

  fdg_sram_64x64 u_bank7 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (bank_read[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (table_write_data),
    .read_data  (bank_data[7])
  );

  assign elem_read_data = bank_data[elem_bank];

  // --------------------------------------------------------------------------
  // Turn valid and rotation, E-1 to E1
  // --------------------------------------------------------------------------
  logic       read_valid;
  logic       macro_valid;
  logic       capture_valid;
  logic [2:0] read_rotation;
  logic [2:0] macro_rotation;
  logic [2:0] capture_rotation;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      macro_valid   <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid    <= turn_read;
      macro_valid   <= read_valid;
      capture_valid <= macro_valid;
    end
  end

  // The rotation is constant through a turn, so these flops run ungated
  always_ff @(posedge clk_core) begin
    read_rotation    <= turn_rotation;
    macro_rotation   <= read_rotation;
    capture_rotation <= macro_rotation;
  end

  // --------------------------------------------------------------------------
  // Lane select, E2, one group under each tile
  // --------------------------------------------------------------------------
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic select_clock;

    fdg_clock_gate u_select_gate (
      .clk     (clk_core),
      .enable  (capture_valid),
      .scan_en (scan_en),
      .gclk    (select_clock)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int CHANNEL = LANES * tile + lane;

      logic [2:0]         bank;
      logic [ELEM_W-1:0]  word;
      logic [COORD_W-1:0] x;
      logic [COORD_W-1:0] z;
      logic [LENS_W-1:0]  lens;

      // Channel j of the group is element a + 8g + j, in bank (a + j) mod 8
      assign bank = capture_rotation + 3'(CHANNEL);
      assign word = bank_data[bank][ELEM_W-1:0];

      always_ff @(posedge select_clock) begin
        x    <= word[17:0];
        z    <= word[35:18];
        lens <= word[55:36];
      end

      assign lane_x[COORD_W*CHANNEL +: COORD_W]  = x;
      assign lane_z[COORD_W*CHANNEL +: COORD_W]  = z;
      assign lane_lens[LENS_W*CHANNEL +: LENS_W] = lens;
    end
  end

endmodule
