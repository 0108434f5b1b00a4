// ============================================================================
// bank_reads.sv : bank selects and reads against issued turns
// ============================================================================

module bank_reads #(
  parameter int BANKS = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic [BANKS-1:0] select,
  input logic [BANKS-1:0] read,
  input logic [BANKS-1:0] register_select,
  input logic             turn_read,
  input logic             issue_valid,
  input logic             dly_valid
);

  longint cycles;
  longint selects [BANKS];
  longint reads   [BANKS];
  longint register_reads;
  longint turn_reads;
  longint issued;
  longint delivered;
  longint unissued_reads;
  longint issued_unread;
  logic [1:0] turn_read_history;

  initial begin
    cycles         = 0;
    register_reads = 0;
    turn_reads     = 0;
    issued         = 0;
    delivered      = 0;
    unissued_reads = 0;
    issued_unread  = 0;
    turn_read_history = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      selects[bank] = 0;
      reads[bank]   = 0;
    end
  end

  // A turn read in cycle t serves the turn cycle t + 1, whose issue_valid
  // is registered in cycle t + 2.
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (select[bank] === 1'b1) selects[bank]++;
        if (select[bank] === 1'b1 && read[bank] === 1'b1) reads[bank]++;
      end
      if (|register_select === 1'b1) register_reads++;
      if (turn_read === 1'b1) turn_reads++;
      if (issue_valid === 1'b1) issued++;
      if (dly_valid === 1'b1) delivered++;
      if (turn_read_history[1] === 1'b1 && issue_valid !== 1'b1) unissued_reads++;
      if (turn_read_history[1] !== 1'b1 && issue_valid === 1'b1) issued_unread++;
    end
    turn_read_history <= {turn_read_history[0], turn_read === 1'b1};
  end

  final begin
    $display("BANK_READS cycles %0d turn_reads %0d issued %0d delivered %0d unissued_reads %0d issued_unread %0d register_selects %0d",
             cycles, turn_reads, issued, delivered, unissued_reads, issued_unread, register_reads);
    for (int bank = 0; bank < BANKS; bank++)
      $display("BANK_READS bank %0d selects %0d reads %0d", bank, selects[bank], reads[bank]);
  end

endmodule

bind fdg bank_reads u_bank_reads (
  .clk             (clk_core),
  .rst_n           (rst_core_n),
  .select          ({u_feed.u_bank7.enable_q, u_feed.u_bank6.enable_q, u_feed.u_bank5.enable_q, u_feed.u_bank4.enable_q,
                     u_feed.u_bank3.enable_q, u_feed.u_bank2.enable_q, u_feed.u_bank1.enable_q, u_feed.u_bank0.enable_q}),
  .read            ({u_feed.u_bank7.read_q, u_feed.u_bank6.read_q, u_feed.u_bank5.read_q, u_feed.u_bank4.read_q,
                     u_feed.u_bank3.read_q, u_feed.u_bank2.read_q, u_feed.u_bank1.read_q, u_feed.u_bank0.read_q}),
  .register_select (u_feed.elem_select),
  .turn_read       (u_feed.turn_read),
  .issue_valid     (issue_valid),
  .dly_valid       (dly_valid)
);
