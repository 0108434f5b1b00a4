// ============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  CHAINS    = `SCAN_CHAINS;
  localparam int  MAX_CHAIN = 250;
  localparam int  WINDOW    = 64;
  localparam int  HISTORY   = MAX_CHAIN + WINDOW + 8;
  localparam real PERIOD    = 40.0;

  // ==========================================================================
  // Block under test
  // ==========================================================================
  logic              clock   = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift as the chip's tester holds it: both clocks from the 25 MHz shift
  // clock, scan enable and test mode high, resets released.
`ifdef TOP_LEVEL
  fdg dut (
    .clk_core   (clock),
    .clk_cfg    (clock),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .cfg_req    (1'b0),
    .cfg_ack    (),
    .cfg_write  (1'b0),
    .cfg_addr   (12'd0),
    .cfg_wdata  (32'd0),
    .cfg_rdata  (),
    .cmd_valid  (1'b0),
    .cmd_ready  (),
    .cmd_data   (32'd0),
    .dly_valid  (),
    .dly_slot   (),
    .dly_group  (),
    .dly_data   (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  fdg_tile dut (
    .clk_core      (clock),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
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
    .tag_out_valid (),
    .tag_out_slot  (),
    .tag_out_group ()
  );
`endif

  always #(PERIOD / 2) clock = !clock;

  // ==========================================================================
  // Chain lengths
  // ==========================================================================
  logic [15:0] length [CHAINS];
  string       length_file;
  int          longest;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("scan_shift_tb: no +lengths file");
      $finish;
    end
    $readmemh(length_file, length);
  end

  // ==========================================================================
  // Shift
  // ==========================================================================
  logic [HISTORY-1:0] sent [CHAINS];
  logic [HISTORY-1:0] seen [CHAINS];
  logic [31:0]        lfsr [CHAINS];
  int                 cycles;

  // Each chain gets its own pseudo-random sequence. Bits are driven at the
  // falling edge and scan_out is sampled there first, so a bit sent in
  // cycle n appears in cycle n + length.
  initial begin
    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] === 16'hxxxx || length[chain] == 0 || length[chain] > MAX_CHAIN) begin
        $display("scan_shift_tb: chain %0d has no valid length", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end
    cycles = longest + WINDOW;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    judge();
    $finish;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  // A chain passes when every bit sent comes out exactly its listed length
  // later. The measured delay is the first at which a whole window matches.
  task automatic judge();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delivered;
      int mismatches;
      delivered = -1;
      for (int delay = 0; delay + WINDOW <= cycles && delivered < 0; delay++) begin
        bit same;
        same = 1'b1;
        for (int cycle = delay; cycle < delay + WINDOW; cycle++) begin
          if (seen[chain][cycle] !== sent[chain][cycle - delay]) same = 1'b0;
        end
        if (same) delivered = delay;
      end
      mismatches = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - length[chain]]) mismatches++;
      end
      if (delivered == length[chain] && mismatches == 0) begin
        $display("CHAIN %0d length %0d delivered %0d PASS", chain, length[chain], delivered);
      end else begin
        $display("CHAIN %0d length %0d delivered %0d FAIL (%0d of %0d bits wrong)",
                 chain, length[chain], delivered, mismatches, cycles - length[chain]);
        failed++;
      end
    end
    $display("SHIFTED %0d cycles, %0d chains, %0d failed", cycles, CHAINS, failed);
  endtask

endmodule
