// ============================================================================
// wdec_apb_crossing.sv
// Four-phase request crossing from APB to the core domain
// ============================================================================

module wdec_apb_crossing (
  input  logic        apb_clk,
  input  logic        request,
  input  logic        request_write,
  input  logic [1:0]  request_address,
  input  logic [8:0]  request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        core_access,
  output logic        core_write,
  output logic [1:0]  core_address,
  output logic [8:0]  core_write_data,
  input  logic [31:0] core_read_data
);

  logic request_sync;
  logic armed;
  logic core_acknowledge;

  // ==========================================================================
  // Core side
  // ==========================================================================

  wdec_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request raised before or during a core reset may still be high when the
  // reset ends. It is ignored until request is seen low, so nothing requested
  // before the reset runs after it.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  assign core_access = armed && request_sync && !core_acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_acknowledge <= 1'b0;
    end else if (core_access) begin
      core_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      core_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_access) begin
      response_data <= core_read_data;
    end
  end

  // The request fields are APB registers held stable from before request
  // rises until acknowledge is seen, so the core samples them directly.
  assign core_write      = request_write;
  assign core_address    = request_address;
  assign core_write_data = request_data;

  // ==========================================================================
  // APB side
  // ==========================================================================

  wdec_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (core_acknowledge),
    .data_out (acknowledge)
  );

endmodule
