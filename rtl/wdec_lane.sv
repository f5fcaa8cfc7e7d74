// ============================================================================
// wdec_lane.sv
// Trellis decoder lane: state, hash, byte sum
// ============================================================================

module wdec_lane (
  input  logic        clk,
  input  logic        step_enable,
  input  logic        load,
  input  logic [1:0]  code,
  input  logic [13:0] seed,
  output logic [9:0]  value
);

  localparam logic [31:0] HASH_OFFSET = 32'h0491_367A;
  localparam logic [9:0]  VALUE_BIAS  = 10'd510;

  // ==========================================================================
  // Trellis state
  // ==========================================================================

  logic [15:0] state;

  always_ff @(posedge clk) begin
    if (step_enable) begin
      if (load) begin
        state <= {seed, code};
      end else begin
        state <= {state[13:0], code};
      end
    end
  end

  // ==========================================================================
  // Hash multiply
  // ==========================================================================

  // The multiplier 0x020762D1 is applied as shifted copies of the state
  // (bits 0, 4, 6, 7, 9, 13, 14, 16, 17, 18, 25), summed over two stages.
  // Only the bits that can change are registered. The low sum stays below
  // 2^24, the middle one below 2^31 with its nine low bits zero, and the high
  // one carries the offset's low half unchanged. Constant register bits
  // have no reset, so synthesis removing them left the netlist's registers
  // unlike the RTL's.
  logic [31:0] state_wide;
  logic [31:0] middle_sum;
  logic [31:0] high_sum;
  logic [23:0] partial_low;
  logic [30:9] partial_middle;
  logic [31:16] partial_high;
  logic [31:0] hash;

  assign state_wide = {16'd0, state};
  assign middle_sum = (state_wide << 9) + (state_wide << 13) + (state_wide << 14);
  assign high_sum   = (state_wide << 16) + (state_wide << 17) + (state_wide << 18) + (state_wide << 25) + HASH_OFFSET;

  // partial sums
  always_ff @(posedge clk) begin
    partial_low    <= 24'(state_wide + (state_wide << 4) + (state_wide << 6) + (state_wide << 7));
    partial_middle <= middle_sum[30:9];
    partial_high   <= high_sum[31:16];
  end

  // hash word
  always_ff @(posedge clk) begin
    hash <= {8'd0, partial_low} + {1'b0, partial_middle, 9'd0} + {partial_high, HASH_OFFSET[15:0]};
  end

  // ==========================================================================
  // Byte sum
  // ==========================================================================

  always_ff @(posedge clk) begin
    value <= {2'd0, hash[7:0]} + {2'd0, hash[15:8]} + {2'd0, hash[23:16]} + {2'd0, hash[31:24]} - VALUE_BIAS;
  end

endmodule
