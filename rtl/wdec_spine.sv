// ============================================================================
// wdec_spine.sv
// Cluster spine: dispatch, collection, link and control
// ============================================================================

module wdec_spine #(
  parameter int LINK_CREDITS = 16
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [255:0]  s_axis_tdata,
  input  logic [2:0]    s_axis_tdest,
  input  logic          s_axis_tvalid,
  input  logic          s_axis_tlast,
  output logic          s_axis_tready,
  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [7:0]    apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out,
  output logic          wl_valid,
  output logic [7:0]    wl_seg_valid,
  output logic [7:0]    wl_seg_last,
  output logic [1023:0] wl_data,
  input  logic          wl_credit,
  output logic [7:0]    slice_rst_n,
  output logic [7:0]    slice_in_valid,
  output logic [15:0]   slice_in_kind,
  output logic [511:0]  slice_in_data,
  input  logic [7:0]    slice_in_credit,
  output logic [7:0]    slice_out_release,
  input  logic [7:0]    slice_out_avail,
  input  logic [7:0]    slice_out_valid,
  input  logic [7:0]    slice_out_last,
  input  logic [1023:0] slice_out_data,
  input  logic [7:0]    slice_idle,
  output logic [15:0]   slice_scan_in,
  input  logic [15:0]   slice_scan_out
);

  localparam int SLICES       = 8;
  localparam int ROWS         = SLICES / 2;
  localparam int CREDIT_WIDTH = $clog2(LINK_CREDITS + 1);

  // Cycles from a release leaving the issue register to its answer at the
  // link register input: two release stages, the slice answer two cycles
  // after out_release is on its pins, and three collection stages.
  localparam int ANSWER_DELAY = 7;

  logic                    core_reset;
  logic                    north_reset;
  logic                    north_reset_next;
  logic [SLICES-1:0]       local_reset;
  logic                    apb_reset;
  logic                    apb_core_reset;

  logic [SLICES-1:0]       dispatch_valid  [ROWS+1];
  logic                    dispatch_last   [ROWS+1];
  logic [255:0]            dispatch_data   [ROWS+1];
  logic [SLICES-1:0]       return_north    [ROWS+1];
  logic [SLICES-1:0]       buffer_return;
  logic [SLICES-1:0]       length_error;
  logic [SLICES-1:0]       header_error;

  logic [SLICES-1:0]       capture_valid;
  logic [SLICES-1:0]       capture_last;
  logic [128*SLICES-1:0]   capture_data;
  logic [SLICES-1:0]       middle_valid;
  logic [SLICES-1:0]       middle_last;
  logic [128*SLICES-1:0]   middle_data;
  logic [SLICES-1:0]       segment_valid;
  logic [SLICES-1:0]       segment_last;
  logic [128*SLICES-1:0]   segment_data;
  logic [CREDIT_WIDTH-1:0] link_credits;

  logic                    request;
  logic                    request_write;
  logic [1:0]              request_address;
  logic [8:0]              request_data;
  logic                    acknowledge;
  logic [31:0]             response_data;
  logic                    core_access;
  logic                    core_write;
  logic [1:0]              core_address;
  logic [8:0]              core_write_data;
  logic [31:0]             core_read_data;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wdec_reset_control #(
    .SLICES (SLICES)
  ) u_reset_control (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .core_reset       (core_reset),
    .north_reset      (north_reset),
    .north_reset_next (north_reset_next),
    .local_reset      (local_reset),
    .slice_rst_n      (slice_rst_n),
    .apb_reset        (apb_reset),
    .apb_core_reset   (apb_core_reset)
  );

  // ==========================================================================
  // Stream ingress and dispatch bus
  // ==========================================================================

  wdec_stream_ingress #(
    .SLICES (SLICES)
  ) u_stream_ingress (
    .clk            (core_clk),
    .reset          (north_reset),
    .reset_next     (north_reset_next),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .dispatch_valid (dispatch_valid[ROWS]),
    .dispatch_last  (dispatch_last[ROWS]),
    .dispatch_data  (dispatch_data[ROWS]),
    .buffer_return  (return_north[ROWS])
  );

  // Row r holds slices 2r and 2r+1, and row 0 is at the south edge. The bus
  // enters at the north, so row r has a valid bit for every slice from 0 to
  // 2r+1. Buffer returns climb the same rows back to the ingress.
  assign return_north[0] = '0;

  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    localparam int                WIDTH    = 2 * r + 2;
    localparam logic [SLICES-1:0] ROW_MASK = SLICES'(3) << (2 * r);

    logic [WIDTH-1:0] row_valid;
    logic [WIDTH-1:0] row_return;

    wdec_dispatch_stage #(
      .SLICES (WIDTH)
    ) u_dispatch (
      .clk        (core_clk),
      .reset      (local_reset[2*r]),
      .scan_en    (scan_en),
      .in_valid   (dispatch_valid[r+1][WIDTH-1:0]),
      .in_last    (dispatch_last[r+1]),
      .in_data    (dispatch_data[r+1]),
      .out_valid  (row_valid),
      .out_last   (dispatch_last[r]),
      .out_data   (dispatch_data[r]),
      .return_in  (WIDTH'(return_north[r] | (buffer_return & ROW_MASK))),
      .return_out (row_return)
    );

    assign dispatch_valid[r] = SLICES'(row_valid);
    assign return_north[r+1] = SLICES'(row_return);
  end

  // ==========================================================================
  // Slice feeders
  // ==========================================================================

  for (genvar k = 0; k < SLICES; k++) begin : gen_feeder
    wdec_slice_feeder u_feeder (
      .clk             (core_clk),
      .reset           (local_reset[k]),
      .scan_en         (scan_en),
      .bus_valid       (dispatch_valid[k/2][k]),
      .bus_last        (dispatch_last[k/2]),
      .bus_data        (dispatch_data[k/2]),
      .buffer_return   (buffer_return[k]),
      .slice_in_valid  (slice_in_valid[k]),
      .slice_in_kind   (slice_in_kind[2*k +: 2]),
      .slice_in_data   (slice_in_data[64*k +: 64]),
      .slice_in_credit (slice_in_credit[k]),
      .length_error    (length_error[k]),
      .header_error    (header_error[k])
    );
  end

  // ==========================================================================
  // Output collection
  // ==========================================================================

  // Three spine stages per slice and the link register: a slice output
  // register reaches wl_data in four cycles, the same for every slice.
  for (genvar k = 0; k < SLICES; k++) begin : gen_collect
    wdec_collect_stage u_capture (
      .clk       (core_clk),
      .reset     (local_reset[k]),
      .scan_en   (scan_en),
      .in_valid  (slice_out_valid[k]),
      .in_last   (slice_out_last[k]),
      .in_data   (slice_out_data[128*k +: 128]),
      .out_valid (capture_valid[k]),
      .out_last  (capture_last[k]),
      .out_data  (capture_data[128*k +: 128])
    );

    wdec_collect_stage u_middle (
      .clk       (core_clk),
      .reset     (local_reset[k]),
      .scan_en   (scan_en),
      .in_valid  (capture_valid[k]),
      .in_last   (capture_last[k]),
      .in_data   (capture_data[128*k +: 128]),
      .out_valid (middle_valid[k]),
      .out_last  (middle_last[k]),
      .out_data  (middle_data[128*k +: 128])
    );

    wdec_collect_stage u_south (
      .clk       (core_clk),
      .reset     (local_reset[k]),
      .scan_en   (scan_en),
      .in_valid  (middle_valid[k]),
      .in_last   (middle_last[k]),
      .in_data   (middle_data[128*k +: 128]),
      .out_valid (segment_valid[k]),
      .out_last  (segment_last[k]),
      .out_data  (segment_data[128*k +: 128])
    );
  end

  // ==========================================================================
  // Link control
  // ==========================================================================

  wdec_link_control #(
    .SLICES       (SLICES),
    .LINK_CREDITS (LINK_CREDITS),
    .ANSWER_DELAY (ANSWER_DELAY),
    .CREDIT_WIDTH (CREDIT_WIDTH)
  ) u_link_control (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .wl_credit         (wl_credit),
    .wl_valid          (wl_valid),
    .wl_seg_valid      (wl_seg_valid),
    .wl_seg_last       (wl_seg_last),
    .wl_data           (wl_data),
    .slice_out_avail   (slice_out_avail),
    .slice_out_release (slice_out_release),
    .segment_valid     (segment_valid),
    .segment_last      (segment_last),
    .segment_data      (segment_data),
    .credits           (link_credits)
  );

  // ==========================================================================
  // Control registers
  // ==========================================================================

  wdec_apb_regs u_apb_regs (
    .clk             (apb_pclk),
    .reset           (apb_reset),
    .core_in_reset   (apb_core_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data)
  );

  // The crossing's core side and the core registers sit in the north strip,
  // 800 um from the reset synchronizer at the south pin, so they take the
  // pipelined north reset, as the stream ingress does.
  wdec_apb_crossing u_apb_crossing (
    .apb_clk         (apb_pclk),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .core_clk        (core_clk),
    .core_reset      (north_reset),
    .core_access     (core_access),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_read_data  (core_read_data)
  );

  wdec_core_regs #(
    .SLICES       (SLICES),
    .CREDIT_WIDTH (CREDIT_WIDTH)
  ) u_core_regs (
    .clk          (core_clk),
    .reset        (north_reset),
    .access       (core_access),
    .write        (core_write),
    .address      (core_address),
    .write_data   (core_write_data),
    .read_data    (core_read_data),
    .slice_idle   (slice_idle),
    .link_credits (link_credits),
    .stream_ready (s_axis_tready),
    .segment_last (wl_seg_last),
    .length_error (length_error),
    .header_error (header_error)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chain c < 16 runs from scan_in[c] through a spine segment into slice
  // c/2 chain c%2, and from that slice chain back to a north register that
  // drives scan_out[c]. Chain 16 holds the apb_pclk registers. Scan insertion
  // stitches the flops, so in RTL every scan output is tied low and the scan
  // inputs have no load.
  assign slice_scan_in = '0;
  assign scan_out      = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_in, slice_scan_out};

endmodule
