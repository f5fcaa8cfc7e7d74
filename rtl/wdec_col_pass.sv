// ============================================================================
// wdec_col_pass.sv
// Column transform, row signs, scale and BF16 rounding
// ============================================================================

module wdec_col_pass (
  input  logic         clk,
  input  logic         rst,
  input  logic         advance,
  input  logic         col_valid,
  input  logic         col_block_start,
  input  logic [5:0]   col_column,
  input  logic [2:0]   col_t,
  input  logic [127:0] col_data,
  input  logic [63:0]  col_dr,
  input  logic [7:0]   col_e,
  output logic         seg_valid,
  output logic         seg_last,
  output logic [127:0] seg_data,
  output logic         busy,
  output logic         gate_enable
);

  logic [8:0]         step_index;
  logic [63:0]        pending_dr;
  logic [7:0]         pending_e;
  logic [63:0]        active_dr;
  logic signed [9:0]  exponent_base;

  logic signed [15:0] value  [8];
  logic signed [16:0] level1 [8];
  logic signed [17:0] level2 [8];
  logic signed [18:0] level3 [8];
  logic [7:0][17:0]   value_partial;
  logic               value_partial_valid;
  logic               value_partial_start;
  logic [8:0]         value_partial_index;
  logic [151:0]       value_sum;
  logic               value_sum_valid;
  logic               value_sum_start;
  logic [8:0]         value_sum_index;

  logic [159:0]       stride4_data;
  logic               stride4_valid;
  logic               stride4_start;
  logic [8:0]         stride4_index;
  logic               stride4_pending;
  logic [167:0]       stride2_data;
  logic               stride2_valid;
  logic               stride2_start;
  logic [8:0]         stride2_index;
  logic               stride2_pending;
  logic [175:0]       stride1_data;
  logic               stride1_valid;
  logic               stride1_start;
  logic [8:0]         stride1_index;
  logic               stride1_pending;

  logic signed [21:0] column_value [8];
  logic [21:0]        absolute     [8];
  logic [7:0][20:0]   magnitude;
  logic [7:0]         negative;
  logic               magnitude_valid;
  logic               magnitude_start;
  logic [8:0]         magnitude_index;

  logic [4:0]         leading      [8];
  logic [20:0]        shifted      [8];
  logic [7:0][7:0]    mantissa;
  logic [7:0][9:0]    biased;
  logic [7:0]         guard;
  logic [7:0]         sticky;
  logic [7:0]         zero;
  logic [7:0]         normal_negative;
  logic               normal_valid;
  logic [8:0]         normal_index;

  logic               round_up     [8];
  logic [8:0]         rounded      [8];
  logic signed [9:0]  exponent     [8];
  logic               sign         [8];
  logic [127:0]       bf16_data;

  // ==========================================================================
  // Step position and block parameters
  // ==========================================================================

  // Position within the block, which is also the output segment number
  assign step_index = {col_column[2:0], col_column[5], col_column[4], col_t, col_column[3]};

  // Held until the block reaches the normalization stage
  always_ff @(posedge clk) begin
    if (col_valid && col_block_start) begin
      pending_dr <= col_dr;
      pending_e <= col_e;
    end
  end

  // ==========================================================================
  // 8-point transform across the rows of a step, two levels per step
  // ==========================================================================

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      value[a] = $signed(col_data[16*a +: 16]);
    end
    for (int a = 0; a < 8; a++) begin
      if ((a & 1) == 0) begin
        level1[a] = value[a] + value[a+1];
      end else begin
        level1[a] = value[a-1] - value[a];
      end
    end
    for (int a = 0; a < 8; a++) begin
      if ((a & 2) == 0) begin
        level2[a] = level1[a] + level1[a+2];
      end else begin
        level2[a] = level1[a-2] - level1[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      value_partial_valid <= 1'b0;
      value_partial_start <= 1'b0;
    end else begin
      value_partial_valid <= col_valid;
      value_partial_start <= col_valid && col_block_start;
    end
  end

  always_ff @(posedge clk) begin
    value_partial_index <= step_index;
    for (int a = 0; a < 8; a++) begin
      value_partial[a] <= level2[a];
    end
  end

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      if ((a & 4) == 0) begin
        level3[a] = $signed(value_partial[a]) + $signed(value_partial[a+4]);
      end else begin
        level3[a] = $signed(value_partial[a-4]) - $signed(value_partial[a]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      value_sum_valid <= 1'b0;
      value_sum_start <= 1'b0;
    end else begin
      value_sum_valid <= value_partial_valid;
      value_sum_start <= value_partial_start;
    end
  end

  always_ff @(posedge clk) begin
    value_sum_index <= value_partial_index;
    for (int a = 0; a < 8; a++) begin
      value_sum[19*a +: 19] <= level3[a];
    end
  end

  // ==========================================================================
  // 8-point transform over t, two columns interleaved
  // ==========================================================================

  // Stages are named by their stride in t, and interleaving doubles each delay

  wdec_fwht_stage #(
    .COUNT       (8),
    .WIDTH       (19),
    .DELAY       (8),
    .INDEX_WIDTH (9)
  ) u_stride4 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (value_sum_valid),
    .in_start  (value_sum_start),
    .in_index  (value_sum_index),
    .in_data   (value_sum),
    .out_valid (stride4_valid),
    .out_start (stride4_start),
    .out_index (stride4_index),
    .out_data  (stride4_data),
    .pending   (stride4_pending)
  );

  wdec_fwht_stage #(
    .COUNT       (8),
    .WIDTH       (20),
    .DELAY       (4),
    .INDEX_WIDTH (9)
  ) u_stride2 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (stride4_valid),
    .in_start  (stride4_start),
    .in_index  (stride4_index),
    .in_data   (stride4_data),
    .out_valid (stride2_valid),
    .out_start (stride2_start),
    .out_index (stride2_index),
    .out_data  (stride2_data),
    .pending   (stride2_pending)
  );

  wdec_fwht_stage #(
    .COUNT       (8),
    .WIDTH       (21),
    .DELAY       (2),
    .INDEX_WIDTH (9)
  ) u_stride1 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (stride2_valid),
    .in_start  (stride2_start),
    .in_index  (stride2_index),
    .in_data   (stride2_data),
    .out_valid (stride1_valid),
    .out_start (stride1_start),
    .out_index (stride1_index),
    .out_data  (stride1_data),
    .pending   (stride1_pending)
  );

  // ==========================================================================
  // Magnitude
  // ==========================================================================

  // The column sum stays below 2^21 in magnitude, so 21 bits hold it
  always_comb begin
    for (int a = 0; a < 8; a++) begin
      column_value[a] = $signed(stride1_data[22*a +: 22]);
      if (column_value[a] < 0) begin
        absolute[a] = -column_value[a];
      end else begin
        absolute[a] = column_value[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= 1'b0;
      magnitude_start <= 1'b0;
    end else begin
      magnitude_valid <= stride1_valid;
      magnitude_start <= stride1_valid && stride1_start;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_index <= stride1_index;
    for (int a = 0; a < 8; a++) begin
      magnitude[a] <= absolute[a][20:0];
      negative[a] <= column_value[a] < 0;
    end
  end

  // ==========================================================================
  // Normalization
  // ==========================================================================

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      leading[a] = 5'd20;
      for (int b = 0; b < 21; b++) begin
        if (1'(magnitude[a] >> b)) begin
          leading[a] = 5'(20 - b);
        end
      end
      shifted[a] = magnitude[a] << leading[a];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    normal_index <= magnitude_index;
    for (int a = 0; a < 8; a++) begin
      mantissa[a] <= shifted[a][20:13];
      guard[a] <= shifted[a][12];
      sticky[a] <= shifted[a][11:0] != '0;
      biased[a] <= exponent_base - signed'({5'd0, leading[a]});
      zero[a] <= magnitude[a] == '0;
      normal_negative[a] <= negative[a];
    end
  end

  // ==========================================================================
  // Rounding, scale and packing
  // ==========================================================================

  // Round to nearest even on the dropped bits. The range test uses the
  // exponent after any carry out of the rounding.
  always_comb begin
    for (int a = 0; a < 8; a++) begin
      round_up[a] = guard[a] && (sticky[a] || 1'(mantissa[a]));
      rounded[a] = {1'b0, mantissa[a]} + {8'd0, round_up[a]};
      exponent[a] = $signed(biased[a]) + signed'({9'd0, rounded[a][8]});
      sign[a] = normal_negative[a] ^ active_dr[8*int'(normal_index[3:1]) + a];
      if (zero[a]) begin
        bf16_data[16*a +: 16] = 16'h0000;
      end else if (exponent[a] >= 10'sd255) begin
        bf16_data[16*a +: 16] = {sign[a], 8'hff, 7'd0};
      end else if (exponent[a] <= 10'sd0) begin
        bf16_data[16*a +: 16] = {sign[a], 15'd0};
      end else if (rounded[a][8]) begin
        bf16_data[16*a +: 16] = {sign[a], exponent[a][7:0], 7'd0};
      end else begin
        bf16_data[16*a +: 16] = {sign[a], exponent[a][7:0], rounded[a][6:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid <= 1'b0;
      seg_last <= 1'b0;
    end else begin
      seg_valid <= normal_valid;
      seg_last <= normal_valid && (normal_index == 9'd511);
    end
  end

  always_ff @(posedge clk) begin
    seg_data <= bf16_data;
  end

  // Each block parameter switches one step ahead of the stage that uses it,
  // so that stage needs no select between the old and the new block. The
  // constant 141 is 127 - 6 + 20, as the leading one sits at bit 20 - leading.
  always_ff @(posedge clk) begin
    if (stride1_valid && stride1_start) begin
      exponent_base <= 10'sd141 + 10'(signed'(pending_e));
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid && magnitude_start) begin
      active_dr <= pending_dr;
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign busy = value_partial_valid || value_sum_valid || stride4_pending || stride2_pending
             || stride1_pending || magnitude_valid || normal_valid || seg_valid;

  // Every register above steps on each edge of clk, so this gate is also the
  // advance enable of the whole unit
  assign gate_enable = rst || (advance && (col_valid || busy));

endmodule
