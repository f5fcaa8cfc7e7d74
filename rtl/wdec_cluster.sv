// ============================================================================
// wdec_cluster.sv
// Weight decompression cluster top
// ============================================================================

module wdec_cluster #(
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
  input  logic          wl_credit
);

  logic [7:0]    slice_rst_n;
  logic [7:0]    slice_in_valid;
  logic [15:0]   slice_in_kind;
  logic [511:0]  slice_in_data;
  logic [7:0]    slice_in_credit;
  logic [7:0]    slice_out_release;
  logic [7:0]    slice_out_avail;
  logic [7:0]    slice_out_valid;
  logic [7:0]    slice_out_last;
  logic [1023:0] slice_out_data;
  logic [7:0]    slice_idle;
  logic [15:0]   slice_scan_in;
  logic [15:0]   slice_scan_out;

  // ==========================================================================
  // Spine
  // ==========================================================================

  wdec_spine #(
    .LINK_CREDITS (LINK_CREDITS)
  ) u_spine (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tdest      (s_axis_tdest),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .wl_valid          (wl_valid),
    .wl_seg_valid      (wl_seg_valid),
    .wl_seg_last       (wl_seg_last),
    .wl_data           (wl_data),
    .wl_credit         (wl_credit),
    .slice_rst_n       (slice_rst_n),
    .slice_in_valid    (slice_in_valid),
    .slice_in_kind     (slice_in_kind),
    .slice_in_data     (slice_in_data),
    .slice_in_credit   (slice_in_credit),
    .slice_out_release (slice_out_release),
    .slice_out_avail   (slice_out_avail),
    .slice_out_valid   (slice_out_valid),
    .slice_out_last    (slice_out_last),
    .slice_out_data    (slice_out_data),
    .slice_idle        (slice_idle),
    .slice_scan_in     (slice_scan_in),
    .slice_scan_out    (slice_scan_out)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Slice k sits in row k/2 from the south, west when k is even
  wdec_slice u_slice0 (
    .clk         (core_clk),
    .rst_n       (slice_rst_n[0]),
    .in_valid    (slice_in_valid[0]),
    .in_kind     (slice_in_kind[1:0]),
    .in_data     (slice_in_data[63:0]),
    .in_credit   (slice_in_credit[0]),
    .out_release (slice_out_release[0]),
    .out_avail   (slice_out_avail[0]),
    .out_valid   (slice_out_valid[0]),
    .out_last    (slice_out_last[0]),
    .out_data    (slice_out_data[127:0]),
    .idle        (slice_idle[0]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[1:0]),
    .scan_out    (slice_scan_out[1:0])
  );

  wdec_slice u_slice1 (
    .clk         (core_clk),
    .rst_n       (slice_rst_n[1]),
    .in_valid    (slice_in_valid[1]),
    .in_kind     (slice_in_kind[3:2]),
    .in_data     (slice_in_data[127:64]),
    .in_credit   (slice_in_credit[1]),
    .out_release (slice_out_release[1]),
    .out_avail   (slice_out_avail[1]),
    .out_valid   (slice_out_valid[1]),
    .out_last    (slice_out_last[1]),
    .out_data    (slice_out_data[255:128]),
    .idle        (slice_idle[1]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[3:2]),
    .scan_out    (slice_scan_out[3:2])
  );

  wdec_slice u_slice2 (
    .clk         (core_clk),
    .rst_n       (slice_rst_n[2]),
    .in_valid    (slice_in_valid[2]),
    .in_kind     (slice_in_kind[5:4]),
    .in_data     (slice_in_data[191:128]),
    .in_credit   (slice_in_credit[2]),
    .out_release (slice_out_release[2]),
    .out_avail   (slice_out_avail[2]),
    .out_valid   (slice_out_valid[2]),
    .out_last    (slice_out_last[2]),
    .out_data    (slice_out_data[383:256]),
    .idle        (slice_idle[2]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[5:4]),
    .scan_out    (slice_scan_out[5:4])
  );

  wdec_slice u_slice3 (
    .clk         (core_clk),
    .rst_n       (slice_rst_n[3]),
    .in_valid    (slice_in_valid[3]),
    .in_kind     (slice_in_kind[7:6]),
    .in_data     (slice_in_data[255:192]),
    .in_credit   (slice_in_credit[3]),
    .out_release (slice_out_release[3]),
    .out_avail   (slice_out_avail[3]),
    .out_valid   (slice_out_valid[3]),
    .out_last    (slice_out_last[3]),
    .out_data    (slice_out_data[511:384]),
    .idle        (slice_idle[3]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[7:6]),
    .scan_out    (slice_scan_out[7:6])
  );

  wdec_slice u_slice4 (
    .clk         (core_clk),
    .rst_n       (slice_rst_n[4]),
    .in_valid    (slice_in_valid[4]),
    .in_kind     (slice_in_kind[9:8]),
    .in_data     (slice_in_data[319:256]),
    .in_credit   (slice_in_credit[4]),
    .out_release (slice_out_release[4]),
    .out_avail   (slice_out_avail[4]),
    .out_valid   (slice_out_valid[4]),
    .out_last    (slice_out_last[4]),
    .out_data    (slice_out_data[639:512]),
    .idle        (slice_idle[4]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[9:8]),
    .scan_out    (slice_scan_out[9:8])
  );

  wdec_slice u_slice5 (
    .clk         (core_clk),
    .rst_n       (slice_rst_n[5]),
    .in_valid    (slice_in_valid[5]),
    .in_kind     (slice_in_kind[11:10]),
    .in_data     (slice_in_data[383:320]),
    .in_credit   (slice_in_credit[5]),
    .out_release (slice_out_release[5]),
    .out_avail   (slice_out_avail[5]),
    .out_valid   (slice_out_valid[5]),
    .out_last    (slice_out_last[5]),
    .out_data    (slice_out_data[767:640]),
    .idle        (slice_idle[5]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[11:10]),
    .scan_out    (slice_scan_out[11:10])
  );

  wdec_slice u_slice6 (
    .clk         (core_clk),
    .rst_n       (slice_rst_n[6]),
    .in_valid    (slice_in_valid[6]),
    .in_kind     (slice_in_kind[13:12]),
    .in_data     (slice_in_data[447:384]),
    .in_credit   (slice_in_credit[6]),
    .out_release (slice_out_release[6]),
    .out_avail   (slice_out_avail[6]),
    .out_valid   (slice_out_valid[6]),
    .out_last    (slice_out_last[6]),
    .out_data    (slice_out_data[895:768]),
    .idle        (slice_idle[6]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[13:12]),
    .scan_out    (slice_scan_out[13:12])
  );

  wdec_slice u_slice7 (
    .clk         (core_clk),
    .rst_n       (slice_rst_n[7]),
    .in_valid    (slice_in_valid[7]),
    .in_kind     (slice_in_kind[15:14]),
    .in_data     (slice_in_data[511:448]),
    .in_credit   (slice_in_credit[7]),
    .out_release (slice_out_release[7]),
    .out_avail   (slice_out_avail[7]),
    .out_valid   (slice_out_valid[7]),
    .out_last    (slice_out_last[7]),
    .out_data    (slice_out_data[1023:896]),
    .idle        (slice_idle[7]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[15:14]),
    .scan_out    (slice_scan_out[15:14])
  );

endmodule
