// ============================================================================
// wdec_bitbuf.sv
// Bitstream banks, read scheduler and lane sequencer
// ============================================================================

module wdec_bitbuf #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   advance,

  // bank fill from the ingress
  input  logic                   bank_write,
  input  logic                   bank_write_select,
  input  logic [6:0]             bank_write_address,
  input  logic [63:0]            bank_write_data,
  input  logic [1:0]             bank_full,
  output logic [1:0]             bank_release,
  input  logic [1:0][63:0]       bank_first_word,
  input  logic [1:0][111:0]      bank_seed,
  input  logic [1:0][7:0]        bank_e,
  input  logic [1:0][63:0]       bank_dr,
  input  logic [1:0][63:0]       bank_dc,

  // lane control
  output logic                   lane_step,
  output logic                   lane_load,
  output logic [LANES-1:0][1:0]  lane_code,
  output logic [LANES-1:0][13:0] lane_seed,
  output logic                   lane_gate_enable,

  // block framing for the row pass
  output logic                   lane_valid,
  output logic                   lane_block_start,
  output logic [63:0]            block_dc,
  output logic [63:0]            block_dr,
  output logic [7:0]             block_e,
  output logic                   busy
);

  localparam logic [6:0] LAST_WORD = 7'd127;

  // ==========================================================================
  // Lane sequencer state
  // ==========================================================================

  logic             running;
  logic [8:0]       step;
  logic             block_bank;
  logic             start_bank;
  logic [63:0]      current_word;
  logic [63:0]      next_word;
  logic             next_valid;
  logic [1:0]       tail_count;
  logic             tail_pending;

  // ==========================================================================
  // Read scheduler
  // ==========================================================================

  logic             fetch_bank;
  logic [6:0]       fetch_word;
  logic             stream_read;
  logic             stream_pending;
  logic             tail_read;
  logic             tail_word;
  logic             read_bank;
  logic [6:0]       read_address;
  logic             pending_bank;
  logic [1:0][63:0] bank_rdata;
  logic [63:0]      read_data;

  // Streaming reads go first. A tail read (words 126 and 127, the seeds of
  // set 1) takes a cycle in which the stream does not read.
  assign stream_read  = bank_full[fetch_bank] & ~next_valid & ~stream_pending;
  assign tail_read    = running & ~step[8] & (tail_count != 2'd2) & ~stream_read;
  assign read_bank    = stream_read ? fetch_bank : block_bank;
  assign read_address = stream_read ? fetch_word : {6'b111111, tail_count[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_bank     <= 1'b0;
      fetch_word     <= 7'd1;
      stream_pending <= 1'b0;
      tail_pending   <= 1'b0;
      bank_release   <= 2'd0;
    end else begin
      stream_pending <= stream_read;
      tail_pending   <= tail_read;
      bank_release   <= 2'd0;
      if (stream_read) begin
        if (fetch_word == LAST_WORD) begin
          fetch_bank               <= ~fetch_bank;
          fetch_word               <= 7'd1;
          bank_release[fetch_bank] <= 1'b1;
        end else begin
          fetch_word <= fetch_word + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_read || tail_read) begin
      pending_bank <= read_bank;
    end
    if (tail_read) begin
      tail_word <= tail_count[0];
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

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

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_select_write;
    logic bank_select_read;

    assign bank_select_write = bank_write & (bank_write_select == bank);
    assign bank_select_read  = (stream_read | tail_read) & (read_bank == bank);

    wdec_sram_128x64 u_sram (
      .clk   (clk),
      .ce    (bank_select_write | bank_select_read),
      .we    (bank_select_write),
      .addr  (bank_select_write ? bank_write_address : read_address),
      .wdata (bank_write_data),
      .rdata (bank_rdata[bank])
    );

    always @(posedge clk) begin
      if (!rst && checks_armed) begin
        assert (!(bank_select_write && bank_select_read))
          else $error("bitstream bank %0d: read and write in one cycle", bank);
      end
    end
  end

  assign read_data = bank_rdata[pending_bank];

  // ==========================================================================
  // Word buffer
  // ==========================================================================

  logic        presented;
  logic        starting;
  logic [7:0]  step_index;
  logic [1:0]  code_index;
  logic        need_next;
  logic        word_ready;
  logic        consume;
  logic [63:0] head_word;
  logic [63:0] step_word;

  // With no block running, step 0 of the next committed block is presented
  // straight from the words captured at fill, so a start costs no cycle.
  assign starting   = ~running & bank_full[start_bank];
  assign presented  = running | starting;
  assign step_index = running ? step[7:0] : 8'd0;
  assign code_index = step_index[1:0];
  assign need_next  = running & (code_index == 2'd0);
  assign word_ready = ~need_next | next_valid;
  assign consume    = presented & word_ready & advance;
  assign head_word  = running ? next_word : bank_first_word[start_bank];
  assign step_word  = (code_index == 2'd0) ? head_word : current_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (stream_pending) begin
      next_valid <= 1'b1;
    end else if (consume && need_next) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_pending) begin
      next_word <= read_data;
    end
    if (consume && code_index == 2'd0) begin
      current_word <= step_word;
    end
  end

  always @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(stream_pending && next_valid))
        else $error("bitstream buffer: word returned to a full buffer");
      assert (!(running && advance && !word_ready))
        else $error("bitstream buffer: lanes starved inside a block");
    end
  end

  // ==========================================================================
  // Set 1 seeds
  // ==========================================================================

  logic [LANES-1:0][13:0] tail_seed;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tail_seed
    always_ff @(posedge clk) begin
      if (tail_pending && !tail_word) begin
        tail_seed[lane][13:8] <= {read_data[8*lane+3 -: 2],
                                  read_data[8*lane+5 -: 2],
                                  read_data[8*lane+7 -: 2]};
      end
      if (tail_pending && tail_word) begin
        tail_seed[lane][7:0]  <= {read_data[8*lane+1 -: 2],
                                  read_data[8*lane+3 -: 2],
                                  read_data[8*lane+5 -: 2],
                                  read_data[8*lane+7 -: 2]};
      end
    end
  end

  // ==========================================================================
  // Step sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= 1'b0;
      step       <= 9'd0;
      block_bank <= 1'b0;
      start_bank <= 1'b0;
      tail_count <= 2'd0;
    end else begin
      if (consume) begin
        if (starting) begin
          running    <= 1'b1;
          step       <= 9'd1;
          block_bank <= start_bank;
          start_bank <= ~start_bank;
        end else if (step == 9'd511) begin
          running    <= 1'b0;
        end else begin
          step       <= step + 9'd1;
        end
      end
      if (consume && starting) begin
        tail_count <= 2'd0;
      end else if (tail_read) begin
        tail_count <= tail_count + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && checks_armed && consume && running && step == 9'd256) begin
      assert (tail_count == 2'd2 && !tail_pending)
        else $error("bitstream buffer: set 1 seeds not read before set 1");
    end
  end

  // lane inputs
  logic [111:0] start_seed;

  assign start_seed = bank_seed[start_bank];
  assign lane_step  = consume;
  assign lane_load  = step_index == 8'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_input
    assign lane_code[lane] = step_word[8*lane + 2*code_index +: 2];
    assign lane_seed[lane] = running ? tail_seed[lane] : start_seed[14*lane +: 14];
  end

  // ==========================================================================
  // Lane pipeline framing
  // ==========================================================================

  // Valid and start bits follow the three lane stages behind the state.
  logic [2:0] step_valid;
  logic [2:0] step_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid       <= 3'd0;
      step_start       <= 3'd0;
      lane_valid       <= 1'b0;
      lane_block_start <= 1'b0;
    end else if (advance) begin
      step_valid       <= {step_valid[1:0], consume};
      step_start       <= {step_start[1:0], consume & starting};
      lane_valid       <= step_valid[2];
      lane_block_start <= step_start[2];
    end
  end

  // The lane clock carries the advance enable of the hash stages.
  assign lane_gate_enable = advance & (presented | (step_valid != 3'd0));

  // committed descriptor of the block in the lanes
  assign block_e  = bank_e[block_bank];
  assign block_dr = bank_dr[block_bank];
  assign block_dc = bank_dc[block_bank];

  assign busy = running
              | (bank_full != 2'd0)
              | (step_valid != 3'd0)
              | lane_valid
              | stream_pending
              | tail_pending
              | (bank_release != 2'd0);

endmodule
