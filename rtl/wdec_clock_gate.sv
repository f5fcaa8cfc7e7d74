// ============================================================================
// wdec_clock_gate.sv
// Integrated clock gate wrapper
// ============================================================================

module wdec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // LVT like the clock buffers: with the RVT gate, the slice's ungated port
  // registers sat 44 ps before the mean arrival at the slow corner and 60 ps
  // after it at the fast one, and their input hold could not be met
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
