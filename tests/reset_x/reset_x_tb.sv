// ============================================================================
// reset_x_tb.sv : control outputs known after reset from X
// ============================================================================

`timescale 1ns/10ps

module reset_x_tb;

  localparam real CORE_PERIOD = 7.14;
  localparam real CFG_PERIOD  = 20.0;
  localparam real CFG_PHASE   = 2.3;
  localparam int  CORE_RESET  = 16;
  localparam int  CFG_RESET   = 10;
  localparam int  CORE_WINDOW = 64;
  localparam int  CFG_WINDOW  = 32;

  // ==========================================================================
  // Block under test
  // ==========================================================================
  // Every input other than the clocks and resets is held at its functional
  // value, and every register starts unknown.
  logic clk_core   = 1'b0;
  logic clk_cfg    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;

`ifdef TOP_LEVEL
  localparam int SIGNALS = 3;
  localparam int CHAINS  = `SCAN_CHAINS;

  logic cmd_ready;
  logic cfg_ack;
  logic dly_valid;

  fdg dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .cfg_req    (1'b0),
    .cfg_ack    (cfg_ack),
    .cfg_write  (1'b0),
    .cfg_addr   (12'd0),
    .cfg_wdata  (32'd0),
    .cfg_rdata  (),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .cmd_data   (32'd0),
    .dly_valid  (dly_valid),
    .dly_slot   (),
    .dly_group  (),
    .dly_data   (),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ({CHAINS{1'b0}}),
    .scan_out   ()
  );
`else
  localparam int SIGNALS = 1;

  logic tag_out_valid;

  fdg_tile dut (
    .clk_core      (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .elem_x        ('0),
    .elem_z        ('0),
    .elem_lens     ('0),
    .focus_x       ('0),
    .focus_z       ('0),
    .txd_dist      ('0),
    .tag_valid     (1'b0),
    .tag_slot      (2'd0),
    .tag_group     (3'd0),
    .delay_data    (),
    .tag_out_valid (tag_out_valid),
    .tag_out_slot  (),
    .tag_out_group ()
  );
`endif

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2) clk_cfg = !clk_cfg;
  end

  // Both resets are low from time zero and rise after exactly their minimum
  // lengths, which fall between rising edges of their own clocks.
  initial begin
    #(CORE_RESET * CORE_PERIOD);
    rst_core_n = 1'b1;
  end

  initial begin
    #(CFG_RESET * CFG_PERIOD);
    rst_cfg_n = 1'b1;
  end

  // ==========================================================================
  // Window after each reset
  // ==========================================================================
  // Each output is sampled at the falling edge of its own clock, once in
  // every cycle from its domain's reset release to the end of the window.
  int checked [SIGNALS];
  int unknown [SIGNALS];
  int ones    [SIGNALS];
  real first  [SIGNALS];

  task automatic sample(int index, logic value);
    checked[index]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown[index] == 0) first[index] = $realtime;
      unknown[index]++;
    end else if (value === 1'b1) begin
      ones[index]++;
    end
  endtask

  task automatic report(int index, string name);
    if (unknown[index] == 0) begin
      $display("SIGNAL %s checked %0d unknown 0 ones %0d", name, checked[index], ones[index]);
    end else begin
      $display("SIGNAL %s checked %0d unknown %0d ones %0d first %0.2f ns",
               name, checked[index], unknown[index], ones[index], first[index]);
    end
  endtask

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      checked[index] = 0;
      unknown[index] = 0;
      ones[index]    = 0;
    end
  end

  initial begin
    @(posedge rst_core_n);
    repeat (CORE_WINDOW) begin
      @(negedge clk_core);
`ifdef TOP_LEVEL
      sample(0, cmd_ready);
      sample(2, dly_valid);
`else
      sample(0, tag_out_valid);
`endif
    end
  end

`ifdef TOP_LEVEL
  initial begin
    @(posedge rst_cfg_n);
    repeat (CFG_WINDOW) begin
      @(negedge clk_cfg);
      sample(1, cfg_ack);
    end
  end
`endif

  // ==========================================================================
  // Verdict
  // ==========================================================================
  initial begin
    #(CORE_RESET * CORE_PERIOD + CFG_RESET * CFG_PERIOD + (CORE_WINDOW + 2) * CORE_PERIOD + (CFG_WINDOW + 2) * CFG_PERIOD);
`ifdef TOP_LEVEL
    report(0, "cmd_ready");
    report(1, "cfg_ack");
    report(2, "dly_valid");
    $display("WINDOW %0d clk_core cycles after rst_core_n, %0d clk_cfg cycles after rst_cfg_n", CORE_WINDOW, CFG_WINDOW);
`else
    report(0, "tag_out_valid");
    $display("WINDOW %0d clk_core cycles after rst_n", CORE_WINDOW);
`endif
    $finish;
  end

endmodule
