// ===========================================================================
// tmu_reset_sync.sv - reset synchronizer, synchronous assert and release
// ===========================================================================

module tmu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // The pin is sampled as data in both directions. Every register behind
  // the synchronizer then enters and leaves reset on one clock edge, over a
  // path that is timed like any other.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = stage2;

endmodule
