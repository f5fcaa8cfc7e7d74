// ============================================================================
// wdec_signs.sv
// Sign store for row and column sign vectors
// ============================================================================

module wdec_signs (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_request,
  input  logic [6:0]  write_index,
  input  logic [63:0] write_vector,
  input  logic        read_request,
  input  logic [6:0]  read_index,
  output logic        read_valid,
  output logic [63:0] read_vector,
  output logic        busy
);

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic        access;
  logic        access_write;
  logic [6:0]  access_index;
  logic [63:0] access_vector;

  always_ff @(posedge clk) begin
    if (rst) begin
      access       <= 1'b0;
      access_write <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      access       <= write_request | read_request;
      access_write <= write_request;
      read_valid   <= access & ~access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      access_index  <= write_index;
      access_vector <= write_vector;
    end else if (read_request) begin
      access_index  <= read_index;
    end
  end

  // check arming
  // Registers start at arbitrary values, and the reset pipeline can pass a short false pulse
  // ahead of the real reset, so the checks start once reset has been held for four cycles.
  int unsigned checks_reset_cycles;
  bit          checks_armed;

  initial begin
    checks_reset_cycles = 0;
    checks_armed        = 1'b0;
  end

  always @(posedge clk) begin
    checks_reset_cycles <= rst ? checks_reset_cycles + 1 : 0;
    if (rst && checks_reset_cycles >= 3) checks_armed <= 1'b1;
  end

  // one access per cycle
  always @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(write_request && read_request))
        else $error("sign store: read and write requested in one cycle");
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  wdec_sram_128x64 u_sram (
    .clk   (clk),
    .ce    (access),
    .we    (access_write),
    .addr  (access_index),
    .wdata (access_vector),
    .rdata (read_vector)
  );

  assign busy = access | read_valid;

endmodule
