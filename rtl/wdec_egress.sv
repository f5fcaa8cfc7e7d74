// ============================================================================
// wdec_egress.sv
// Output segment FIFO and release answer
// ============================================================================

module wdec_egress (
  input  logic         clk,
  input  logic         clk_slice,
  input  logic         rst,
  input  logic         seg_valid,
  input  logic         seg_last,
  input  logic [127:0] seg_data,
  input  logic         out_release,
  output logic         out_valid,
  output logic         out_last,
  output logic [127:0] out_data,
  output logic         out_avail,
  output logic         advance,
  output logic         busy,
  output logic         release_pending
);

  localparam int DEPTH = 4;

  logic         release_request;
  logic [127:0] fifo_data [DEPTH];
  logic         fifo_last [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic         push;
  logic         pop;

  // ==========================================================================
  // Release register (ungated)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      release_request <= 1'b0;
    end else begin
      release_request <= out_release;
    end
  end

  assign release_pending = release_request;

  // ==========================================================================
  // Segment FIFO (slice clock)
  // ==========================================================================

  assign push = advance && seg_valid;
  assign pop  = release_request && (count != 3'd0);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  // Advance is registered and assumes no pop in the step it allows, so it
  // never lets a push meet a full FIFO
  always_ff @(posedge clk_slice) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      advance <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      advance <= count_next < 3'(DEPTH);
    end
  end

  always_ff @(posedge clk_slice) begin
    if (push) begin
      fifo_data[write_pointer] <= seg_data;
      fifo_last[write_pointer] <= seg_last;
    end
  end

  always_ff @(posedge clk_slice) begin
    if (pop) begin
      out_data <= fifo_data[read_pointer];
    end
  end

  // ==========================================================================
  // Port registers (ungated)
  // ==========================================================================

  // The slice gate is open while the FIFO holds a segment or a release is
  // pending, so these only sample gated state that is current
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_avail <= 1'b0;
    end else begin
      out_valid <= pop;
      out_last <= pop && fifo_last[read_pointer];
      out_avail <= count_next != 3'd0;
    end
  end

  assign busy = (count != 3'd0) || out_valid;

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

  always @(posedge clk_slice) begin
    if (!rst && checks_armed) begin
      assert (!(push && (count == 3'(DEPTH))))
        else $error("egress FIFO pushed while full");
    end
  end

endmodule
