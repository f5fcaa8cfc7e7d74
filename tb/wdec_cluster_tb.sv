// ============================================================================
// wdec_cluster_tb.sv
// Self-checking top-level testbench of the cluster
// ============================================================================

`timescale 1ns/1ps

module wdec_cluster_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          SLICES             = 8;
  localparam int          LINK_CREDITS       = 16;
  localparam int          SCAN_CHAINS        = 17;
  localparam int          SEGMENTS_PER_BLOCK = 512;
  localparam int          DATA_BEATS         = 32;
  localparam int          BEAT_DEPTH         = 8192;
  localparam int          SEGMENT_DEPTH      = 65536;
  localparam int          CYCLE_LOG_DEPTH    = 65536;

  localparam real         APB_PERIOD_NS      = 5.0;
  localparam real         APB_PHASE_NS       = 1.3;
  localparam int          APB_TIMEOUT        = 64;
  localparam int          APB_AT_ONCE_WAITS  = 1;

  localparam int          STALL_LIMIT        = 3000;
  localparam int          WATCHDOG_CYCLES    = 60000;
  localparam int          MAX_ERRORS         = 20;
  localparam int          STEADY_MARGIN      = 16;

  localparam int          CORE_RESET_CYCLES  = 32;
  localparam int          APB_RESET_CYCLES   = 4;

  // Full-rate core reset: cycles in a row with a segment from every slice before it
  localparam int          FULL_RATE_CYCLES   = 32;

  // Single-slice input rate. Slice 0 sits in row 0, whose holding-buffer loop is
  // 1 + D + 4 + 1 + U = 1 + 4 + 4 + 1 + 4 = 14 cycles, the longest of the
  // cluster. Two credits per holding buffer then give at least two beats per
  // 14 cycles.
  localparam int          SINGLE_SLICE       = 0;
  localparam real         SINGLE_SLICE_BOUND = 2.0 / 14.0;
  localparam int          SINGLE_WINDOW_MIN  = 200;
  localparam int          ACCEPT_LOG_DEPTH   = 256;

  // ERRORS write racing with a new error. The acknowledge passes two apb_pclk
  // flops before apb_pready rises, so the clear takes effect at least two
  // apb_pclk periods before the bench sees the transfer end. An invalid header
  // taken after that point must leave ERRORS[8] set. Slice 7 sits in row 3,
  // nearest the stream input, so its error follows the header most closely.
  localparam int          RACE_SLICE         = 7;
  localparam int          RACE_STEPS         = 64;
  localparam real         RACE_MARGIN_NS     = 2.0 * APB_PERIOD_NS;

  // Port reaction to core_rst_n, counted in core_clk edges at the bench. Entry allows a two-flop
  // synchronizer, two reset pipeline stages and the output register; exit allows the synchronizer.
  localparam int          RESET_ENTRY_EDGES  = 6;
  localparam int          RESET_EXIT_EDGES   = 3;
  localparam int          RESET_READY_EDGES  = 16;

  // Register map
  localparam logic [7:0]  ADDRESS_ID         = 8'h00;
  localparam logic [7:0]  ADDRESS_SCRATCH    = 8'h04;
  localparam logic [7:0]  ADDRESS_STATUS     = 8'h08;
  localparam logic [7:0]  ADDRESS_BLOCKS     = 8'h0C;
  localparam logic [7:0]  ADDRESS_ERRORS     = 8'h10;
  localparam logic [7:0]  ADDRESS_RESET      = 8'h14;
  localparam logic [7:0]  ADDRESS_LAST       = 8'h14;
  localparam logic [31:0] ID_VALUE           = 32'h5744_4301;
  localparam logic [31:0] SCRATCH_RESET      = 32'h0000_0000;
  localparam logic [31:0] STATUS_IDLE        = {15'd0, 1'b1, 8'(LINK_CREDITS), 8'hFF};

  // Stream packet types
  localparam logic [3:0]  TYPE_BLOCK         = 4'd1;
  localparam logic [3:0]  TYPE_SIGN          = 4'd2;

  // Credit return modes
  localparam int          CREDIT_PROMPT      = 0;
  localparam int          CREDIT_BURSTY      = 1;
  localparam int          CREDIT_SLOW        = 2;
  localparam int          CREDIT_DELAYED     = 3;

  // Delayed receiver: each credit returns 1 to CREDIT_DELAY_MAX cycles after its beat, in beat order
  localparam int          CREDIT_DELAY_MAX   = 4;

  // STATUS reads while slice 0 alone streams, from its segment STATUS_READ_START on
  localparam int          STATUS_PASSES      = 3;
  localparam int          STATUS_READ_START  = 100;
  localparam int          STATUS_MIN_READS   = 8;

  // Slow receiver: one credit every SLOW_CREDIT_PERIOD cycles while some slice's output is in the
  // last SLOW_SEGMENTS segments of a block. The slices then stall for most of each block end, long
  // enough for a third block to fill the freed bank and commit before the second block starts.
  localparam int          SLOW_CREDIT_PERIOD = 48;
  localparam int          SLOW_SEGMENTS      = 112;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic                   core_clk;
  logic                   core_rst_n;
  logic                   apb_pclk;
  logic                   apb_presetn;

  logic [255:0]           s_axis_tdata;
  logic [2:0]             s_axis_tdest;
  logic                   s_axis_tvalid;
  logic                   s_axis_tlast;
  wire                    s_axis_tready;

  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [7:0]             apb_paddr;
  logic [31:0]            apb_pwdata;
  wire  [31:0]            apb_prdata;
  wire                    apb_pready;
  wire                    apb_pslverr;

  wire                    wl_valid;
  wire  [SLICES-1:0]      wl_seg_valid;
  wire  [SLICES-1:0]      wl_seg_last;
  wire  [128*SLICES-1:0]  wl_data;
  logic                   wl_credit;

  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

  real                    core_period_ns;

  initial begin
    core_period_ns = 0.909;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.909;
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #(APB_PHASE_NS);
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = ~apb_pclk;
    end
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
  // Run state and reporting
  // ==========================================================================

  string                  test_name;
  string                  case_name;
  int                     seed;
  int                     error_count;
  int                     core_cycle;
  int                     traffic_start_cycle;
  int unsigned            random_state;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL %s: cycle %0d (%0.1f ns): %s", test_name, core_cycle, $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: %0d errors, stopping", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%s: cycle %0d: %s", test_name, core_cycle, message);
  endfunction

  // xorshift32, so that a run does not depend on the simulator's own generator
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycle - traffic_start_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [259:0]           beat_memory    [BEAT_DEPTH];
  logic [131:0]           segment_memory [SEGMENT_DEPTH];
  logic [31:0]            count_memory   [2*SLICES];

  int                     beat_base      [SLICES];
  int                     beat_count     [SLICES];
  int                     segment_base   [SLICES];
  int                     segment_count  [SLICES];
  int                     block_end      [SLICES][$];
  logic [8:0]             expected_errors;
  int                     expected_blocks;

  task automatic load_case(input string name);
    string directory;
    int    beat_total;
    int    segment_total;
    directory = {"tests/cases/", name, "/"};
    for (int i = 0; i < 2*SLICES; i++)
      count_memory[i] = 32'hFFFF_FFFF;
    $readmemh({directory, "counts.hex"}, count_memory);
    $readmemh({directory, "beats.hex"}, beat_memory);
    $readmemh({directory, "segments.hex"}, segment_memory);

    beat_total = 0;
    segment_total = 0;
    for (int k = 0; k < SLICES; k++) begin
      if (count_memory[k] == 32'hFFFF_FFFF || count_memory[SLICES+k] == 32'hFFFF_FFFF) begin
        fail({"case ", name, ": counts.hex missing or short"});
        finish_run();
      end
      beat_base[k] = beat_total;
      beat_count[k] = int'(count_memory[k]);
      segment_base[k] = segment_total;
      segment_count[k] = int'(count_memory[SLICES+k]);
      beat_total += beat_count[k];
      segment_total += segment_count[k];
    end
    if (beat_total == 0 || beat_total > BEAT_DEPTH || segment_total > SEGMENT_DEPTH) begin
      fail($sformatf("case %s: %0d beats and %0d segments do not fit the bench", name, beat_total, segment_total));
      finish_run();
    end
    scan_case();
    note($sformatf("case %s: %0d beats, %0d segments, %0d blocks, expected errors %03h",
                   name, beat_total, segment_total, expected_blocks, expected_errors));
  endtask

  // Packet structure: block ends for paced runs, error bits and block count for the register checks
  function automatic void scan_case();
    expected_errors = '0;
    expected_blocks = 0;
    for (int k = 0; k < SLICES; k++) begin
      logic        packet_start;
      logic [3:0]  packet_type;
      int          data_beats;
      block_end[k].delete();
      packet_start = 1'b1;
      packet_type = '0;
      data_beats = 0;
      for (int i = 0; i < beat_count[k]; i++) begin
        logic [259:0] beat;
        beat = beat_memory[beat_base[k] + i];
        if (beat[258:256] != 3'(k))
          fail($sformatf("case beat %0d of slice %0d has tdest %0d", i, k, beat[258:256]));
        if (packet_start) begin
          packet_type = beat[3:0];
          data_beats = 0;
        end else begin
          data_beats++;
        end
        packet_start = beat[259];
        if (beat[259]) begin
          if (packet_type == TYPE_BLOCK) begin
            block_end[k].push_back(i + 1);
            if (data_beats != DATA_BEATS)
              expected_errors[k] = 1'b1;
          end else if (packet_type != TYPE_SIGN) begin
            expected_errors[8] = 1'b1;
          end
        end
      end
      if (!packet_start)
        fail($sformatf("case ends inside a packet of slice %0d", k));
      for (int i = 0; i < segment_count[k]; i++)
        if (segment_memory[segment_base[k] + i][128])
          expected_blocks++;
    end
  endfunction

  // ==========================================================================
  // Stream source and link receiver
  // ==========================================================================

  // traffic control, set by the test program
  logic                   traffic_enable;
  logic                   loop_mode;
  int                     case_passes;
  logic                   finish_request;
  logic                   paced_mode;
  int                     gap_percent;
  int                     bunch_slice;
  int                     bunch_length;
  int                     credit_mode;
  logic                   credit_hold;
  int                     stagger_cycles;
  int                     paced_offset   [SLICES][4];
  logic [SLICES-1:0]      slice_enable;

  // single beat offered outside the case data
  logic                   inject_request;
  logic [259:0]           inject_beat;
  logic                   offer_inject;
  real                    inject_accept_ns;

  // source state
  int                     beat_limit     [SLICES];
  int                     beats_sent     [SLICES];
  int                     priority_beats [SLICES];
  int                     round_robin;
  int                     bunch_left;
  logic                   offer_valid;
  int                     offer_slice;
  int                     stream_waits;
  int                     bunch_waits;
  int                     accept_cycle   [ACCEPT_LOG_DEPTH];

  // receiver state
  int                     segment_target [SLICES];
  int                     segments_seen  [SLICES];
  int                     first_segment  [SLICES];
  int                     last_segment   [SLICES];
  int                     block_first    [SLICES];
  int                     paced_release  [SLICES];
  int                     paced_block    [SLICES];
  int                     paced_sent     [SLICES];
  int                     paced_last     [SLICES];
  int                     receiver_fill;
  int                     link_beats;
  int                     credits_returned;
  int                     blocks_seen;
  int                     burst_left;
  int                     pause_left;
  int                     last_credit_cycle;
  int                     slow_credits;
  int                     credit_due     [$];
  int                     segments_in_cycle [CYCLE_LOG_DEPTH];
  int                     full_rate_cycles;
  real                    cycle_start_ns;

  // reset tracking
  int                     reset_low_edges;
  int                     reset_high_edges;
  int                     core_resets;
  logic                   ready_seen;
  int                     last_progress_cycle;

  function automatic void restart_traffic();
    for (int k = 0; k < SLICES; k++) begin
      beats_sent[k] = 0;
      segments_seen[k] = 0;
      priority_beats[k] = 0;
      first_segment[k] = -1;
      last_segment[k] = -1;
      block_first[k] = -1;
      paced_release[k] = -1;
      paced_block[k] = 0;
      paced_sent[k] = -1;
      paced_last[k] = -1;
      if (paced_mode || !slice_enable[k])
        beat_limit[k] = 0;
      else if (loop_mode)
        beat_limit[k] = (beat_count[k] == 0) ? 0 : 32'h7FFF_FFFF;
      else
        beat_limit[k] = case_passes * beat_count[k];
      if (!slice_enable[k])
        segment_target[k] = 0;
      else
        segment_target[k] = loop_mode ? 32'h7FFF_FFFF : case_passes * segment_count[k];
    end
    round_robin = 0;
    bunch_left = 0;
    offer_valid = 1'b0;
    offer_inject = 1'b0;
    inject_request = 1'b0;
    receiver_fill = 0;
    link_beats = 0;
    credits_returned = 0;
    blocks_seen = 0;
    burst_left = 0;
    pause_left = 0;
    last_credit_cycle = 0;
    slow_credits = 0;
    credit_due.delete();
  endfunction

  // close the current pass of every slice so that the run can end
  function automatic void close_passes();
    if (!loop_mode)
      return;
    for (int k = 0; k < SLICES; k++) begin
      int passes;
      if (beat_count[k] == 0) begin
        beat_limit[k] = 0;
        segment_target[k] = 0;
      end else begin
        passes = (beats_sent[k] + beat_count[k] - 1) / beat_count[k];
        if (offer_valid && offer_slice == k && beats_sent[k] % beat_count[k] == 0)
          passes++;
        beat_limit[k] = passes * beat_count[k];
        segment_target[k] = passes * segment_count[k];
      end
    end
  endfunction

  function automatic logic slow_zone();
    for (int k = 0; k < SLICES; k++)
      if (segments_seen[k] < segment_target[k]
          && segments_seen[k] % SEGMENTS_PER_BLOCK >= SEGMENTS_PER_BLOCK - SLOW_SEGMENTS)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int choose_slice();
    for (int k = 0; k < SLICES; k++)
      if (priority_beats[k] > 0 && beats_sent[k] < beat_limit[k])
        return k;
    if (bunch_slice >= 0 && bunch_left > 0 && beats_sent[bunch_slice] < beat_limit[bunch_slice])
      return bunch_slice;
    for (int n = 0; n < SLICES; n++) begin
      int k;
      k = (round_robin + n) % SLICES;
      if (beats_sent[k] < beat_limit[k]) begin
        round_robin = (k + 1) % SLICES;
        if (k == bunch_slice)
          bunch_left = bunch_length;
        return k;
      end
    end
    return -1;
  endfunction

  function automatic logic [259:0] beat_of(input int k, input int sent);
    return beat_memory[beat_base[k] + sent % beat_count[k]];
  endfunction

  function automatic logic traffic_done();
    if (receiver_fill != 0 || offer_valid)
      return 1'b0;
    for (int k = 0; k < SLICES; k++)
      if (beats_sent[k] < beat_limit[k] || segments_seen[k] < segment_target[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_segment(input int k);
    logic [128:0] expected;
    logic [128:0] actual;
    actual = {wl_seg_last[k], wl_data[128*k +: 128]};
    if (segment_count[k] == 0 || segments_seen[k] >= segment_target[k]) begin
      fail($sformatf("slice %0d: segment %0d beyond the %0d expected (last %b data %032h)",
                     k, segments_seen[k], segment_target[k], actual[128], actual[127:0]));
      return;
    end
    expected = segment_memory[segment_base[k] + segments_seen[k] % segment_count[k]][128:0];
    if (actual !== expected)
      fail($sformatf("slice %0d segment %0d (block %0d, index %0d): expected last %b data %032h, got last %b data %032h",
                     k, segments_seen[k], segments_seen[k] / SEGMENTS_PER_BLOCK,
                     segments_seen[k] % SEGMENTS_PER_BLOCK,
                     expected[128], expected[127:0], actual[128], actual[127:0]));
    if (first_segment[k] < 0)
      first_segment[k] = core_cycle;
    last_segment[k] = core_cycle;
    if (segments_seen[k] % SEGMENTS_PER_BLOCK == 0)
      block_first[k] = core_cycle;
    if (actual[128]) begin
      blocks_seen++;
      if (paced_mode && paced_sent[k] >= 0)
        paced_report(k, paced_sent[k] - core_cycle);
      paced_sent[k] = -1;
      paced_last[k] = core_cycle;
    end
    segments_seen[k]++;
    last_progress_cycle = core_cycle;
  endfunction

  // Paced release: slice k's next block leaves the bench at an offset from the predicted cycle of
  // the previous block's last segment at the link, so that it reaches the slice around its return
  // to idle. Offsets sweep across slices and blocks.
  function automatic void paced_schedule(input int k);
    int blocks;
    int next_block;
    blocks = block_end[k].size();
    next_block = paced_block[k] + 1;
    if (blocks == 0 || next_block >= 2 * blocks)
      return;
    paced_release[k] = block_first[k] + SEGMENTS_PER_BLOCK - 1 + paced_offset[k][paced_block[k] % 4];
  endfunction

  function automatic void paced_report(input int k, input int offset);
    note($sformatf("slice %0d: block %0d released %0d cycles from the last segment of block %0d", k,
                   paced_block[k], offset, paced_block[k] - 1));
  endfunction

  function automatic void paced_open(input int k);
    int blocks;
    int pass;
    blocks = block_end[k].size();
    pass = paced_block[k] / blocks;
    beat_limit[k] = pass * beat_count[k] + block_end[k][paced_block[k] % blocks];
    priority_beats[k] = 2;
  endfunction

  always @(posedge core_clk) begin
    int segments_now;
    core_cycle++;

    // Core reset
    if (!core_rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
      ready_seen = 1'b0;
      if (reset_low_edges == 1) begin
        core_resets++;
        restart_traffic();
      end
      if (reset_low_edges >= RESET_ENTRY_EDGES) begin
        if (s_axis_tready)
          fail($sformatf("s_axis_tready high %0d edges into core reset", reset_low_edges));
        if (wl_valid || wl_seg_valid != '0)
          fail($sformatf("wl_valid %b wl_seg_valid %02h %0d edges into core reset", wl_valid, wl_seg_valid,
                         reset_low_edges));
      end

      // Offer the first beat of the restarted stream through the reset, so that it is also offered
      // in the first cycle after the reset ends. Beats taken before the reset has acted are lost.
      if (traffic_enable && reset_low_edges >= RESET_ENTRY_EDGES - 1 && !offer_valid) begin
        int k;
        k = choose_slice();
        if (k >= 0) begin
          offer_valid = 1'b1;
          offer_slice = k;
        end
      end
      s_axis_tvalid <= offer_valid && reset_low_edges >= RESET_ENTRY_EDGES - 1;
      if (offer_valid)
        {s_axis_tlast, s_axis_tdest, s_axis_tdata} <= beat_of(offer_slice, beats_sent[offer_slice]);

      // The receiver empties itself in the reset. It returns a credit on each of the first
      // LINK_CREDITS edges of the reset, as many as a full receiver holds, and none after, so that
      // no credit pulse is in flight when core_rst_n rises (every core reset here lasts at least
      // 2 * LINK_CREDITS edges, which the exit below checks). The cluster ignores wl_credit during
      // a core reset and holds LINK_CREDITS credits after it: the backpressure run's link beats
      // and every STATUS read of the idle cluster check that.
      wl_credit <= reset_low_edges <= LINK_CREDITS;
      full_rate_cycles = 0;
      last_progress_cycle = core_cycle;
    end else begin
      reset_high_edges++;
      if (core_resets > 0 && reset_high_edges == 1 && reset_low_edges < 2 * LINK_CREDITS)
        fail($sformatf("core reset of %0d edges, shorter than the receiver's credit return in it", reset_low_edges));
      if (core_resets > 0 && reset_high_edges <= RESET_EXIT_EDGES) begin
        if (s_axis_tready)
          fail($sformatf("s_axis_tready high %0d edges after core reset", reset_high_edges));
        if (wl_valid || wl_seg_valid != '0)
          fail($sformatf("wl_valid %b wl_seg_valid %02h %0d edges after core reset", wl_valid, wl_seg_valid,
                         reset_high_edges));
      end
      if (s_axis_tready)
        ready_seen = 1'b1;
      if (core_resets > 0 && reset_high_edges == RESET_READY_EDGES && !ready_seen)
        fail($sformatf("s_axis_tready still low %0d edges after core reset", RESET_READY_EDGES));
      reset_low_edges = 0;

      // Stream source
      if (s_axis_tvalid && s_axis_tready && offer_inject) begin
        inject_accept_ns = $realtime;
        last_progress_cycle = core_cycle;
        offer_inject = 1'b0;
        offer_valid = 1'b0;
      end else if (s_axis_tvalid && s_axis_tready) begin
        if (!offer_valid)
          fail("bench accepted a beat it did not offer");
        if (offer_slice == SINGLE_SLICE && beats_sent[offer_slice] < ACCEPT_LOG_DEPTH)
          accept_cycle[beats_sent[offer_slice]] = core_cycle;
        beats_sent[offer_slice]++;
        if (priority_beats[offer_slice] > 0)
          priority_beats[offer_slice]--;
        if (offer_slice == bunch_slice && bunch_left > 0)
          bunch_left--;
        offer_valid = 1'b0;
        last_progress_cycle = core_cycle;
      end else if (s_axis_tvalid) begin
        stream_waits++;
        if (bunch_left > 0)
          bunch_waits++;
      end

      if (finish_request) begin
        close_passes();
        finish_request = 1'b0;
      end

      if (paced_mode && traffic_enable)
        for (int k = 0; k < SLICES; k++) begin
          if (paced_block[k] == 0 && beat_limit[k] == 0 && beat_count[k] > 0 && block_end[k].size() > 0
              && core_cycle - traffic_start_cycle >= k * stagger_cycles)
            paced_open(k);
          if (paced_release[k] >= 0 && core_cycle >= paced_release[k]) begin
            paced_release[k] = -1;
            paced_block[k]++;
            if (segments_seen[k] >= paced_block[k] * SEGMENTS_PER_BLOCK)
              paced_report(k, core_cycle - paced_last[k]);
            else
              paced_sent[k] = core_cycle;
            paced_open(k);
          end
        end

      if (inject_request && !offer_valid) begin
        offer_valid = 1'b1;
        offer_inject = 1'b1;
        inject_request = 1'b0;
      end else if (traffic_enable && !offer_valid && random_range(0, 99) >= gap_percent) begin
        int k;
        k = choose_slice();
        if (k >= 0) begin
          offer_valid = 1'b1;
          offer_slice = k;
        end
      end
      s_axis_tvalid <= offer_valid;
      if (offer_valid && offer_inject)
        {s_axis_tlast, s_axis_tdest, s_axis_tdata} <= inject_beat;
      else if (offer_valid)
        {s_axis_tlast, s_axis_tdest, s_axis_tdata} <= beat_of(offer_slice, beats_sent[offer_slice]);

      // Link receiver
      segments_now = 0;
      if (wl_valid !== (wl_seg_valid != '0))
        fail($sformatf("wl_valid %b with wl_seg_valid %02h", wl_valid, wl_seg_valid));
      if (wl_valid) begin
        receiver_fill++;
        link_beats++;
        if (receiver_fill > LINK_CREDITS)
          fail($sformatf("link beat beyond the grant: %0d beats held by the receiver, %0d credits",
                         receiver_fill, LINK_CREDITS));
        for (int k = 0; k < SLICES; k++)
          if (wl_seg_valid[k]) begin
            check_segment(k);
            segments_now++;
          end
        if (credit_mode == CREDIT_DELAYED) begin
          int due;
          due = core_cycle + random_range(0, CREDIT_DELAY_MAX - 1);
          if (credit_due.size() > 0 && due <= credit_due[$])
            due = credit_due[$] + 1;
          credit_due.push_back(due);
        end
      end
      if (core_cycle < CYCLE_LOG_DEPTH)
        segments_in_cycle[core_cycle] = segments_now;
      if (wl_seg_valid == '1)
        full_rate_cycles++;
      else
        full_rate_cycles = 0;

      for (int k = 0; k < SLICES; k++)
        if (paced_mode && segments_now > 0 && block_first[k] == core_cycle && paced_release[k] < 0)
          paced_schedule(k);

      // Credit return: one wl_credit pulse per beat removed from the receiver
      if (receiver_fill > 0 && credit_mode == CREDIT_PROMPT && !credit_hold) begin
        receiver_fill--;
        credits_returned++;
        wl_credit <= 1'b1;
      end else if (receiver_fill > 0 && credit_mode == CREDIT_BURSTY && !credit_hold) begin
        if (burst_left == 0 && pause_left == 0) begin
          pause_left = random_range(0, 24);
          burst_left = random_range(1, 12);
        end
        if (pause_left > 0) begin
          pause_left--;
          wl_credit <= 1'b0;
        end else begin
          burst_left--;
          receiver_fill--;
          credits_returned++;
          wl_credit <= 1'b1;
        end
      end else if (credit_due.size() > 0 && credit_due[0] <= core_cycle && credit_mode == CREDIT_DELAYED
                   && !credit_hold) begin
        void'(credit_due.pop_front());
        receiver_fill--;
        credits_returned++;
        wl_credit <= 1'b1;
      end else if (receiver_fill > 0 && credit_mode == CREDIT_SLOW && !credit_hold
                   && (!slow_zone() || core_cycle - last_credit_cycle >= SLOW_CREDIT_PERIOD)) begin
        if (slow_zone())
          slow_credits++;
        receiver_fill--;
        credits_returned++;
        last_credit_cycle = core_cycle;
        wl_credit <= 1'b1;
      end else begin
        wl_credit <= 1'b0;
      end
    end

    // Watchdogs
    if (core_cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: run did not end");
      finish_run();
    end
    if (traffic_enable && !traffic_done() && core_cycle - last_progress_cycle > STALL_LIMIT) begin
      string state;
      state = "";
      for (int k = 0; k < SLICES; k++)
        state = {state, $sformatf(" [%0d: beats %0d/%0d segments %0d/%0d]", k, beats_sent[k],
                                  beat_limit[k], segments_seen[k], segment_target[k])};
      fail({"no progress for ", $sformatf("%0d", STALL_LIMIT), " cycles:", state,
            $sformatf(" receiver %0d tready %b", receiver_fill, s_axis_tready)});
      finish_run();
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  typedef struct {
    logic [31:0] read_data;
    logic        slave_error;
    int          wait_states;
    logic        aborted;
  } apb_result_t;

  logic                   apb_request;
  logic                   apb_request_write;
  logic [7:0]             apb_request_address;
  logic [31:0]            apb_request_data;
  logic                   apb_busy;
  int                     apb_transfer_cycle;
  int                     apb_transfers;
  int                     apb_edges;
  int                     apb_end_edge;
  real                    apb_end_ns;
  apb_result_t            apb_result;

  // Transfer engine. A request starts its setup phase at the next apb_pclk edge at which
  // apb_presetn is high; apb_transfer_cycle numbers the cycles of the transfer from 0 (setup).
  // An apb_presetn seen low aborts the transfer.
  always @(posedge apb_pclk) begin
    apb_edges++;
    if (apb_busy) begin
      if (!apb_presetn) begin
        apb_result.aborted = 1'b1;
        apb_busy = 1'b0;
      end else if (apb_transfer_cycle == 0) begin
        apb_penable <= 1'b1;
        apb_transfer_cycle = 1;
      end else if (apb_pready) begin
        apb_result.read_data = apb_prdata;
        apb_result.slave_error = apb_pslverr;
        apb_busy = 1'b0;
      end else begin
        apb_result.wait_states++;
        apb_transfer_cycle++;
        if (apb_result.wait_states > APB_TIMEOUT) begin
          fail($sformatf("APB %s of %02h hung for %0d cycles", apb_pwrite ? "write" : "read", apb_paddr,
                         APB_TIMEOUT));
          apb_result.aborted = 1'b1;
          apb_busy = 1'b0;
        end
      end
      if (!apb_busy) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_transfer_cycle = -1;
        apb_transfers++;
        apb_end_edge = apb_edges;
        apb_end_ns = $realtime;
      end
    end else if (apb_request && apb_presetn) begin
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= apb_request_write;
      apb_paddr <= apb_request_address;
      apb_pwdata <= apb_request_write ? apb_request_data : 32'h0;
      apb_result.read_data = '0;
      apb_result.slave_error = 1'b0;
      apb_result.wait_states = 0;
      apb_result.aborted = 1'b0;
      apb_transfer_cycle = 0;
      apb_request = 1'b0;
      apb_busy = 1'b1;
    end
  end

  // Read data and error flag are 0 after an APB reset and hold between transfers
  logic                   apb_hold_armed;
  logic [31:0]            apb_hold_data;
  logic                   apb_hold_error;

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_hold_armed = 1'b1;
      apb_hold_data = '0;
      apb_hold_error = 1'b0;
    end else if (apb_hold_armed && apb_pready === 1'b1) begin
      apb_hold_data = apb_prdata;
      apb_hold_error = apb_pslverr;
    end else if (apb_hold_armed && apb_psel === 1'b0
                 && (apb_prdata !== apb_hold_data || apb_pslverr !== apb_hold_error)) begin
      fail($sformatf("apb_prdata %08h apb_pslverr %b between transfers, last completion left %08h %b",
                     apb_prdata, apb_pslverr, apb_hold_data, apb_hold_error));
      apb_hold_data = apb_prdata;
      apb_hold_error = apb_pslverr;
    end
  end

  task automatic apb_transfer(input logic write, input logic [7:0] address, input logic [31:0] write_data,
                              output apb_result_t result);
    wait (!apb_busy && !apb_request);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request = 1'b1;
    wait (!apb_request);
    wait (!apb_busy);
    result = apb_result;
  endtask

  task automatic apb_read(input logic [7:0] address, output apb_result_t result);
    apb_transfer(1'b0, address, 32'h0, result);
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data, output apb_result_t result);
    apb_transfer(1'b1, address, data, result);
  endtask

  function automatic string register_name(input logic [7:0] address);
    case (address)
      ADDRESS_ID:      return "ID";
      ADDRESS_SCRATCH: return "SCRATCH";
      ADDRESS_STATUS:  return "STATUS";
      ADDRESS_BLOCKS:  return "BLOCKS";
      ADDRESS_ERRORS:  return "ERRORS";
      ADDRESS_RESET:   return "RESET";
      default:         return $sformatf("offset %02h", address);
    endcase
  endfunction

  // An APB-domain register completes with one wait state
  function automatic logic apb_domain(input logic [7:0] address);
    return address == ADDRESS_ID || address == ADDRESS_SCRATCH || address == ADDRESS_RESET;
  endfunction

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    apb_result_t result;
    apb_read(address, result);
    if (result.aborted)
      fail({"read of ", register_name(address), " aborted"});
    else if (result.slave_error)
      fail({"read of ", register_name(address), " gave pslverr"});
    else if (result.read_data !== expected)
      fail($sformatf("%s: expected %08h, read %08h", register_name(address), expected, result.read_data));
    if (apb_domain(address) && result.wait_states > 1)
      fail($sformatf("read of %s took %0d wait states", register_name(address), result.wait_states));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data);
    apb_result_t result;
    apb_write(address, data, result);
    if (result.aborted)
      fail({"write of ", register_name(address), " aborted"});
    else if (result.slave_error)
      fail({"write of ", register_name(address), " gave pslverr"});
    else if (result.read_data !== 32'h0)
      fail($sformatf("write of %s returned %08h on apb_prdata", register_name(address), result.read_data));
    if (apb_domain(address) && result.wait_states > 1)
      fail($sformatf("write of %s took %0d wait states", register_name(address), result.wait_states));
  endtask

  // Core-domain access while the core domain is in reset: completes with one wait state and pslverr
  task automatic expect_refused(input logic write, input logic [7:0] address);
    apb_result_t result;
    apb_transfer(write, address, 32'hFFFF_FFFF, result);
    if (result.aborted)
      fail({"access to ", register_name(address), " in core reset aborted"});
    else if (!result.slave_error)
      fail({write ? "write" : "read", " of ", register_name(address), " in core reset gave no pslverr"});
    else if (result.read_data !== 32'h0)
      fail($sformatf("%s of %s in core reset returned %08h", write ? "write" : "read", register_name(address),
                     result.read_data));
    else if (result.wait_states > APB_AT_ONCE_WAITS)
      fail($sformatf("%s of %s in core reset took %0d wait states", write ? "write" : "read",
                     register_name(address), result.wait_states));
  endtask

  // STATUS read during traffic: the fields that hold whatever the traffic
  task automatic check_status_live();
    apb_result_t result;
    apb_read(ADDRESS_STATUS, result);
    if (result.aborted || result.slave_error)
      fail("STATUS read during traffic failed");
    else if (result.read_data[15:8] > LINK_CREDITS || result.read_data[31:17] != '0)
      fail($sformatf("STATUS during traffic: %08h", result.read_data));
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(posedge apb_pclk);
  endtask

  // Resets are released a quarter period after an edge, so that the edges that see them low are
  // exactly those counted.
  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
  endtask

  task automatic release_apb_reset();
    @(posedge apb_pclk);
    #(APB_PERIOD_NS / 4.0);
    apb_presetn = 1'b1;
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    fork
      repeat (2 * CORE_RESET_CYCLES - 1) @(posedge core_clk);
      repeat (2 * APB_RESET_CYCLES) @(posedge apb_pclk);
    join
    fork
      release_apb_reset();
      release_core_reset();
    join
    wait_core(2 * RESET_ENTRY_EDGES);
  endtask

  task automatic start_traffic();
    @(posedge core_clk);
    traffic_start_cycle = core_cycle;
    cycle_start_ns = $realtime;
    last_progress_cycle = core_cycle;
    restart_traffic();
    traffic_enable = 1'b1;
  endtask

  task automatic wait_traffic_done(input int limit_cycles);
    int start;
    start = core_cycle;
    finish_request = 1'b1;
    @(posedge core_clk);
    while (!traffic_done()) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("traffic not done after %0d cycles", limit_cycles));
        finish_run();
      end
    end
    for (int k = 0; k < SLICES; k++)
      if (segments_seen[k] != segment_target[k])
        fail($sformatf("slice %0d: %0d segments, expected %0d", k, segments_seen[k], segment_target[k]));
    if (credits_returned != link_beats)
      fail($sformatf("bench returned %0d credits for %0d link beats", credits_returned, link_beats));
  endtask

  // Registers once the cluster has drained
  task automatic check_quiet_registers(input logic [8:0] errors, input int blocks);
    wait_core(32);
    expect_read(ADDRESS_STATUS, STATUS_IDLE);
    expect_read(ADDRESS_BLOCKS, 32'(blocks));
    expect_read(ADDRESS_ERRORS, {23'd0, errors});
    expect_read(ADDRESS_RESET, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic run_case(input string name);
    load_case(name);
    power_on_reset();
    start_traffic();
    wait_traffic_done(20000);
    check_quiet_registers(expected_errors, expected_blocks);
  endtask

  task automatic run_workload();
    int window_start;
    int window_end;
    int window_segments;
    real weights_per_cycle;
    real clock_ns;
    load_case(case_name == "" ? "workload" : case_name);
    power_on_reset();
    start_traffic();
    wait_traffic_done(20000);
    clock_ns = ($realtime - cycle_start_ns) / real'(core_cycle - traffic_start_cycle);

    // Steady state: every slice has delivered its first segment and none has delivered its last
    window_start = 0;
    window_end = 32'h7FFF_FFFF;
    for (int k = 0; k < SLICES; k++) begin
      if (segment_count[k] == 0)
        continue;
      if (first_segment[k] > window_start)
        window_start = first_segment[k];
      if (last_segment[k] < window_end)
        window_end = last_segment[k];
    end
    window_start += STEADY_MARGIN;
    if (window_end >= CYCLE_LOG_DEPTH || window_end - window_start < SEGMENTS_PER_BLOCK) begin
      fail($sformatf("no steady-state window: cycles %0d to %0d", window_start, window_end));
    end else begin
      window_segments = 0;
      for (int c = window_start; c < window_end; c++)
        window_segments += segments_in_cycle[c];
      weights_per_cycle = 8.0 * real'(window_segments) / real'(window_end - window_start);
      note($sformatf("steady state from cycle %0d to %0d: %0d segments", window_start, window_end,
                     window_segments));
      $display("FIGURE weights_per_cycle %0.2f", weights_per_cycle);
      $display("FIGURE steady_start_ns %0.1f", cycle_start_ns + real'(window_start - traffic_start_cycle) * clock_ns);
      $display("FIGURE steady_end_ns %0.1f", cycle_start_ns + real'(window_end - traffic_start_cycle) * clock_ns);
    end
    check_quiet_registers(expected_errors, expected_blocks);
  endtask

  // Clock running, nothing queued: no output may move
  task automatic run_idle();
    logic [1+1+2*SLICES+128*SLICES+SCAN_CHAINS+34-1:0] reference;
    logic [1+1+2*SLICES+128*SLICES+SCAN_CHAINS+34-1:0] now;
    int idle_start;
    load_case(case_name == "" ? "smoke" : case_name);
    power_on_reset();
    traffic_start_cycle = core_cycle;
    wait_core(64);
    if (s_axis_tready !== 1'b1 || wl_valid !== 1'b0 || wl_seg_valid !== '0)
      fail($sformatf("idle outputs: tready %b wl_valid %b wl_seg_valid %02h", s_axis_tready, wl_valid,
                     wl_seg_valid));
    reference = {s_axis_tready, wl_valid, wl_seg_valid, wl_seg_last, wl_data, scan_out,
                 apb_prdata, apb_pready, apb_pslverr};
    idle_start = core_cycle;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (3000) begin
      @(posedge core_clk);
      now = {s_axis_tready, wl_valid, wl_seg_valid, wl_seg_last, wl_data, scan_out,
             apb_prdata, apb_pready, apb_pslverr};
      if (now !== reference) begin
        fail($sformatf("output moved while idle: tready %b wl_valid %b seg_valid %02h seg_last %02h pready %b",
                       s_axis_tready, wl_valid, wl_seg_valid, wl_seg_last, apb_pready));
        reference = now;
      end
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    note($sformatf("outputs held for %0d cycles", core_cycle - idle_start));
    check_quiet_registers(9'd0, 0);

    // the idle cluster still takes a block
    start_traffic();
    wait_traffic_done(20000);
    check_quiet_registers(expected_errors, expected_blocks);
    single_slice_rate(expected_blocks);
  endtask

  // Slice 0 alone with tvalid always high. The sign packet and the first two block packets of the
  // workload never wait for a bank, so their beats move at the rate of the holding-buffer loop.
  task automatic single_slice_rate(input int blocks_before);
    int  last_beat;
    int  window;
    int  blocks;
    real rate;
    load_case("workload");
    slice_enable = '0;
    slice_enable[SINGLE_SLICE] = 1'b1;
    gap_percent = 0;
    start_traffic();
    wait_traffic_done(20000);
    slice_enable = '1;

    blocks = 0;
    for (int i = 0; i < segment_count[SINGLE_SLICE]; i++)
      if (segment_memory[segment_base[SINGLE_SLICE] + i][128])
        blocks++;
    if (block_end[SINGLE_SLICE].size() < 2) begin
      fail("workload case has fewer than two blocks on the measured slice");
    end else begin
      last_beat = block_end[SINGLE_SLICE][1] - 1;
      window = accept_cycle[last_beat] - accept_cycle[0];
      rate = real'(last_beat) / real'(window);
      note($sformatf("slice %0d alone: beats 0 to %0d taken in %0d cycles", SINGLE_SLICE, last_beat, window));
      $display("FIGURE single_slice_beats_per_cycle %0.3f", rate);
      if (window < SINGLE_WINDOW_MIN)
        fail($sformatf("single-slice window of %0d cycles, below %0d", window, SINGLE_WINDOW_MIN));
      else if (rate < SINGLE_SLICE_BOUND)
        fail($sformatf("slice %0d alone takes %0.3f beats per cycle, below the %0.3f of two beats per loop",
                       SINGLE_SLICE, rate, SINGLE_SLICE_BOUND));
    end
    check_quiet_registers(9'd0, blocks_before + blocks);
  endtask

  // Gaps in tvalid, one slice's beats bunched, link credits withheld and then returned in bursts
  task automatic run_backpressure();
    load_case(case_name == "" ? "every_slice_back_to_back" : case_name);
    power_on_reset();

    // credits granted at reset, nothing queued for a while
    credit_mode = CREDIT_BURSTY;
    credit_hold = 1'b1;
    gap_percent = 30;
    bunch_slice = random_range(0, SLICES - 1);
    bunch_length = DATA_BEATS + 1;
    note($sformatf("slice %0d beats bunched %0d at a time", bunch_slice, bunch_length));
    wait_core(400);
    start_traffic();

    // the link must take exactly the grant, and no more while the credits are withheld
    while (receiver_fill < LINK_CREDITS) begin
      @(posedge core_clk);
      if (core_cycle - traffic_start_cycle > 4000) begin
        fail($sformatf("link holds %0d of %0d credits after 4000 cycles", receiver_fill, LINK_CREDITS));
        break;
      end
    end
    wait_core(300);
    if (receiver_fill != LINK_CREDITS)
      fail($sformatf("receiver holds %0d beats with credits withheld, expected %0d", receiver_fill,
                     LINK_CREDITS));
    credit_hold = 1'b0;
    check_status_live();

    wait_traffic_done(40000);
    if (bunch_waits == 0)
      fail("the stream never waited on the bunched slice");
    note($sformatf("stream waited %0d cycles, %0d of them on bunched beats", stream_waits, bunch_waits));
    check_quiet_registers(expected_errors, expected_blocks);
  endtask

  // Next block sent as the slice returns to idle
  task automatic run_back_to_back();
    load_case(case_name == "" ? "every_slice_back_to_back" : case_name);
    loop_mode = 1'b1;
    paced_mode = 1'b1;
    stagger_cycles = 160;
    for (int k = 0; k < SLICES; k++)
      for (int n = 0; n < 4; n++)
        paced_offset[k][n] = -24 + 4 * k + n;
    power_on_reset();
    start_traffic();
    wait_core(200);
    while (!paced_all_sent()) begin
      @(posedge core_clk);
      if (core_cycle - traffic_start_cycle > 20000) begin
        fail("paced blocks not all sent");
        break;
      end
    end
    wait_traffic_done(20000);
    check_quiet_registers(9'd0, 2 * expected_blocks);
  endtask

  // Slow receiver at every block end
  task automatic run_slow_link();
    load_case(case_name == "" ? "workload" : case_name);
    credit_mode = CREDIT_SLOW;
    power_on_reset();
    start_traffic();
    wait_traffic_done(50000);
    note($sformatf("%0d credits returned at the slow rate", slow_credits));
    if (slow_credits < SLOW_SEGMENTS)
      fail($sformatf("only %0d credits returned at the slow rate", slow_credits));
    check_quiet_registers(expected_errors, expected_blocks);
  endtask

  // Both resets from power-up at their minimum lengths
  task automatic minimum_reset();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    fork
      begin
        fork
          repeat (CORE_RESET_CYCLES - 1) @(posedge core_clk);
          repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        join
        release_core_reset();
      end
      begin
        repeat (APB_RESET_CYCLES - 1) @(posedge apb_pclk);
        release_apb_reset();
      end
    join
  endtask

  // Slice idle bits while slice 0 alone streams. The link control sends every release to all
  // eight slices, so the seven empty slices must read idle through the whole stream.
  task automatic run_status_idle();
    apb_result_t result;
    logic [31:0] values [$];
    logic [7:0]  others;
    int          start;
    int          blocks;
    int          stream_reads;
    int          busy_reads;
    int          wrong_reads;
    load_case(case_name == "" ? "smoke" : case_name);
    slice_enable = '0;
    slice_enable[SINGLE_SLICE] = 1'b1;
    case_passes = STATUS_PASSES;
    credit_mode = CREDIT_DELAYED;
    minimum_reset();
    wait_core_out_of_reset();

    start = core_cycle;
    while (s_axis_tready !== 1'b1) begin
      @(posedge core_clk);
      if (core_cycle - start > 1000) begin
        fail("s_axis_tready still low 1000 cycles after the resets");
        finish_run();
      end
    end
    expect_read(ADDRESS_STATUS, STATUS_IDLE);

    // reads until the last segment is on the link
    start_traffic();
    while (segments_seen[SINGLE_SLICE] < STATUS_READ_START) begin
      @(posedge core_clk);
      if (core_cycle - traffic_start_cycle > 4000) begin
        fail($sformatf("slice %0d: %0d segments after 4000 cycles", SINGLE_SLICE, segments_seen[SINGLE_SLICE]));
        finish_run();
      end
    end
    others = ~(8'(1) << SINGLE_SLICE);
    stream_reads = 0;
    busy_reads = 0;
    wrong_reads = 0;
    while (segments_seen[SINGLE_SLICE] < segment_target[SINGLE_SLICE]) begin
      apb_read(ADDRESS_STATUS, result);
      if (result.aborted || result.slave_error) begin
        fail("STATUS read during the stream failed");
        continue;
      end
      if (values.size() == 0 || values[$] != result.read_data)
        values.push_back(result.read_data);
      if ((result.read_data[7:0] & others) != others) begin
        wrong_reads++;
        if (wrong_reads <= 4)
          fail($sformatf("STATUS %08h at segment %0d of slice %0d: idle bits %08b, and only slice %0d holds work",
                         result.read_data, segments_seen[SINGLE_SLICE], SINGLE_SLICE, result.read_data[7:0],
                         SINGLE_SLICE));
      end
      if (result.read_data[15:8] > LINK_CREDITS || result.read_data[31:17] != '0)
        fail($sformatf("STATUS during the stream: %08h", result.read_data));
      if (segments_seen[SINGLE_SLICE] < segment_target[SINGLE_SLICE]) begin
        stream_reads++;
        if (!result.read_data[SINGLE_SLICE])
          busy_reads++;
      end
      wait_core(random_range(0, 7));
    end
    note($sformatf("%0d STATUS reads during the stream, %0d with slice %0d busy, values read:%s", stream_reads,
                   busy_reads, SINGLE_SLICE, status_values(values)));
    if (wrong_reads > 0)
      fail($sformatf("%0d STATUS reads showed an empty slice busy", wrong_reads));
    if (stream_reads < STATUS_MIN_READS)
      fail($sformatf("only %0d STATUS reads during the stream, below %0d", stream_reads, STATUS_MIN_READS));
    if (busy_reads == 0)
      fail($sformatf("STATUS never showed slice %0d busy during its stream", SINGLE_SLICE));

    // all eight idle once drained
    wait_traffic_done(20000);
    blocks = 0;
    for (int i = 0; i < segment_count[SINGLE_SLICE]; i++)
      if (segment_memory[segment_base[SINGLE_SLICE] + i][128])
        blocks++;
    check_quiet_registers(9'd0, STATUS_PASSES * blocks);
  endtask

  function automatic string status_values(input logic [31:0] values [$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, $sformatf(" %08h", values[i])};
    return text;
  endfunction

  function automatic logic paced_all_sent();
    for (int k = 0; k < SLICES; k++)
      if (block_end[k].size() > 0 && paced_block[k] < 2 * block_end[k].size() - 1)
        return 1'b0;
    return 1'b1;
  endfunction

  logic [31:0] scratch_patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};

  task automatic run_apb();
    apb_result_t result;
    logic [31:0] pattern;
    load_case(case_name == "" ? "malformed" : case_name);
    power_on_reset();
    traffic_start_cycle = core_cycle;
    wait_core(32);

    // reset values
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_SCRATCH, SCRATCH_RESET);
    expect_read(ADDRESS_STATUS, STATUS_IDLE);
    expect_read(ADDRESS_BLOCKS, 32'h0);
    expect_read(ADDRESS_ERRORS, 32'h0);
    expect_read(ADDRESS_RESET, 32'h0);

    // SCRATCH
    foreach (scratch_patterns[i]) begin
      expect_write(ADDRESS_SCRATCH, scratch_patterns[i]);
      expect_read(ADDRESS_SCRATCH, scratch_patterns[i]);
    end
    pattern = random_word();
    expect_write(ADDRESS_SCRATCH, pattern);

    // read-only registers ignore writes
    for (logic [7:0] address = ADDRESS_ID; address <= ADDRESS_LAST; address += 4) begin
      if (address == ADDRESS_SCRATCH || address == ADDRESS_ERRORS)
        continue;
      expect_write(address, 32'hFFFF_FFFF);
    end
    expect_write(ADDRESS_ERRORS, 32'hFFFF_FFFF);
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_STATUS, STATUS_IDLE);
    expect_read(ADDRESS_BLOCKS, 32'h0);
    expect_read(ADDRESS_ERRORS, 32'h0);
    expect_read(ADDRESS_RESET, 32'h0);
    expect_read(ADDRESS_SCRATCH, pattern);

    // unmapped offsets, aligned or not, since the whole address is decoded
    for (int offset = 0; offset < 256; offset++) begin
      if (offset <= int'(ADDRESS_LAST) && offset % 4 == 0)
        continue;
      apb_read(8'(offset), result);
      if (result.aborted || !result.slave_error || result.read_data !== 32'h0)
        fail($sformatf("read of unmapped offset %02h: pslverr %b data %08h", offset, result.slave_error,
                       result.read_data));
      apb_write(8'(offset), ~pattern, result);
      if (result.aborted || !result.slave_error)
        fail($sformatf("write of unmapped offset %02h: pslverr %b", offset, result.slave_error));
    end
    expect_read(ADDRESS_SCRATCH, pattern);

    // error bits of the case, cleared one at a time by writing ones
    start_traffic();
    check_status_live();
    wait_traffic_done(20000);
    check_quiet_registers(expected_errors, expected_blocks);
    expect_write(ADDRESS_ERRORS, 32'h0);
    expect_read(ADDRESS_ERRORS, {23'd0, expected_errors});
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      logic [8:0] remaining;
      if (!expected_errors[bit_index])
        continue;
      remaining = expected_errors & ~((9'd2 << bit_index) - 9'd1);
      expect_write(ADDRESS_ERRORS, 32'(1) << bit_index);
      expect_read(ADDRESS_ERRORS, {23'd0, remaining});
    end
    if (expected_errors == '0)
      fail("case raises no error bit, so W1C is not exercised");
    expect_read(ADDRESS_SCRATCH, pattern);
    errors_clear_race();
  endtask

  // A write of ones to ERRORS while an invalid header reaches the cluster. The header is offered a
  // growing number of cycles after the write starts, so that it is taken before, during and after
  // the clear. An error raised after the clear took effect must stay.
  task automatic errors_clear_race();
    apb_result_t result;
    real         lead_ns;
    int          kept;
    int          cleared;
    int          late;
    inject_beat = '0;
    inject_beat[259] = 1'b1;
    inject_beat[258:256] = 3'(RACE_SLICE);
    inject_beat[3:0] = 4'd3;
    kept = 0;
    cleared = 0;
    late = 0;
    for (int step = 0; step < RACE_STEPS; step++) begin
      inject_accept_ns = -1.0;
      fork
        apb_write(ADDRESS_ERRORS, 32'h1FF, result);
        begin
          wait_core(step);
          inject_request = 1'b1;
        end
      join
      wait (inject_accept_ns >= 0.0);
      wait_core(16);
      lead_ns = apb_end_ns - inject_accept_ns;
      if (result.aborted || result.slave_error)
        fail("ERRORS write racing an error failed");
      apb_read(ADDRESS_ERRORS, result);
      if (result.aborted || result.slave_error) begin
        fail("ERRORS read after the race failed");
      end else if (result.read_data[8]) begin
        kept++;
        expect_write(ADDRESS_ERRORS, 32'h100);
      end else begin
        cleared++;
      end
      if (lead_ns <= RACE_MARGIN_NS)
        late++;
      if (lead_ns <= RACE_MARGIN_NS && !result.read_data[8])
        fail($sformatf("invalid header taken %0.1f ns before a clear of ERRORS ended was lost", lead_ns));
      if (result.read_data[7:0] != '0)
        fail($sformatf("ERRORS after the race: %03h", result.read_data[8:0]));
    end
    note($sformatf("%0d clears raced an error: %0d kept it (%0d taken late), %0d cleared it", RACE_STEPS, kept,
                   late, cleared));
    if (late == 0 || cleared == 0)
      fail("the race never put the error on both sides of the clear");
    expect_read(ADDRESS_ERRORS, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic [31:0] scratch_value;

  // One reset trial: a core-domain access is started, and the resets are asserted at a random time
  // inside its cycle number `cycle` (0 = setup) and held at their minimum length: core_rst_n for
  // 32 core_clk edges and at least 4 apb_pclk edges, apb_presetn for 4 apb_pclk edges. The access
  // may complete either way, or be aborted by apb_presetn, but must not hang. An access follows in
  // the first apb_pclk cycle after each reset ends.
  task automatic reset_trial(input logic core, input logic apb, input int cycle, input int operation);
    apb_result_t result;
    apb_result_t first;
    logic [7:0]  address;
    logic        write;
    int          blocks_before;
    int          transfers_before;
    int          reset_edge;
    logic        waiting_at_reset;
    string       kind_name;
    string       operation_name;
    string       outcome;
    case (operation % 4)
      0:       begin address = ADDRESS_STATUS; write = 1'b0; end
      1:       begin address = ADDRESS_BLOCKS; write = 1'b0; end
      2:       begin address = ADDRESS_ERRORS; write = 1'b1; end
      default: begin address = ADDRESS_ERRORS; write = 1'b0; end
    endcase

    wait_core(random_range(20, 1200));
    blocks_before = blocks_seen;
    transfers_before = apb_transfers;
    fork
      apb_transfer(write, address, 32'h0, result);
      begin
        wait ((apb_busy && apb_transfer_cycle == cycle) || apb_transfers != transfers_before);
        if (apb_transfers != transfers_before)
          note($sformatf("transfer ended before its cycle %0d", cycle));
        #(real'(random_range(100, 4800)) / 1000.0);
        reset_edge = apb_edges;
        waiting_at_reset = apb_transfers == transfers_before;
        fork
          if (core) begin
            core_rst_n = 1'b0;
            fork
              repeat (CORE_RESET_CYCLES - 1) @(posedge core_clk);
              repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
            join
            release_core_reset();
          end
          if (apb) begin
            apb_presetn = 1'b0;
            repeat (APB_RESET_CYCLES - 1) @(posedge apb_pclk);
            release_apb_reset();
            apb_transfer(1'b0, ADDRESS_ID, 32'h0, first);
            if (first.aborted || first.slave_error || first.read_data !== ID_VALUE)
              fail($sformatf("first read after apb reset: aborted %b pslverr %b data %08h", first.aborted,
                             first.slave_error, first.read_data));
          end
        join
      end
    join
    kind_name = core ? (apb ? "core and apb" : "core") : "apb";
    operation_name = write ? "write" : "read";
    outcome = result.aborted ? "aborted" : (result.slave_error ? "pslverr" : "completed");
    note($sformatf("%s reset in cycle %0d of a %s of %s: %s", kind_name, cycle, operation_name,
                   register_name(address), outcome));
    if (result.aborted && !apb)
      fail($sformatf("%s of %s aborted by a core reset", write ? "write" : "read", register_name(address)));

    // Two synchronizer stages, the registered response and the sampling edge
    if (core && !apb && waiting_at_reset && apb_end_edge - reset_edge > 6)
      fail($sformatf("%s of %s waiting at a core reset ended %0d apb_pclk edges after it", operation_name,
                     register_name(address), apb_end_edge - reset_edge));

    if (core) begin
      apb_transfer(1'b0, ADDRESS_BLOCKS, 32'h0, first);
      if (first.aborted)
        fail("first read after core reset aborted");
      else if (!first.slave_error && first.read_data !== 32'h0)
        fail($sformatf("first read of BLOCKS after core reset: %08h", first.read_data));
    end

    // what each domain kept
    if (apb) begin
      expect_read(ADDRESS_SCRATCH, SCRATCH_RESET);
      scratch_value = random_word();
      expect_write(ADDRESS_SCRATCH, scratch_value);
    end else begin
      expect_read(ADDRESS_SCRATCH, scratch_value);
    end
    wait_core_out_of_reset();
    if (core) begin
      expect_read(ADDRESS_BLOCKS, 32'(blocks_seen));
    end else begin
      apb_read(ADDRESS_BLOCKS, result);
      if (result.aborted || result.slave_error || result.read_data < 32'(blocks_before)
          || result.read_data > 32'(blocks_seen + SLICES))
        fail($sformatf("BLOCKS after apb reset: pslverr %b data %0d, link shows %0d", result.slave_error,
                       result.read_data, blocks_seen));
    end
    check_status_live();
  endtask

  task automatic wait_core_out_of_reset();
    apb_result_t result;
    for (int attempt = 0; attempt < 16; attempt++) begin
      apb_read(ADDRESS_RESET, result);
      if (result.aborted || result.slave_error)
        fail("RESET read failed");
      else if (result.read_data === 32'h0)
        return;
      else if (result.read_data !== 32'h1)
        fail($sformatf("RESET: %08h", result.read_data));
    end
    fail("RESET still shows the core domain in reset");
  endtask

  // Long core reset: core-domain accesses during it complete with one wait state and pslverr
  task automatic long_core_reset();
    apb_result_t result;
    wait_core(random_range(100, 900));
    core_rst_n = 1'b0;
    wait_apb(6);
    expect_refused(1'b0, ADDRESS_STATUS);
    expect_refused(1'b1, ADDRESS_ERRORS);
    expect_refused(1'b0, ADDRESS_BLOCKS);
    expect_refused(1'b1, ADDRESS_STATUS);
    expect_refused(1'b0, ADDRESS_ERRORS);
    expect_read(ADDRESS_RESET, 32'h1);
    expect_read(ADDRESS_SCRATCH, scratch_value);
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_refused(1'b0, ADDRESS_BLOCKS);
    wait_apb(20);
    release_core_reset();
    apb_transfer(1'b1, ADDRESS_ERRORS, 32'h1FF, result);
    if (result.aborted)
      fail("first write after long core reset aborted");
    wait_core_out_of_reset();
    expect_read(ADDRESS_ERRORS, 32'h0);
  endtask

  // Core reset at its minimum length while every slice streams at full rate, so that every column
  // pass is in the middle of a block. After it every slice must restart from its first segment.
  task automatic full_rate_reset();
    int start;
    int gap;
    int target;
    gap = gap_percent;
    gap_percent = 0;
    target = random_range(SEGMENTS_PER_BLOCK / 8, SEGMENTS_PER_BLOCK * 7 / 8);
    start = core_cycle;
    while (full_rate_cycles < FULL_RATE_CYCLES || segments_seen[0] % SEGMENTS_PER_BLOCK < target) begin
      @(posedge core_clk);
      if (core_cycle - start > 8000) begin
        fail($sformatf("link never carried %0d full beats in a row", FULL_RATE_CYCLES));
        gap_percent = gap;
        return;
      end
    end
    note($sformatf("core reset at full rate, segment %0d of slice 0's block", segments_seen[0] % SEGMENTS_PER_BLOCK));
    #(core_period_ns * real'(random_range(5, 95)) / 100.0);
    core_rst_n = 1'b0;
    fork
      repeat (CORE_RESET_CYCLES - 1) @(posedge core_clk);
      repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    join
    release_core_reset();

    // one full pass of every slice after the reset
    start = core_cycle;
    for (int k = 0; k < SLICES; k++)
      while (segments_seen[k] < segment_count[k]) begin
        @(posedge core_clk);
        if (core_cycle - start > 8000) begin
          fail($sformatf("slice %0d: %0d segments in 8000 cycles after the full-rate reset", k, segments_seen[k]));
          break;
        end
      end
    gap_percent = gap;
    wait_core_out_of_reset();
  endtask

  task automatic run_resets();
    apb_result_t result;
    int transfer_cycles;
    int trials;
    load_case(case_name == "" ? "every_slice_back_to_back" : case_name);
    loop_mode = 1'b1;
    gap_percent = 10;
    power_on_reset();
    start_traffic();
    scratch_value = random_word();
    expect_write(ADDRESS_SCRATCH, scratch_value);

    // cycles of a core-domain read: setup, first access cycle, wait states
    wait_core(100);
    apb_read(ADDRESS_STATUS, result);
    transfer_cycles = 2 + result.wait_states;
    if (transfer_cycles > 12)
      transfer_cycles = 12;
    note($sformatf("core-domain read takes %0d apb_pclk cycles", transfer_cycles));
    full_rate_reset();

    trials = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int cycle = 0; cycle < transfer_cycles; cycle++) begin
        reset_trial(kind != 1, kind != 0, cycle, trials);
        trials++;
      end
    long_core_reset();
    note($sformatf("%0d reset trials, %0d core resets", trials + 1, core_resets - 1));

    // traffic resumes and completes after the last reset
    wait_traffic_done(20000);
    check_quiet_registers(9'd0, blocks_seen);
  endtask

  // ==========================================================================
  // Test program
  // ==========================================================================

  initial begin
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    s_axis_tdata = '0;
    s_axis_tdest = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    wl_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    error_count = 0;
    core_cycle = 0;
    traffic_start_cycle = 0;
    cycle_start_ns = 0.0;
    traffic_enable = 1'b0;
    loop_mode = 1'b0;
    case_passes = 1;
    finish_request = 1'b0;
    paced_mode = 1'b0;
    gap_percent = 0;
    bunch_slice = -1;
    bunch_length = 0;
    credit_mode = CREDIT_PROMPT;
    credit_hold = 1'b0;
    stagger_cycles = 0;
    offer_valid = 1'b0;
    offer_slice = 0;
    stream_waits = 0;
    bunch_waits = 0;
    link_beats = 0;
    credits_returned = 0;
    reset_low_edges = 0;
    reset_high_edges = 0;
    core_resets = 0;
    ready_seen = 1'b0;
    last_progress_cycle = 0;
    apb_transfer_cycle = -1;
    apb_request = 1'b0;
    apb_request_write = 1'b0;
    apb_request_address = '0;
    apb_request_data = '0;
    apb_busy = 1'b0;
    apb_transfers = 0;
    apb_edges = 0;
    apb_end_edge = 0;
    apb_end_ns = 0.0;
    apb_hold_armed = 1'b0;
    apb_hold_data = '0;
    apb_hold_error = 1'b0;
    slice_enable = '1;
    inject_request = 1'b0;
    inject_beat = '0;
    offer_inject = 1'b0;
    inject_accept_ns = -1.0;
    full_rate_cycles = 0;
    scratch_value = SCRATCH_RESET;
    for (int k = 0; k < SLICES; k++) begin
      beat_count[k] = 0;
      segment_count[k] = 0;
      for (int n = 0; n < 4; n++)
        paced_offset[k][n] = 0;
    end
    for (int c = 0; c < CYCLE_LOG_DEPTH; c++)
      segments_in_cycle[c] = 0;
    restart_traffic();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ unsigned'(seed);
    void'(random_word());
    $display("%s: seed %0d, core_clk period %0.3f ns", test_name, seed, core_period_ns);

    case (test_name)
      "workload":     run_workload();
      "idle": begin
        run_idle();
        // the bench allows twelve runs, so the idle-bit sequence follows here from both resets
        traffic_enable = 1'b0;
        finish_request = 1'b0;
        run_status_idle();
      end
      "backpressure": run_backpressure();
      "resets":       run_resets();
      "apb":          run_apb();
      "back_to_back": run_back_to_back();
      "slow_link":    run_slow_link();
      "status_idle":  run_status_idle();
      "smoke", "sign_reuse", "malformed": run_case(case_name == "" ? test_name : case_name);
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
