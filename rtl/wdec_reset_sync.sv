// ============================================================================
// wdec_reset_sync.sv
// Reset synchronizer, synchronous style, active-high output
// ============================================================================

module wdec_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  // The kit has no scan flop with an asynchronous reset, so the raw reset is
  // sampled like data. Assertion and release both take two clock edges.
  (* async_reg = "true" *) logic stage_first;
  (* async_reg = "true" *) logic stage_second;

  always_ff @(posedge clk) begin
    stage_first  <= ~reset_n_in;
    stage_second <= stage_first;
  end

  assign reset_out = stage_second;

endmodule
