// ============================================================================
// wdec_slice.sv
// Decoder slice top: units, clock gates, reset
// ============================================================================

module wdec_slice #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [63:0]  in_data,
  output logic         in_credit,
  input  logic         out_release,
  output logic         out_avail,
  output logic         out_valid,
  output logic         out_last,
  output logic [127:0] out_data,
  output logic         idle,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // ==========================================================================
  // Reset stage (ungated)
  // ==========================================================================

  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic clk_slice;
  logic clk_lane;
  logic clk_row;
  logic clk_col;
  logic slice_gate_enable;
  logic lane_gate_enable;
  logic row_gate_enable;
  logic col_gate_enable;

  wdec_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_slice)
  );

  // The unit gates take the slice enable combined with their own, so that
  // no two gates stand in series on a clock path.
  logic lane_clock_enable;
  logic row_clock_enable;
  logic col_clock_enable;

  assign lane_clock_enable = slice_gate_enable & lane_gate_enable;
  assign row_clock_enable  = slice_gate_enable & (row_gate_enable | rst);
  assign col_clock_enable  = slice_gate_enable & (col_gate_enable | rst);

  // lanes hold no reset state
  wdec_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lane)
  );

  wdec_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_row)
  );

  wdec_clock_gate u_col_gate (
    .clk         (clk),
    .enable      (col_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_col)
  );

  // ==========================================================================
  // Ingress and sign store
  // ==========================================================================

  logic              port_valid;
  logic              fifo_occupied;
  logic [3:0]        fifo_count;
  logic [7:0]        fill_count;
  logic              ingress_busy;
  logic              bank_write;
  logic              bank_write_select;
  logic [6:0]        bank_write_address;
  logic [63:0]       bank_write_data;
  logic [1:0]        bank_full;
  logic [1:0]        bank_release;
  logic [1:0][63:0]  bank_first_word;
  logic [1:0][111:0] bank_seed;
  logic [1:0][7:0]   bank_e;
  logic [1:0][63:0]  bank_dr;
  logic [1:0][63:0]  bank_dc;
  logic              sign_write;
  logic [6:0]        sign_write_index;
  logic [63:0]       sign_write_vector;
  logic              sign_read;
  logic [6:0]        sign_read_index;
  logic              sign_read_valid;
  logic [63:0]       sign_read_vector;
  logic              signs_busy;

  wdec_ingress u_ingress (
    .clk                (clk),
    .clk_slice          (clk_slice),
    .rst                (rst),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_kind            (in_kind),
    .in_data            (in_data),
    .in_credit          (in_credit),
    .bank_write         (bank_write),
    .bank_write_select  (bank_write_select),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_full          (bank_full),
    .bank_release       (bank_release),
    .bank_first_word    (bank_first_word),
    .bank_seed          (bank_seed),
    .bank_e             (bank_e),
    .bank_dr            (bank_dr),
    .bank_dc            (bank_dc),
    .sign_write         (sign_write),
    .sign_write_index   (sign_write_index),
    .sign_write_vector  (sign_write_vector),
    .sign_read          (sign_read),
    .sign_read_index    (sign_read_index),
    .sign_read_valid    (sign_read_valid),
    .sign_read_vector   (sign_read_vector),
    .port_valid         (port_valid),
    .fifo_occupied      (fifo_occupied),
    .fifo_count         (fifo_count),
    .fill_count         (fill_count),
    .busy               (ingress_busy)
  );

  wdec_signs u_signs (
    .clk           (clk_slice),
    .rst           (rst),
    .write_request (sign_write),
    .write_index   (sign_write_index),
    .write_vector  (sign_write_vector),
    .read_request  (sign_read),
    .read_index    (sign_read_index),
    .read_valid    (sign_read_valid),
    .read_vector   (sign_read_vector),
    .busy          (signs_busy)
  );

  // ==========================================================================
  // Bitstream buffer and lanes
  // ==========================================================================

  logic                   advance;
  logic                   lane_step;
  logic                   lane_load;
  logic [LANES-1:0][1:0]  lane_code;
  logic [LANES-1:0][13:0] lane_seed;
  logic [10*LANES-1:0]    lane_value;
  logic                   lane_valid;
  logic                   lane_block_start;
  logic [63:0]            block_dc;
  logic [63:0]            block_dr;
  logic [7:0]             block_e;
  logic                   bitbuf_busy;

  wdec_bitbuf #(
    .LANES (LANES)
  ) u_bitbuf (
    .clk                (clk_slice),
    .rst                (rst),
    .advance            (advance),
    .bank_write         (bank_write),
    .bank_write_select  (bank_write_select),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_full          (bank_full),
    .bank_release       (bank_release),
    .bank_first_word    (bank_first_word),
    .bank_seed          (bank_seed),
    .bank_e             (bank_e),
    .bank_dr            (bank_dr),
    .bank_dc            (bank_dc),
    .lane_step          (lane_step),
    .lane_load          (lane_load),
    .lane_code          (lane_code),
    .lane_seed          (lane_seed),
    .lane_gate_enable   (lane_gate_enable),
    .lane_valid         (lane_valid),
    .lane_block_start   (lane_block_start),
    .block_dc           (block_dc),
    .block_dr           (block_dr),
    .block_e            (block_e),
    .busy               (bitbuf_busy)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wdec_lane u_lane (
      .clk         (clk_lane),
      .step_enable (lane_step),
      .load        (lane_load),
      .code        (lane_code[lane]),
      .seed        (lane_seed[lane]),
      .value       (lane_value[10*lane +: 10])
    );
  end

  // ==========================================================================
  // Row pass, transpose, column pass, egress
  // ==========================================================================

  logic         row_valid;
  logic         row_block_start;
  logic [5:0]   row_index;
  logic [2:0]   row_m;
  logic [127:0] row_data;
  logic [63:0]  row_dr;
  logic [7:0]   row_e;
  logic         row_busy;
  logic         col_valid;
  logic         col_block_start;
  logic [5:0]   col_column;
  logic [2:0]   col_t;
  logic [127:0] col_data;
  logic [63:0]  col_dr;
  logic [7:0]   col_e;
  logic         transpose_busy;
  logic         seg_valid;
  logic         seg_last;
  logic [127:0] seg_data;
  logic         col_busy;
  logic         egress_busy;
  logic         release_pending;

  wdec_row_pass u_row_pass (
    .clk              (clk_row),
    .rst              (rst),
    .advance          (advance),
    .lane_valid       (lane_valid),
    .lane_block_start (lane_block_start),
    .lane_value       (lane_value),
    .block_dc         (block_dc),
    .block_dr         (block_dr),
    .block_e          (block_e),
    .row_valid        (row_valid),
    .row_block_start  (row_block_start),
    .row_index        (row_index),
    .row_m            (row_m),
    .row_data         (row_data),
    .row_dr           (row_dr),
    .row_e            (row_e),
    .busy             (row_busy),
    .gate_enable      (row_gate_enable)
  );

  wdec_transpose u_transpose (
    .clk             (clk_slice),
    .rst             (rst),
    .advance         (advance),
    .row_valid       (row_valid),
    .row_block_start (row_block_start),
    .row_index       (row_index),
    .row_m           (row_m),
    .row_data        (row_data),
    .row_dr          (row_dr),
    .row_e           (row_e),
    .scan_en         (scan_en),
    .col_valid       (col_valid),
    .col_block_start (col_block_start),
    .col_column      (col_column),
    .col_t           (col_t),
    .col_data        (col_data),
    .col_dr          (col_dr),
    .col_e           (col_e),
    .busy            (transpose_busy)
  );

  wdec_col_pass u_col_pass (
    .clk             (clk_col),
    .rst             (rst),
    .advance         (advance),
    .col_valid       (col_valid),
    .col_block_start (col_block_start),
    .col_column      (col_column),
    .col_t           (col_t),
    .col_data        (col_data),
    .col_dr          (col_dr),
    .col_e           (col_e),
    .seg_valid       (seg_valid),
    .seg_last        (seg_last),
    .seg_data        (seg_data),
    .busy            (col_busy),
    .gate_enable     (col_gate_enable)
  );

  wdec_egress u_egress (
    .clk             (clk),
    .clk_slice       (clk_slice),
    .rst             (rst),
    .seg_valid       (seg_valid),
    .seg_last        (seg_last),
    .seg_data        (seg_data),
    .out_release     (out_release),
    .out_valid       (out_valid),
    .out_last        (out_last),
    .out_data        (out_data),
    .out_avail       (out_avail),
    .advance         (advance),
    .busy            (egress_busy),
    .release_pending (release_pending)
  );

  // ==========================================================================
  // Slice gate enable and idle (ungated)
  // ==========================================================================

  logic slice_holds;
  logic slice_active;
  logic back_active;

  // A slice holds work while a word waits in its port register or FIFO, or
  // the ingress, sign store, bitstream buffer, datapath or output FIFO is
  // busy. A pending release is not work held: the link control sends each
  // release to all eight slices at once. The gate must still open for it,
  // because the released segment is read from the gated output FIFO, so the
  // enable takes the release and idle does not.
  assign back_active  = row_busy | transpose_busy | col_busy | egress_busy | release_pending;
  assign slice_holds  = port_valid | fifo_occupied | ingress_busy | signs_busy | bitbuf_busy |
                        row_busy | transpose_busy | col_busy | egress_busy;
  assign slice_active = slice_holds | release_pending;

  // The enable is registered, so the gate opens one cycle after a word or a
  // release reaches its port register. The FIFO write and the release
  // register are ungated, so nothing waits on that cycle.
  always_ff @(posedge clk) begin
    slice_gate_enable <= rst | slice_active;
  end

  always_ff @(posedge clk) begin
    idle <= ~rst & ~slice_holds & (fill_count == 8'd0);
  end

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // ==========================================================================
  // First value latency check
  // ==========================================================================

  // Counts cycles from a committing descriptor on the in_ pins to the first
  // lane value of its block. It arms only with no other block in flight and
  // at most two words ahead of the descriptor, and it stands down on a stall
  // from the egress or when the descriptor turns out to abort.
  localparam logic [3:0] FIRST_VALUE_CYCLES = 4'd8;
  localparam logic [3:0] COMMIT_CYCLE       = 4'd3;

  logic       descriptor_at_pins;
  logic [3:0] words_ahead;
  logic       block_will_commit;
  logic       slice_quiet;
  logic       latency_armed;
  logic [3:0] latency_count;
  logic       latency_checked;

  assign descriptor_at_pins = in_valid & rst_n & (in_kind == 2'd3) & (in_data[3:0] == 4'd1);
  assign words_ahead        = fifo_count + {3'd0, port_valid};
  assign block_will_commit  = (words_ahead <= 4'd2) & (fill_count + {4'd0, words_ahead} == 8'd128);
  assign slice_quiet        = (bank_full == 2'd0) & ~bitbuf_busy & ~back_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_armed <= 1'b0;
      latency_count <= 4'd0;
    end else if (descriptor_at_pins && block_will_commit && slice_quiet) begin
      latency_armed <= 1'b1;
      latency_count <= 4'd1;
    end else if (latency_armed) begin
      if (!latency_checked || (lane_valid && lane_block_start) || latency_count >= FIRST_VALUE_CYCLES) begin
        latency_armed <= 1'b0;
      end
      latency_count <= latency_count + 4'd1;
    end
  end

  assign latency_checked = latency_armed
                         & advance
                         & ~(latency_count == COMMIT_CYCLE && bank_full == 2'd0);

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

  always @(posedge clk) begin
    if (!rst && checks_armed && latency_checked) begin
      if (lane_valid && lane_block_start) begin
        assert (latency_count <= FIRST_VALUE_CYCLES)
          else $error("slice: first lane value %0d cycles after its descriptor", latency_count);
      end else begin
        assert (latency_count < FIRST_VALUE_CYCLES)
          else $error("slice: no lane value %0d cycles after its descriptor", latency_count);
      end
    end
  end

endmodule
