// ============================================================================
// wdec_sync.sv
// Two-flop synchronizer for level signals
// ============================================================================

module wdec_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  (* async_reg = "true" *) logic [WIDTH-1:0] stage_first;
  (* async_reg = "true" *) logic [WIDTH-1:0] stage_second;

  always_ff @(posedge clk) begin
    stage_first  <= data_in;
    stage_second <= stage_first;
  end

  assign data_out = stage_second;

endmodule
