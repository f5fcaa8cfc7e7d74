// ============================================================================
// fakeram7_128x64.sv
// Behavioural model of the 128 x 64 SRAM macro
// ============================================================================

module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  localparam int WORDS = 128;

  reg [63:0] memory [WORDS];

  wire address_known = ^addr_in !== 1'bx;
  wire write_known   = we_in === 1'b0 || we_in === 1'b1;

  // Read before write. A disabled, unknown or badly addressed access leaves
  // the output unknown, and an unknown write corrupts what it may have hit.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in !== 1'b1) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        if (address_known) begin
          memory[addr_in] <= 'x;
        end else begin
          for (int index = 0; index < WORDS; index++) begin
            memory[index] <= 'x;
          end
        end
      end
    end else if (!address_known) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int index = 0; index < WORDS; index++) begin
          memory[index] <= 'x;
        end
      end
    end else if (!write_known) begin
      rd_out <= 'x;
      memory[addr_in] <= 'x;
    end else begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
