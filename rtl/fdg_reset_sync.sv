// ============================================================================
// fdg_reset_sync.sv : reset synchroniser, both edges timed
// ============================================================================

module fdg_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic meta;

  // Assertion is synchronised as well as release, so that every register
  // that takes this reset changes on a clock edge and no macro control pin
  // can move inside its setup and hold window.
  always_ff @(posedge clk) begin
    meta       <= rst_async_n;
    rst_sync_n <= meta;
  end

endmodule
