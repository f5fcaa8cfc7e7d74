// ============================================================================
// fakeram_256x64.sv
// Behavioural simulation model of the 256 x 64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // Read before write, whole-word write
  always @(posedge clk) begin
    if (ce_in !== 1'b1) begin
      rd_out <= 'x;
      if (ce_in !== 1'b0 && we_in !== 1'b0 && !$isunknown(addr_in)) begin
        memory[addr_in] <= 'x;
      end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end
    end else if ($isunknown(addr_in)) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end
    end else if (we_in === 1'b1) begin
      rd_out <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else if (we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
      memory[addr_in] <= 'x;
    end
  end

endmodule
