// ============================================================================
// wdec_xcheck_tb.sv
// Four-state reset check of the cluster control outputs
// ============================================================================

`timescale 1ns/1ps

module wdec_xcheck_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  SLICES            = 8;
  localparam int  SCAN_CHAINS       = 17;
  localparam real CORE_PERIOD_NS    = 0.909;
  localparam real APB_PERIOD_NS     = 5.0;
  localparam real APB_PHASE_NS      = 1.3;

  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  APB_RESET_CYCLES  = 4;

  localparam int  IDLE_CYCLES       = 400;
  localparam int  BLOCK_TIMEOUT     = 8000;
  localparam int  APB_TIMEOUT       = 64;
  localparam int  REPORT_LIMIT      = 10;

  localparam int  BEAT_DEPTH        = 512;
  localparam int  SEGMENT_DEPTH     = 8192;

  localparam logic [7:0] ADDRESS_ID     = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  // Only the inputs are set at time 0. Every register of the design starts
  // unknown, which is the simulator's default.
  logic                   core_clk    = 1'b0;
  logic                   core_rst_n  = 1'b0;
  logic                   apb_pclk    = 1'b0;
  logic                   apb_presetn = 1'b0;

  logic [255:0]           s_axis_tdata  = '0;
  logic [2:0]             s_axis_tdest  = '0;
  logic                   s_axis_tvalid = 1'b0;
  logic                   s_axis_tlast  = 1'b0;
  wire                    s_axis_tready;

  logic                   apb_psel    = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite  = 1'b0;
  logic [7:0]             apb_paddr   = '0;
  logic [31:0]            apb_pwdata  = '0;
  wire  [31:0]            apb_prdata;
  wire                    apb_pready;
  wire                    apb_pslverr;

  wire                    wl_valid;
  wire  [SLICES-1:0]      wl_seg_valid;
  wire  [SLICES-1:0]      wl_seg_last;
  wire  [128*SLICES-1:0]  wl_data;
  logic                   wl_credit = 1'b0;

  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  wdec_cluster dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .wl_valid      (wl_valid),
    .wl_seg_valid  (wl_seg_valid),
    .wl_seg_last   (wl_seg_last),
    .wl_data       (wl_data),
    .wl_credit     (wl_credit),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  logic core_checked = 1'b0;
  logic apb_checked  = 1'b0;
  int   core_cycle   = 0;
  int   unknown_core = 0;
  int   unknown_apb  = 0;
  int   error_count  = 0;

  // Icarus 13 reports a concatenation wider than 32 bits as unknown in
  // $isunknown, so unknown bits are found by a reduction XOR instead.
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_checked && (^{s_axis_tready, wl_valid, wl_seg_valid, wl_seg_last, scan_out}) === 1'bx) begin
      unknown_core++;
      if (unknown_core <= REPORT_LIMIT)
        $display("XCHECK unknown at %0.3f ns: s_axis_tready %b wl_valid %b wl_seg_valid %b wl_seg_last %b scan_out %b",
                 $realtime, s_axis_tready, wl_valid, wl_seg_valid, wl_seg_last, scan_out);
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_checked && (^{apb_pready, apb_pslverr}) === 1'bx) begin
      unknown_apb++;
      if (unknown_apb <= REPORT_LIMIT)
        $display("XCHECK unknown at %0.3f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
    end
  end

  function automatic void fail(input string message);
    error_count++;
    $display("XCHECK error at %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Smoke case
  // ==========================================================================

  logic [259:0] beat_memory    [BEAT_DEPTH];
  logic [131:0] segment_memory [SEGMENT_DEPTH];
  logic [31:0]  count_memory   [2*SLICES];

  int           beat_base      [SLICES];
  int           beat_count     [SLICES];
  int           segment_base   [SLICES];
  int           segment_count  [SLICES];
  int           beats_sent     [SLICES];
  int           segments_seen  [SLICES];

  logic         stream_enable  = 1'b0;
  logic         offer_valid    = 1'b0;
  int           offer_slice    = 0;
  int           round_robin    = 0;
  int           credits_owed   = 0;

  task automatic load_smoke();
    int beat_total;
    int segment_total;
    for (int i = 0; i < 2*SLICES; i++)
      count_memory[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/smoke/counts.hex", count_memory);
    beat_total = 0;
    segment_total = 0;
    for (int k = 0; k < SLICES; k++) begin
      if ($isunknown(count_memory[k]) || $isunknown(count_memory[SLICES+k])
          || count_memory[k] == 32'hFFFF_FFFF || count_memory[SLICES+k] == 32'hFFFF_FFFF) begin
        fail("tests/cases/smoke/counts.hex missing or short");
        return;
      end
      beat_base[k] = beat_total;
      beat_count[k] = count_memory[k];
      segment_base[k] = segment_total;
      segment_count[k] = count_memory[SLICES+k];
      beat_total += beat_count[k];
      segment_total += segment_count[k];
      beats_sent[k] = 0;
      segments_seen[k] = 0;
    end
    if (beat_total == 0 || beat_total > BEAT_DEPTH || segment_total == 0 || segment_total > SEGMENT_DEPTH) begin
      fail($sformatf("smoke case of %0d beats and %0d segments does not fit", beat_total, segment_total));
      return;
    end
    $readmemh("tests/cases/smoke/beats.hex", beat_memory, 0, beat_total - 1);
    $readmemh("tests/cases/smoke/segments.hex", segment_memory, 0, segment_total - 1);
  endtask

  function automatic logic smoke_done();
    for (int k = 0; k < SLICES; k++)
      if (beats_sent[k] < beat_count[k] || segments_seen[k] < segment_count[k])
        return 1'b0;
    return 1'b1;
  endfunction

  // Stream source, beats of the slices in turn
  always @(posedge core_clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      beats_sent[offer_slice]++;
      offer_valid = 1'b0;
    end
    if (stream_enable && !offer_valid) begin
      for (int n = 0; n < SLICES; n++) begin
        int k;
        k = (round_robin + n) % SLICES;
        if (!offer_valid && beats_sent[k] < beat_count[k]) begin
          offer_valid = 1'b1;
          offer_slice = k;
          round_robin = (k + 1) % SLICES;
        end
      end
    end
    s_axis_tvalid <= offer_valid;
    if (offer_valid)
      {s_axis_tlast, s_axis_tdest, s_axis_tdata} <= beat_memory[beat_base[offer_slice] + beats_sent[offer_slice]];
  end

  // Link receiver, one credit returned in the cycle after each beat
  always @(posedge core_clk) begin
    if (core_checked && wl_valid === 1'b1) begin
      credits_owed++;
      for (int k = 0; k < SLICES; k++)
        if (wl_seg_valid[k] === 1'b1) begin
          if (segments_seen[k] >= segment_count[k])
            fail($sformatf("slice %0d: segment beyond the %0d expected", k, segment_count[k]));
          else if ({wl_seg_last[k], wl_data[128*k +: 128]} !== segment_memory[segment_base[k] + segments_seen[k]][128:0])
            fail($sformatf("slice %0d segment %0d differs from the model", k, segments_seen[k]));
          segments_seen[k]++;
        end
    end
    if (credits_owed > 0) begin
      credits_owed--;
      wl_credit <= 1'b1;
    end else begin
      wl_credit <= 1'b0;
    end
  end

  // ==========================================================================
  // APB read
  // ==========================================================================

  task automatic apb_read(input logic [7:0] address);
    int waits;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_TIMEOUT);
    if (apb_pready !== 1'b1)
      fail($sformatf("APB read of %02h did not complete", address));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int start;
    int segments;

    for (int k = 0; k < SLICES; k++) begin
      beat_count[k] = 0;
      segment_count[k] = 0;
      beats_sent[k] = 0;
      segments_seen[k] = 0;
    end

    // both resets from time 0 at their minimum lengths, each released a
    // quarter period after its last counted edge
    fork
      begin
        fork
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        join
        #(CORE_PERIOD_NS / 4.0);
        core_rst_n = 1'b1;
        @(posedge core_clk);
        core_checked = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        #(APB_PERIOD_NS / 4.0);
        apb_presetn = 1'b1;
        @(posedge apb_pclk);
        apb_checked = 1'b1;
      end
    join
    $display("XCHECK resets released, core at %0.3f ns", $realtime);

    // idle, with a read from each domain
    repeat (IDLE_CYCLES / 2) @(posedge core_clk);
    apb_read(ADDRESS_ID);
    apb_read(ADDRESS_STATUS);
    repeat (IDLE_CYCLES / 2) @(posedge core_clk);
    $display("XCHECK idle done at %0.3f ns", $realtime);

    // one smoke block on each of its slices
    load_smoke();
    stream_enable = 1'b1;
    start = core_cycle;
    while (!smoke_done() && core_cycle - start < BLOCK_TIMEOUT)
      @(posedge core_clk);
    if (!smoke_done())
      fail($sformatf("smoke case not done after %0d cycles", BLOCK_TIMEOUT));
    repeat (64) @(posedge core_clk);
    apb_read(ADDRESS_STATUS);
    segments = 0;
    for (int k = 0; k < SLICES; k++)
      segments += segments_seen[k];
    $display("XCHECK smoke done at %0.3f ns after %0d core cycles, %0d segments", $realtime, core_cycle - start,
             segments);

    if (unknown_core == 0 && unknown_apb == 0 && error_count == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d core_clk and %0d apb_pclk cycles with an unknown control output, %0d errors",
               unknown_core, unknown_apb, error_count);
    $finish;
  end

endmodule
