// ============================================================================
// wdec_link_control.sv
// Link credits, slice releases and the link register
// ============================================================================

module wdec_link_control #(
  parameter int SLICES       = 8,
  parameter int LINK_CREDITS = 16,
  parameter int ANSWER_DELAY = 8,
  parameter int CREDIT_WIDTH = $clog2(LINK_CREDITS + 1)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    wl_credit,
  output logic                    wl_valid,
  output logic [SLICES-1:0]       wl_seg_valid,
  output logic [SLICES-1:0]       wl_seg_last,
  output logic [128*SLICES-1:0]   wl_data,
  input  logic [SLICES-1:0]       slice_out_avail,
  output logic [SLICES-1:0]       slice_out_release,
  input  logic [SLICES-1:0]       segment_valid,
  input  logic [SLICES-1:0]       segment_last,
  input  logic [128*SLICES-1:0]   segment_data,
  output logic [CREDIT_WIDTH-1:0] credits
);

  logic                    credit_in;
  logic [SLICES-1:0]       avail_capture;
  logic                    avail_any;
  logic                    issue;
  logic                    release_issue;
  logic                    release_middle;
  logic [ANSWER_DELAY-1:0] answer_pending;
  logic                    answer_empty;
  logic [SLICES-1:0]       segment_clk;

  // ==========================================================================
  // Credits and release issue
  // ==========================================================================

  // A release goes to every slice whenever a credit is in hand and some slice
  // reported a segment. out_avail is three cycles old here, so some releases
  // find nothing. Their answers come back with no valid segment, and their
  // credits are then returned.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in     <= 1'b0;
      avail_capture <= '0;
      avail_any     <= 1'b0;
    end else begin
      credit_in     <= wl_credit;
      avail_capture <= slice_out_avail;
      avail_any     <= |avail_capture;
    end
  end

  assign issue        = credits != '0 && avail_any;
  assign answer_empty = answer_pending[ANSWER_DELAY-1] && segment_valid == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits        <= CREDIT_WIDTH'(LINK_CREDITS);
      release_issue  <= 1'b0;
      answer_pending <= '0;
    end else begin
      credits        <= credits - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(credit_in) + CREDIT_WIDTH'(answer_empty);
      release_issue  <= issue;
      answer_pending <= {answer_pending[ANSWER_DELAY-2:0], release_issue};
    end
  end

  // ==========================================================================
  // Release distribution
  // ==========================================================================

  // Same depth to every slice. Each per-slice copy is its own kept process
  // so that synthesis does not merge the copies into one driver.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_middle <= 1'b0;
    end else begin
      release_middle <= release_issue;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : gen_release
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        slice_out_release[k] <= 1'b0;
      end else begin
        slice_out_release[k] <= release_middle;
      end
    end
  end

  // ==========================================================================
  // Link register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      wl_valid     <= 1'b0;
      wl_seg_valid <= '0;
      wl_seg_last  <= '0;
    end else begin
      wl_valid     <= segment_valid != '0;
      wl_seg_valid <= segment_valid;
      wl_seg_last  <= segment_valid & segment_last;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : gen_segment
    wdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (segment_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (segment_clk[k])
    );

    logic [127:0] data;

    always_ff @(posedge segment_clk[k]) begin
      data <= segment_data[128*k +: 128];
    end

    assign wl_data[128*k +: 128] = data;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int unsigned in_flight;

  always_comb begin
    in_flight = 32'(release_issue);
    for (int i = 0; i < ANSWER_DELAY; i++) begin
      in_flight += 32'(answer_pending[i]);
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
    checks_reset_cycles <= reset ? checks_reset_cycles + 1 : 0;
    if (reset && checks_reset_cycles >= 3) checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (32'(credits) + in_flight <= 32'(LINK_CREDITS))
        else $error("link credits %0d plus releases in flight %0d above %0d", credits, in_flight, LINK_CREDITS);
      assert (!(segment_valid != '0 && !answer_pending[ANSWER_DELAY-1]))
        else $error("segment %b arrived outside a release answer", segment_valid);
    end
  end

endmodule
