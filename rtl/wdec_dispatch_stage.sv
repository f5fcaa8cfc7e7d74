// ============================================================================
// wdec_dispatch_stage.sv
// Dispatch bus register for one slice-pair row
// ============================================================================

module wdec_dispatch_stage #(
  parameter int SLICES = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [SLICES-1:0] in_valid,
  input  logic              in_last,
  input  logic [255:0]      in_data,
  output logic [SLICES-1:0] out_valid,
  output logic              out_last,
  output logic [255:0]      out_data,
  input  logic [SLICES-1:0] return_in,
  output logic [SLICES-1:0] return_out
);

  logic load;
  logic data_clk;

  // ==========================================================================
  // Southbound beat
  // ==========================================================================

  // in_valid holds one bit for each slice in this row and every row south of
  // it, so a beat is clocked only as far as the row of its slice.
  assign load = |in_valid;

  wdec_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_last <= in_last;
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // ==========================================================================
  // Northbound buffer returns
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      return_out <= '0;
    end else begin
      return_out <= return_in;
    end
  end

endmodule
