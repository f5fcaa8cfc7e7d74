// ============================================================================
// wdec_row_pass.sv
// Row transform: 64-point FWHT and column signs
// ============================================================================

module wdec_row_pass (
  input  logic         clk,
  input  logic         rst,
  input  logic         advance,
  input  logic         lane_valid,
  input  logic         lane_block_start,
  input  logic [79:0]  lane_value,
  input  logic [63:0]  block_dc,
  input  logic [63:0]  block_dr,
  input  logic [7:0]   block_e,
  output logic         row_valid,
  output logic         row_block_start,
  output logic [5:0]   row_index,
  output logic [2:0]   row_m,
  output logic [127:0] row_data,
  output logic [63:0]  row_dr,
  output logic [7:0]   row_e,
  output logic         busy,
  output logic         gate_enable
);

  logic [8:0]         step_count;
  logic [8:0]         step_index;
  logic [63:0]        pending_dc;
  logic [63:0]        pending_dr;
  logic [7:0]         pending_e;
  logic [63:0]        active_dc;
  logic [63:0]        sign_dc;

  logic signed [9:0]  lane      [8];
  logic signed [10:0] level1    [8];
  logic signed [11:0] level2    [8];
  logic signed [12:0] level3    [8];
  logic [7:0][11:0]   lane_partial;
  logic               lane_partial_valid;
  logic               lane_partial_start;
  logic [8:0]         lane_partial_index;
  logic [103:0]       lane_sum;
  logic               lane_sum_valid;
  logic               lane_sum_start;
  logic [8:0]         lane_sum_index;

  logic [111:0]       stride4_data;
  logic               stride4_valid;
  logic               stride4_start;
  logic [8:0]         stride4_index;
  logic               stride4_pending;
  logic [119:0]       stride2_data;
  logic               stride2_valid;
  logic               stride2_start;
  logic [8:0]         stride2_index;
  logic               stride2_pending;
  logic [127:0]       stride1_data;
  logic               stride1_valid;
  logic               stride1_start;
  logic [8:0]         stride1_index;
  logic               stride1_pending;
  logic [127:0]       signed_data;

  // ==========================================================================
  // Step position and block parameters
  // ==========================================================================

  assign step_index = lane_block_start ? 9'd0 : step_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_count <= '0;
    end else if (lane_valid) begin
      step_count <= step_index + 9'd1;
    end
  end

  // Held until the block reaches the sign stage
  always_ff @(posedge clk) begin
    if (lane_valid && lane_block_start) begin
      pending_dc <= block_dc;
      pending_dr <= block_dr;
      pending_e <= block_e;
    end
  end

  // ==========================================================================
  // 8-point transform across the lanes, two levels per step
  // ==========================================================================

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane[j] = $signed(lane_value[10*j +: 10]);
    end
    for (int j = 0; j < 8; j++) begin
      if ((j & 1) == 0) begin
        level1[j] = lane[j] + lane[j+1];
      end else begin
        level1[j] = lane[j-1] - lane[j];
      end
    end
    for (int j = 0; j < 8; j++) begin
      if ((j & 2) == 0) begin
        level2[j] = level1[j] + level1[j+2];
      end else begin
        level2[j] = level1[j-2] - level1[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_partial_valid <= 1'b0;
      lane_partial_start <= 1'b0;
    end else begin
      lane_partial_valid <= lane_valid;
      lane_partial_start <= lane_valid && lane_block_start;
    end
  end

  always_ff @(posedge clk) begin
    lane_partial_index <= step_index;
    for (int j = 0; j < 8; j++) begin
      lane_partial[j] <= level2[j];
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if ((j & 4) == 0) begin
        level3[j] = $signed(lane_partial[j]) + $signed(lane_partial[j+4]);
      end else begin
        level3[j] = $signed(lane_partial[j-4]) - $signed(lane_partial[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_sum_valid <= 1'b0;
      lane_sum_start <= 1'b0;
    end else begin
      lane_sum_valid <= lane_partial_valid;
      lane_sum_start <= lane_partial_start;
    end
  end

  always_ff @(posedge clk) begin
    lane_sum_index <= lane_partial_index;
    for (int j = 0; j < 8; j++) begin
      lane_sum[13*j +: 13] <= level3[j];
    end
  end

  // ==========================================================================
  // 8-point transform over the steps of a row
  // ==========================================================================

  wdec_fwht_stage #(
    .COUNT       (8),
    .WIDTH       (13),
    .DELAY       (4),
    .INDEX_WIDTH (9)
  ) u_stride4 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (lane_sum_valid),
    .in_start  (lane_sum_start),
    .in_index  (lane_sum_index),
    .in_data   (lane_sum),
    .out_valid (stride4_valid),
    .out_start (stride4_start),
    .out_index (stride4_index),
    .out_data  (stride4_data),
    .pending   (stride4_pending)
  );

  wdec_fwht_stage #(
    .COUNT       (8),
    .WIDTH       (14),
    .DELAY       (2),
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
    .WIDTH       (15),
    .DELAY       (1),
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
  // Column signs and output register
  // ==========================================================================

  assign sign_dc = stride1_start ? pending_dc : active_dc;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (sign_dc[8*j + int'(stride1_index[2:0])]) begin
        signed_data[16*j +: 16] = -stride1_data[16*j +: 16];
      end else begin
        signed_data[16*j +: 16] = stride1_data[16*j +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_block_start <= 1'b0;
    end else begin
      row_valid <= stride1_valid;
      row_block_start <= stride1_valid && stride1_start;
    end
  end

  always_ff @(posedge clk) begin
    row_index <= stride1_index[8:3];
    row_m <= stride1_index[2:0];
    row_data <= signed_data;
  end

  always_ff @(posedge clk) begin
    if (stride1_valid && stride1_start) begin
      active_dc <= pending_dc;
      row_dr <= pending_dr;
      row_e <= pending_e;
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign busy = lane_partial_valid || lane_sum_valid || stride4_pending || stride2_pending
             || stride1_pending || row_valid;

  // Every register above steps on each edge of clk, so this gate is also the
  // advance enable of the whole unit
  assign gate_enable = rst || (advance && (lane_valid || busy));

endmodule
