// ============================================================================
// wdec_fwht_stage.sv
// Single-delay-feedback Walsh-Hadamard butterfly stage
// ============================================================================

module wdec_fwht_stage #(
  parameter int COUNT       = 8,
  parameter int WIDTH       = 13,
  parameter int DELAY       = 4,
  parameter int INDEX_WIDTH = 9
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         in_valid,
  input  logic                         in_start,
  input  logic [INDEX_WIDTH-1:0]       in_index,
  input  logic [COUNT*WIDTH-1:0]       in_data,
  output logic                         out_valid,
  output logic                         out_start,
  output logic [INDEX_WIDTH-1:0]       out_index,
  output logic [COUNT*(WIDTH+1)-1:0]   out_data,
  output logic                         pending
);

  localparam int OUT_WIDTH = WIDTH + 1;

  // Packed, so synthesis keeps one register per stage and its name
  logic [DELAY-1:0][COUNT*OUT_WIDTH-1:0] line_data;
  logic [INDEX_WIDTH-1:0]     line_index [DELAY];
  logic [DELAY-1:0]           line_valid;
  logic [DELAY-1:0]           line_start;
  logic                       butterfly;
  logic signed [WIDTH-1:0]    in_value   [COUNT];
  logic signed [WIDTH:0]      head_value [COUNT];
  logic signed [WIDTH:0]      push_value [COUNT];
  logic [COUNT*OUT_WIDTH-1:0] push_data;
  logic [COUNT*OUT_WIDTH-1:0] result_data;

  // ==========================================================================
  // Butterfly
  // ==========================================================================

  // The second half of each group of 2*DELAY meets its partner at the head
  assign butterfly = in_valid && ((in_index & INDEX_WIDTH'(DELAY)) != '0);

  always_comb begin
    for (int n = 0; n < COUNT; n++) begin
      in_value[n] = $signed(in_data[n*WIDTH +: WIDTH]);
      head_value[n] = $signed(line_data[DELAY-1][n*OUT_WIDTH +: OUT_WIDTH]);
      if (butterfly) begin
        result_data[n*OUT_WIDTH +: OUT_WIDTH] = head_value[n] + in_value[n];
        push_value[n] = head_value[n] - in_value[n];
      end else begin
        result_data[n*OUT_WIDTH +: OUT_WIDTH] = head_value[n];
        push_value[n] = OUT_WIDTH'(in_value[n]);
      end
      push_data[n*OUT_WIDTH +: OUT_WIDTH] = push_value[n];
    end
  end

  assign pending = (line_valid != '0) || out_valid;

  // ==========================================================================
  // Delay line and output register
  // ==========================================================================

  // Shifts on every edge of clk. The owner's clock gate supplies the step enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
      line_start <= '0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= line_valid[DELAY-1];
      out_start <= line_valid[DELAY-1] && line_start[DELAY-1];
      line_valid[0] <= in_valid;
      line_start[0] <= in_valid && in_start;
      for (int n = 1; n < DELAY; n++) begin
        line_valid[n] <= line_valid[n-1];
        line_start[n] <= line_start[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    out_data <= result_data;
    out_index <= line_index[DELAY-1];
    line_data[0] <= push_data;
    line_index[0] <= in_index;
    for (int n = 1; n < DELAY; n++) begin
      line_data[n] <= line_data[n-1];
      line_index[n] <= line_index[n-1];
    end
  end

endmodule
