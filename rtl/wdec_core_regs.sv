// ============================================================================
// wdec_core_regs.sv
// Core-domain status, block counter and error registers
// ============================================================================

module wdec_core_regs #(
  parameter int SLICES       = 8,
  parameter int CREDIT_WIDTH = 5
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    access,
  input  logic                    write,
  input  logic [1:0]              address,
  input  logic [SLICES:0]         write_data,
  output logic [31:0]             read_data,
  input  logic [SLICES-1:0]       slice_idle,
  input  logic [CREDIT_WIDTH-1:0] link_credits,
  input  logic                    stream_ready,
  input  logic [SLICES-1:0]       segment_last,
  input  logic [SLICES-1:0]       length_error,
  input  logic [SLICES-1:0]       header_error
);

  localparam logic [1:0] ADDRESS_STATUS = 2'd0;
  localparam logic [1:0] ADDRESS_BLOCKS = 2'd1;
  localparam logic [1:0] ADDRESS_ERRORS = 2'd2;

  localparam int COUNT_WIDTH = $clog2(SLICES + 1);

  logic [SLICES-1:0]      idle;
  logic [COUNT_WIDTH-1:0] last_count;
  logic [COUNT_WIDTH-1:0] last_count_middle;
  logic [COUNT_WIDTH-1:0] last_count_north;
  logic [31:0]            blocks;
  logic [SLICES:0]        errors;
  logic [SLICES:0]        error_set;
  logic [SLICES:0]        error_clear;
  logic [31:0]            status;

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= '0;
    end else begin
      idle <= slice_idle;
    end
  end

  always_comb begin
    status                          = '0;
    status[SLICES-1:0]              = idle;
    status[8 +: CREDIT_WIDTH]       = link_credits;
    status[16]                      = stream_ready;
  end

  // ==========================================================================
  // Block counter
  // ==========================================================================

  // The last flags are counted at the south link register and the counter
  // sits in the north strip, about 800 um away, so the count takes two more
  // register stages on its way. BLOCKS lags the link by three cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_count        <= '0;
      last_count_middle <= '0;
      last_count_north  <= '0;
      blocks            <= '0;
    end else begin
      last_count        <= COUNT_WIDTH'($countones(segment_last));
      last_count_middle <= last_count;
      last_count_north  <= last_count_middle;
      blocks            <= blocks + 32'(last_count_north);
    end
  end

  // ==========================================================================
  // Errors, write one to clear
  // ==========================================================================

  // A new error wins over a clear in the same cycle, so no event is lost
  assign error_set   = {|header_error, length_error};
  assign error_clear = (access && write && address == ADDRESS_ERRORS) ? write_data : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~error_clear) | error_set;
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  always_comb begin
    case (address)
      ADDRESS_STATUS: read_data = status;
      ADDRESS_BLOCKS: read_data = blocks;
      ADDRESS_ERRORS: read_data = 32'(errors);
      default:        read_data = '0;
    endcase
  end

endmodule
