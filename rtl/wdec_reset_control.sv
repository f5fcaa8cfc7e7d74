// ============================================================================
// wdec_reset_control.sv
// Reset synchronizers and the pipelined core reset
// ============================================================================

module wdec_reset_control #(
  parameter int SLICES = 8
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              apb_pclk,
  input  logic              apb_presetn,
  output logic              core_reset,
  output logic              north_reset,
  output logic              north_reset_next,
  output logic [SLICES-1:0] local_reset,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              apb_reset,
  output logic              apb_core_reset
);

  logic              reset_middle;
  logic              north_stage;
  logic [SLICES-1:0] local_stage;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  wdec_reset_sync u_core_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (core_reset)
  );

  wdec_reset_sync u_apb_sync (
    .clk        (apb_pclk),
    .reset_n_in (apb_presetn),
    .reset_out  (apb_reset)
  );

  wdec_reset_sync u_core_in_apb_sync (
    .clk        (apb_pclk),
    .reset_n_in (core_rst_n),
    .reset_out  (apb_core_reset)
  );

  // ==========================================================================
  // Core reset pipeline
  // ==========================================================================

  // One middle stage, then two registers per slice and two for the north
  // strip. The north strip lies up to 800 um from the synchronizer, so one
  // register per hop keeps each hop within a cycle. Every copy has the same
  // delay, so a slice and the spine logic beside it, and the stream ingress,
  // leave reset on the same edge. Each copy is its own kept process so that
  // synthesis does not merge the copies back into one driver. The stage
  // before the north register also goes to the ingress, which drops tready on
  // the edge where the slices enter reset.
  always_ff @(posedge core_clk) begin
    reset_middle <= core_reset;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    north_stage <= reset_middle;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    north_reset <= north_stage;
  end

  for (genvar k = 0; k < SLICES; k++) begin : gen_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      local_stage[k] <= reset_middle;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      local_reset[k] <= local_stage[k];
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      slice_rst_n[k] <= ~local_stage[k];
    end
  end

  assign north_reset_next = north_stage;

endmodule
