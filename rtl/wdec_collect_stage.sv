// ============================================================================
// wdec_collect_stage.sv
// Output collection register for one slice segment
// ============================================================================

module wdec_collect_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic         out_last,
  output logic [127:0] out_data
);

  logic data_clk;

  wdec_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_last <= in_last;
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
