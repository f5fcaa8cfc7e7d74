// ============================================================================
// wdec_bitbuf_checks.sv
// Read-slot check bound into every bitstream buffer
// ============================================================================

module wdec_bitbuf_checks (
  input logic       clk,
  input logic       rst,
  input logic       armed,
  input logic       running,
  input logic [8:0] step,
  input logic [1:0] tail_count,
  input logic       stream_read
);

  // A tail read is due from the cycle after a block starts until both seed
  // words of set 1 are read. The issued tail read is already gated off by a
  // streaming read, so the check compares the due condition instead.
  logic tail_due;

  assign tail_due = running & ~step[8] & (tail_count != 2'd2);

  always @(posedge clk) begin
    if (!rst && armed) begin
      assert (!(tail_due && stream_read))
        else $error("bitstream buffer: tail read met a streaming read");
    end
  end

endmodule

// A bind that finds no wdec_bitbuf binds nothing and says nothing, so the
// self-test must see a run fail on this check.
bind wdec_bitbuf wdec_bitbuf_checks u_read_checks (
  .clk         (clk),
  .rst         (rst),
  .armed       (checks_armed),
  .running     (running),
  .step        (step),
  .tail_count  (tail_count),
  .stream_read (stream_read)
);
