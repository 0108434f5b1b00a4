// ============================================================================
// fdg_sram_256x64.sv : geometry table macro with port registers
// ============================================================================

module fdg_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // --------------------------------------------------------------------------
  // Macro control and address
  // --------------------------------------------------------------------------
  logic       enable_q;
  logic       write_q;
  logic       read_q;
  logic [7:0] address_q;

  // These flops take the reset synchronously, so that a reset asserted at any
  // time moves the macro pins only at a clock edge, never inside the macro's
  // setup and hold window. The address is held between accesses, which also
  // keeps each macro's address flops its own, next to its pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q  <= 1'b0;
      write_q   <= 1'b0;
      read_q    <= 1'b0;
      address_q <= '0;
    end else begin
      enable_q  <= read || write;
      write_q   <= write;
      read_q    <= read;
      if (read || write) begin
        address_q <= address;
      end
    end
  end

  // The SDC gives the write data two cycles to reach the macro, so the data
  // must not change at the edge before a write. No cell is built for this,
  // and nothing is judged before the reset has acted once, since gate-level
  // runs start from random states.
  logic [63:0] write_data_last;
  logic        write_check = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_check <= 1'b1;
    end
    if (write_check && rst_n && enable_q && write_q) begin
      assert (write_data == write_data_last);
    end
    write_data_last <= write_data;
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  logic [63:0] macro_data;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------
  logic capture;
  logic capture_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= read_q;
    end
  end

  fdg_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= macro_data;
  end

endmodule
