// ============================================================================
// latency_tb.sv : tile and element path latency events
// ============================================================================

`timescale 1ns/10ps

module latency_tb;

  import fdg_pkg::*;

  localparam real CORE_PERIOD = 7.14;
  localparam real CFG_PERIOD  = 20.0;
  localparam real CFG_PHASE   = 2.3;
  localparam int  LINES       = SLOTS;
  localparam int  FOCAL       = 3;
  localparam int  GROUPS_OUT  = LINES * FOCAL * GROUPS;
  localparam int  DRAIN       = 64;
  localparam int  WATCHDOG    = 100000;

  // ==========================================================================
  // Block under test
  // ==========================================================================
  logic                        clk_core   = 1'b0;
  logic                        clk_cfg    = 1'b0;
  logic                        rst_core_n = 1'b0;
  logic                        rst_cfg_n  = 1'b0;
  logic                        cfg_req    = 1'b0;
  logic                        cfg_ack;
  logic                        cfg_write  = 1'b0;
  logic [11:0]                 cfg_addr   = '0;
  logic [31:0]                 cfg_wdata  = '0;
  logic [31:0]                 cfg_rdata;
  logic                        cmd_valid  = 1'b0;
  logic                        cmd_ready;
  logic [31:0]                 cmd_data   = '0;
  logic                        dly_valid;
  logic [1:0]                  dly_slot;
  logic [2:0]                  dly_group;
  logic [CHANNELS*DELAY_W-1:0] dly_data;

  fdg dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .dly_valid  (dly_valid),
    .dly_slot   (dly_slot),
    .dly_group  (dly_group),
    .dly_data   (dly_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2) clk_cfg = !clk_cfg;
  end

  // ==========================================================================
  // Probes
  // ==========================================================================
  logic [TILES-1:0] tile_in;
  logic [TILES-1:0] tile_out;
  logic [1:0]       tile_in_slot   [TILES];
  logic [2:0]       tile_in_group  [TILES];
  logic [1:0]       tile_out_slot  [TILES];
  logic [2:0]       tile_out_group [TILES];
  logic [BANKS-1:0] bank_read;

  assign tile_in[0]        = dut.u_tile0.tag_valid;
  assign tile_in[1]        = dut.u_tile1.tag_valid;
  assign tile_in[2]        = dut.u_tile2.tag_valid;
  assign tile_in[3]        = dut.u_tile3.tag_valid;
  assign tile_out[0]       = dut.u_tile0.tag_out_valid;
  assign tile_out[1]       = dut.u_tile1.tag_out_valid;
  assign tile_out[2]       = dut.u_tile2.tag_out_valid;
  assign tile_out[3]       = dut.u_tile3.tag_out_valid;
  assign tile_in_slot[0]   = dut.u_tile0.tag_slot;
  assign tile_in_slot[1]   = dut.u_tile1.tag_slot;
  assign tile_in_slot[2]   = dut.u_tile2.tag_slot;
  assign tile_in_slot[3]   = dut.u_tile3.tag_slot;
  assign tile_in_group[0]  = dut.u_tile0.tag_group;
  assign tile_in_group[1]  = dut.u_tile1.tag_group;
  assign tile_in_group[2]  = dut.u_tile2.tag_group;
  assign tile_in_group[3]  = dut.u_tile3.tag_group;
  assign tile_out_slot[0]  = dut.u_tile0.tag_out_slot;
  assign tile_out_slot[1]  = dut.u_tile1.tag_out_slot;
  assign tile_out_slot[2]  = dut.u_tile2.tag_out_slot;
  assign tile_out_slot[3]  = dut.u_tile3.tag_out_slot;
  assign tile_out_group[0] = dut.u_tile0.tag_out_group;
  assign tile_out_group[1] = dut.u_tile1.tag_out_group;
  assign tile_out_group[2] = dut.u_tile2.tag_out_group;
  assign tile_out_group[3] = dut.u_tile3.tag_out_group;

  // A bank read is an access with both A_MEN and A_REN high at the macro
  assign bank_read[0] = dut.u_feed.u_bank0.u_sram.A_MEN && dut.u_feed.u_bank0.u_sram.A_REN;
  assign bank_read[1] = dut.u_feed.u_bank1.u_sram.A_MEN && dut.u_feed.u_bank1.u_sram.A_REN;
  assign bank_read[2] = dut.u_feed.u_bank2.u_sram.A_MEN && dut.u_feed.u_bank2.u_sram.A_REN;
  assign bank_read[3] = dut.u_feed.u_bank3.u_sram.A_MEN && dut.u_feed.u_bank3.u_sram.A_REN;
  assign bank_read[4] = dut.u_feed.u_bank4.u_sram.A_MEN && dut.u_feed.u_bank4.u_sram.A_REN;
  assign bank_read[5] = dut.u_feed.u_bank5.u_sram.A_MEN && dut.u_feed.u_bank5.u_sram.A_REN;
  assign bank_read[6] = dut.u_feed.u_bank6.u_sram.A_MEN && dut.u_feed.u_bank6.u_sram.A_REN;
  assign bank_read[7] = dut.u_feed.u_bank7.u_sram.A_MEN && dut.u_feed.u_bank7.u_sram.A_REN;

  // ==========================================================================
  // Event log
  // ==========================================================================
  // Signals are sampled at the falling edge, after `edges` rising edges of
  // clk_core. A register output seen there was launched at rising edge
  // `edges`, and a macro input seen there is sampled at rising edge
  // `edges` + 1. Each line gives that edge.
  int edges   = 0;
  int outputs = 0;

  always @(posedge clk_core) edges++;

  always @(negedge clk_core) begin
    if (rst_core_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile_in[tile] === 1'b1) begin
          $display("EVENT %0d tile_in %0d %0d %0d", edges, tile, tile_in_slot[tile], tile_in_group[tile]);
        end
        if (tile_out[tile] === 1'b1) begin
          $display("EVENT %0d tile_out %0d %0d %0d", edges, tile, tile_out_slot[tile], tile_out_group[tile]);
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_read[bank] === 1'b1) begin
          $display("EVENT %0d bank_read %0d", edges + 1, bank);
        end
      end
      if (dly_valid === 1'b1) begin
        $display("EVENT %0d dly_valid %0d %0d", edges, dly_slot, dly_group);
        outputs++;
      end
    end
  end

  // ==========================================================================
  // Register port and commands
  // ==========================================================================
  task automatic cfg_access(logic write, logic [11:0] addr, logic [31:0] data);
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    do @(negedge clk_cfg); while (cfg_ack !== 1'b1);
    cfg_req = 1'b0;
    do @(negedge clk_cfg); while (cfg_ack !== 1'b0);
  endtask

  // Half 0 goes to the staging register, half 1 writes the whole word
  task automatic table_write(logic [11:0] addr, logic [63:0] word);
    cfg_access(1'b1, addr, word[31:0]);
    cfg_access(1'b1, addr | 12'd1, word[63:32]);
  endtask

  task automatic command(logic [31:0] word);
    @(negedge clk_core);
    cmd_data  = word;
    cmd_valid = 1'b1;
    do @(posedge clk_core); while (cmd_ready !== 1'b1);
    @(negedge clk_core);
    cmd_valid = 1'b0;
  endtask

  // ==========================================================================
  // Four lines
  // ==========================================================================
  // Line l of geometry table 0 starts its aperture at element 3l, so that the
  // four lines take four different rotations of the crossbar.
  localparam int ELEMENTS = 3 * (LINES - 1) + 64;

  initial begin
    logic [63:0] word;

    #(16 * CORE_PERIOD);
    rst_core_n = 1'b1;
    #(10 * CFG_PERIOD - 16 * CORE_PERIOD);
    rst_cfg_n = 1'b1;
    repeat (8) @(negedge clk_cfg);

    // Elements of probe table 0
    for (int element = 0; element < ELEMENTS; element++) begin
      word = '0;
      word[17:0]  = 18'(element * 40 - 1200);
      word[35:18] = 18'(100 + element);
      word[55:36] = 20'(element * 3);
      table_write(12'h000 | 12'(element << 1), word);
    end

    // Line geometry
    for (int line = 0; line < LINES; line++) begin
      word = '0;
      word[17:0]  = 18'(line * 500 - 700);
      word[35:18] = 18'(4000 + line * 100);
      word[49:36] = 14'(64);
      word[63:50] = 14'(128);
      table_write(12'h400 | 12'(line << 1), word);

      word = '0;
      word[17:0]  = 18'(line * 10);
      word[35:18] = 18'(0);
      word[43:36] = 8'(3 * line);
      word[44]    = 1'b0;
      word[56:45] = 12'(FOCAL);
      table_write(12'h600 | 12'(line << 1), word);
    end

    // Run, then load slots 0 to 3 and start them with the last command
    cfg_access(1'b1, 12'h800, 32'd1);
    for (int line = 0; line < LINES; line++) begin
      command(32'(line) | (32'(line) << 8) | ((line == LINES - 1) ? 32'h400 : 32'h0));
    end

    while (outputs < GROUPS_OUT) @(negedge clk_core);
    repeat (DRAIN) @(negedge clk_core);
    $display("DONE edges %0d groups %0d expected %0d", edges, outputs, GROUPS_OUT);
    $finish;
  end

  initial begin
    #(WATCHDOG * CORE_PERIOD);
    $display("TIMEOUT after %0d clk_core cycles, %0d of %0d groups out", WATCHDOG, outputs, GROUPS_OUT);
    $finish;
  end

endmodule
