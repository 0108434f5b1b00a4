// ============================================================================
// fdg.sv : focal-delay generator top level
// ============================================================================

module fdg
  import fdg_pkg::*;
(
  // Clocks and resets
  input  logic                        clk_core,
  input  logic                        clk_cfg,
  input  logic                        rst_core_n,
  input  logic                        rst_cfg_n,

  // Register port
  input  logic                        cfg_req,
  output logic                        cfg_ack,
  input  logic                        cfg_write,
  input  logic [11:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,

  // Line commands
  input  logic                        cmd_valid,
  output logic                        cmd_ready,
  input  logic [31:0]                 cmd_data,

  // Delay stream
  output logic                        dly_valid,
  output logic [1:0]                  dly_slot,
  output logic [2:0]                  dly_group,
  output logic [CHANNELS*DELAY_W-1:0] dly_data,

  // Scan
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  localparam int TILE_COORD = LANES * COORD_W;
  localparam int TILE_LENS  = LANES * LENS_W;
  localparam int TILE_DELAY = LANES * DELAY_W;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;
  logic cfg_rst_n;

  fdg_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_rst_n)
  );

  fdg_reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .rst_async_n (rst_cfg_n),
    .rst_sync_n  (cfg_rst_n)
  );

  // Top chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // ==========================================================================
  // Register port
  // ==========================================================================
  logic              run_next;
  logic [SLOTS-1:0]  slot_active;
  logic [SLOTS-1:0]  slot_loaded;
  logic              lines_running;
  logic              command_error;
  logic [63:0]       table_write_data;
  logic [BANKS-1:0]  elem_select;
  logic              elem_write;
  logic [2:0]        elem_bank;
  logic [5:0]        elem_word;
  logic [63:0]       elem_read_data;
  logic              geometry_request;
  logic              geometry_write;
  logic              geometry_table;
  logic [7:0]        geometry_word;
  logic              geometry_grant;
  logic [63:0]       rxgeom_read_data;
  logic [63:0]       txgeom_read_data;

  fdg_regs u_regs (
    .clk_cfg          (clk_cfg),
    .rst_cfg_n        (cfg_rst_n),
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .run_next         (run_next),
    .slot_active      (slot_active),
    .slot_loaded      (slot_loaded),
    .lines_running    (lines_running),
    .command_error    (command_error),
    .table_write_data (table_write_data),
    .elem_select      (elem_select),
    .elem_write       (elem_write),
    .elem_bank        (elem_bank),
    .elem_word        (elem_word),
    .elem_read_data   (elem_read_data),
    .geometry_request (geometry_request),
    .geometry_write   (geometry_write),
    .geometry_table   (geometry_table),
    .geometry_word    (geometry_word),
    .geometry_grant   (geometry_grant),
    .rxgeom_read_data (rxgeom_read_data),
    .txgeom_read_data (txgeom_read_data)
  );

  // ==========================================================================
  // Line sequencer
  // ==========================================================================
  logic                 turn_read;
  logic [BANKS*6-1:0]   turn_word;
  logic [2:0]           turn_rotation;
  logic                 issue_valid;
  logic [1:0]           issue_slot;
  logic [2:0]           issue_group;
  logic [COORD_W-1:0]   issue_focus_x;
  logic [COORD_W-1:0]   issue_focus_z;
  logic [ROOT_W-1:0]    issue_tx;
  logic                 feed_valid;
  logic [1:0]           feed_slot;
  logic [COORD_W-1:0]   feed_focus_x;
  logic [COORD_W-1:0]   feed_focus_z;
  logic [COORD_W-1:0]   feed_origin_x;
  logic [COORD_W-1:0]   feed_origin_z;
  logic                 tx_valid;
  logic [1:0]           tx_slot;
  logic [ROOT_W-1:0]    tx_dist;

  fdg_seq u_seq (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_ready        (cmd_ready),
    .run_next         (run_next),
    .command_error    (command_error),
    .slot_active      (slot_active),
    .slot_loaded      (slot_loaded),
    .lines_running    (lines_running),
    .geometry_request (geometry_request),
    .geometry_write   (geometry_write),
    .geometry_table   (geometry_table),
    .geometry_word    (geometry_word),
    .table_write_data (table_write_data),
    .geometry_grant   (geometry_grant),
    .rxgeom_read_data (rxgeom_read_data),
    .txgeom_read_data (txgeom_read_data),
    .turn_read        (turn_read),
    .turn_word        (turn_word),
    .turn_rotation    (turn_rotation),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .issue_group      (issue_group),
    .issue_focus_x    (issue_focus_x),
    .issue_focus_z    (issue_focus_z),
    .issue_tx         (issue_tx),
    .feed_valid       (feed_valid),
    .feed_slot        (feed_slot),
    .feed_focus_x     (feed_focus_x),
    .feed_focus_z     (feed_focus_z),
    .feed_origin_x    (feed_origin_x),
    .feed_origin_z    (feed_origin_z),
    .tx_valid         (tx_valid),
    .tx_slot          (tx_slot),
    .tx_dist          (tx_dist)
  );

  // ==========================================================================
  // Transmit distance unit
  // ==========================================================================
  fdg_txd u_txd (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .feed_valid    (feed_valid),
    .feed_slot     (feed_slot),
    .feed_focus_x  (feed_focus_x),
    .feed_focus_z  (feed_focus_z),
    .feed_origin_x (feed_origin_x),
    .feed_origin_z (feed_origin_z),
    .tx_valid      (tx_valid),
    .tx_slot       (tx_slot),
    .tx_dist       (tx_dist)
  );

  // ==========================================================================
  // Element feeders
  // ==========================================================================
  logic [CHANNELS*COORD_W-1:0] lane_x;
  logic [CHANNELS*COORD_W-1:0] lane_z;
  logic [CHANNELS*LENS_W-1:0]  lane_lens;

  fdg_feed u_feed (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .turn_read        (turn_read),
    .turn_word        (turn_word),
    .turn_rotation    (turn_rotation),
    .elem_select      (elem_select),
    .elem_write       (elem_write),
    .elem_bank        (elem_bank),
    .elem_word        (elem_word),
    .table_write_data (table_write_data),
    .elem_read_data   (elem_read_data),
    .lane_x           (lane_x),
    .lane_z           (lane_z),
    .lane_lens        (lane_lens)
  );

  // ==========================================================================
  // Broadcast
  // ==========================================================================
  logic [TILES-1:0]         tile_valid;
  logic [TILES*2-1:0]       tile_slot;
  logic [TILES*3-1:0]       tile_group;
  logic [TILES*COORD_W-1:0] tile_focus_x;
  logic [TILES*COORD_W-1:0] tile_focus_z;
  logic [TILES*ROOT_W-1:0]  tile_tx;

  fdg_bcast u_bcast (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_group   (issue_group),
    .issue_focus_x (issue_focus_x),
    .issue_focus_z (issue_focus_z),
    .issue_tx      (issue_tx),
    .tile_valid    (tile_valid),
    .tile_slot     (tile_slot),
    .tile_group    (tile_group),
    .tile_focus_x  (tile_focus_x),
    .tile_focus_z  (tile_focus_z),
    .tile_tx       (tile_tx)
  );

  // ==========================================================================
  // Distance tiles
  // ==========================================================================
  logic [CHANNELS*DELAY_W-1:0] tile_delay;
  logic                        tile0_valid;
  logic [1:0]                  tile0_slot;
  logic [2:0]                  tile0_group;

  // Every tile carries the same tags, so tile 0's copy drives the stream
  fdg_tile u_tile0 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 0*TILE_CHAINS +: TILE_CHAINS]),
    .elem_x        (lane_x[TILE_COORD*0 +: TILE_COORD]),
    .elem_z        (lane_z[TILE_COORD*0 +: TILE_COORD]),
    .elem_lens     (lane_lens[TILE_LENS*0 +: TILE_LENS]),
    .focus_x       (tile_focus_x[COORD_W*0 +: COORD_W]),
    .focus_z       (tile_focus_z[COORD_W*0 +: COORD_W]),
    .txd_dist      (tile_tx[ROOT_W*0 +: ROOT_W]),
    .tag_valid     (tile_valid[0]),
    .tag_slot      (tile_slot[2*0 +: 2]),
    .tag_group     (tile_group[3*0 +: 3]),
    .delay_data    (tile_delay[TILE_DELAY*0 +: TILE_DELAY]),
    .tag_out_valid (tile0_valid),
    .tag_out_slot  (tile0_slot),
    .tag_out_group (tile0_group)
  );

  fdg_tile u_tile1 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 1*TILE_CHAINS +: TILE_CHAINS]),
    .elem_x        (lane_x[TILE_COORD*1 +: TILE_COORD]),
    .elem_z        (lane_z[TILE_COORD*1 +: TILE_COORD]),
    .elem_lens     (lane_lens[TILE_LENS*1 +: TILE_LENS]),
    .focus_x       (tile_focus_x[COORD_W*1 +: COORD_W]),
    .focus_z       (tile_focus_z[COORD_W*1 +: COORD_W]),
    .txd_dist      (tile_tx[ROOT_W*1 +: ROOT_W]),
    .tag_valid     (tile_valid[1]),
    .tag_slot      (tile_slot[2*1 +: 2]),
    .tag_group     (tile_group[3*1 +: 3]),
    .delay_data    (tile_delay[TILE_DELAY*1 +: TILE_DELAY]),
    .tag_out_valid (),
    .tag_out_slot  (),
    .tag_out_group ()
  );

  fdg_tile u_tile2 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 2*TILE_CHAINS +: TILE_CHAINS]),
    .elem_x        (lane_x[TILE_COORD*2 +: TILE_COORD]),
    .elem_z        (lane_z[TILE_COORD*2 +: TILE_COORD]),
    .elem_lens     (lane_lens[TILE_LENS*2 +: TILE_LENS]),
    .focus_x       (tile_focus_x[COORD_W*2 +: COORD_W]),
    .focus_z       (tile_focus_z[COORD_W*2 +: COORD_W]),
    .txd_dist      (tile_tx[ROOT_W*2 +: ROOT_W]),
    .tag_valid     (tile_valid[2]),
    .tag_slot      (tile_slot[2*2 +: 2]),
    .tag_group     (tile_group[3*2 +: 3]),
    .delay_data    (tile_delay[TILE_DELAY*2 +: TILE_DELAY]),
    .tag_out_valid (),
    .tag_out_slot  (),
    .tag_out_group ()
  );

  fdg_tile u_tile3 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 3*TILE_CHAINS +: TILE_CHAINS]),
    .elem_x        (lane_x[TILE_COORD*3 +: TILE_COORD]),
    .elem_z        (lane_z[TILE_COORD*3 +: TILE_COORD]),
    .elem_lens     (lane_lens[TILE_LENS*3 +: TILE_LENS]),
    .focus_x       (tile_focus_x[COORD_W*3 +: COORD_W]),
    .focus_z       (tile_focus_z[COORD_W*3 +: COORD_W]),
    .txd_dist      (tile_tx[ROOT_W*3 +: ROOT_W]),
    .tag_valid     (tile_valid[3]),
    .tag_slot      (tile_slot[2*3 +: 2]),
    .tag_group     (tile_group[3*3 +: 3]),
    .delay_data    (tile_delay[TILE_DELAY*3 +: TILE_DELAY]),
    .tag_out_valid (),
    .tag_out_slot  (),
    .tag_out_group ()
  );

  // ==========================================================================
  // Output collector
  // ==========================================================================
  fdg_collect u_collect (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tile_valid (tile0_valid),
    .tile_slot  (tile0_slot),
    .tile_group (tile0_group),
    .tile_delay (tile_delay),
    .dly_valid  (dly_valid),
    .dly_slot   (dly_slot),
    .dly_group  (dly_group),
    .dly_data   (dly_data)
  );

endmodule
