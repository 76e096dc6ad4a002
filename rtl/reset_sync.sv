// =============================================================================
// reset_sync.sv : reset synchronizer, both edges
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  // No scan flop of the library has an asynchronous reset, so assertion is
  // sampled like release. The pin must stay low for the specified minimum.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
  end

  assign rst_out = stage2;

endmodule
