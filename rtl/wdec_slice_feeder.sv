// ============================================================================
// wdec_slice_feeder.sv
// Holding buffer, packet parser and word serializer
// ============================================================================

module wdec_slice_feeder #(
  parameter int WORD_CREDITS = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         bus_valid,
  input  logic         bus_last,
  input  logic [255:0] bus_data,
  output logic         buffer_return,
  output logic         slice_in_valid,
  output logic [1:0]   slice_in_kind,
  output logic [63:0]  slice_in_data,
  input  logic         slice_in_credit,
  output logic         length_error,
  output logic         header_error
);

  localparam int CREDIT_WIDTH = $clog2(WORD_CREDITS + 1);

  localparam logic [1:0] STATE_HEADER = 2'd0;
  localparam logic [1:0] STATE_BLOCK  = 2'd1;
  localparam logic [1:0] STATE_SIGN   = 2'd2;
  localparam logic [1:0] STATE_DROP   = 2'd3;

  localparam logic [3:0] TYPE_BLOCK   = 4'd1;
  localparam logic [3:0] TYPE_SIGN    = 4'd2;

  localparam logic [1:0] KIND_BITS    = 2'd0;
  localparam logic [1:0] KIND_SIGN    = 2'd1;
  localparam logic [1:0] KIND_INDEX   = 2'd2;
  localparam logic [1:0] KIND_DESC    = 2'd3;

  localparam logic [5:0] BLOCK_BEATS  = 6'd32;

  logic [1:0]              buffer_write;
  logic [1:0]              buffer_clk;
  logic                    write_pointer;
  logic                    read_pointer;
  logic [1:0]              buffer_count;

  logic                    head_valid;
  logic                    head_last;
  logic [3:0]              head_type;

  logic [1:0]              state;
  logic [5:0]              beat_count;
  logic [63:0]             descriptor;
  logic                    descriptor_clk;
  logic                    descriptor_load;

  logic                    header_block;
  logic                    header_sign;
  logic                    header_invalid;
  logic                    block_beat;
  logic                    block_kept;
  logic                    sign_beat;
  logic                    data_words;
  logic                    tail_word;
  logic                    block_complete;
  logic [63:0]             selected_word;
  logic [63:0]             word_source;
  logic [2:0]              word_total;
  logic [2:0]              step;
  logic                    step_last;
  logic                    word_is_tail;
  logic [1:0]              word_kind;
  logic [63:0]             word_data;

  logic                    emit;
  logic                    pop;
  logic                    word_clk;
  logic                    credit_in;
  logic [CREDIT_WIDTH-1:0] credit;

  // ==========================================================================
  // Holding buffer
  // ==========================================================================

  for (genvar i = 0; i < 2; i++) begin : gen_entry
    assign buffer_write[i] = bus_valid & (write_pointer == 1'(i));

    wdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_write[i]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[i])
    );

    logic [255:0] data;
    logic         last;

    always_ff @(posedge buffer_clk[i]) begin
      data <= bus_data;
      last <= bus_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      buffer_count  <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ bus_valid;
      read_pointer  <= read_pointer ^ pop;
      buffer_count  <= buffer_count + {1'b0, bus_valid} - {1'b0, pop};
    end
  end

  assign head_valid = buffer_count != 2'd0;
  assign head_last  = read_pointer ? gen_entry[1].last : gen_entry[0].last;
  assign head_type  = read_pointer ? gen_entry[1].data[3:0] : gen_entry[0].data[3:0];

  // ==========================================================================
  // Packet parser
  // ==========================================================================

  assign header_block   = state == STATE_HEADER && head_type == TYPE_BLOCK;
  assign header_sign    = state == STATE_HEADER && head_type == TYPE_SIGN;
  assign header_invalid = state == STATE_HEADER && !header_block && !header_sign;
  assign block_beat     = state == STATE_BLOCK;
  assign block_kept     = block_beat && beat_count != BLOCK_BEATS;
  assign sign_beat      = state == STATE_SIGN;

  // A block packet ends with its descriptor word. It goes out with type 0
  // (abort) unless exactly 32 data beats came before tlast.
  assign data_words     = block_kept || sign_beat;
  assign tail_word      = head_last && (header_block || block_beat);
  assign block_complete = block_beat && beat_count == BLOCK_BEATS - 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_HEADER;
    end else if (pop) begin
      if (head_last) begin
        state <= STATE_HEADER;
      end else if (header_block) begin
        state <= STATE_BLOCK;
      end else if (header_sign) begin
        state <= STATE_SIGN;
      end else if (header_invalid) begin
        state <= STATE_DROP;
      end
    end
  end

  // Data beats beyond the 32nd are dropped and leave the count at 32
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 6'd0;
    end else if (pop && header_block) begin
      beat_count <= 6'd0;
    end else if (pop && block_kept) begin
      beat_count <= beat_count + 6'd1;
    end
  end

  assign descriptor_load = pop & header_block;

  wdec_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_load),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  // A header is always taken at step 0, where the selected word is tdata[63:0]
  always_ff @(posedge descriptor_clk) begin
    descriptor <= selected_word;
  end

  // ==========================================================================
  // Serializer
  // ==========================================================================

  // Steps 0 to 3 carry the data words of a beat and step 4 its descriptor
  // word. A beat with a single word (sign index or lone descriptor) uses step 0.
  always_comb begin
    if (data_words) begin
      word_total = 3'd4 + {2'd0, tail_word};
    end else if (header_sign || tail_word) begin
      word_total = 3'd1;
    end else begin
      word_total = 3'd0;
    end
  end

  assign word_is_tail  = tail_word && (!data_words || step == 3'd4);
  assign step_last     = step == word_total - 3'd1;

  // One-hot AND-OR over the eight words of both entries, which maps to fewer
  // cells than a pointer mux followed by a word mux
  always_comb begin
    selected_word = '0;
    for (int i = 0; i < 4; i++) begin
      selected_word |= {64{!read_pointer && step[1:0] == 2'(i)}} & gen_entry[0].data[64*i +: 64];
      selected_word |= {64{read_pointer && step[1:0] == 2'(i)}} & gen_entry[1].data[64*i +: 64];
    end
  end

  // A lone descriptor word on a block header comes from the header itself
  assign word_source = (word_is_tail && !header_block) ? descriptor : selected_word;

  always_comb begin
    word_data = word_source;
    if (word_is_tail) begin
      word_kind = KIND_DESC;
      if (!block_complete) begin
        word_data[3:0] = 4'd0;
      end
    end else if (header_sign) begin
      word_kind = KIND_INDEX;
      word_data = {57'd0, word_source[22:16]};
    end else begin
      word_kind = block_beat ? KIND_BITS : KIND_SIGN;
    end
  end

  assign emit = head_valid && word_total != 3'd0 && credit != '0;
  assign pop  = head_valid && (word_total == 3'd0 || (emit && step_last));

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 3'd0;
    end else if (pop) begin
      step <= 3'd0;
    end else if (emit) begin
      step <= step + 3'd1;
    end
  end

  // ==========================================================================
  // Slice word port
  // ==========================================================================

  wdec_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    slice_in_kind <= word_kind;
    slice_in_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_in_valid <= 1'b0;
      credit_in      <= 1'b0;
      credit         <= CREDIT_WIDTH'(WORD_CREDITS);
      buffer_return  <= 1'b0;
      length_error   <= 1'b0;
      header_error   <= 1'b0;
    end else begin
      slice_in_valid <= emit;
      credit_in      <= slice_in_credit;
      credit         <= credit - CREDIT_WIDTH'(emit) + CREDIT_WIDTH'(credit_in);
      buffer_return  <= pop;
      length_error   <= pop && tail_word && !block_complete;
      header_error   <= pop && header_invalid;
    end
  end

  // ==========================================================================
  // Checks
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
    checks_reset_cycles <= reset ? checks_reset_cycles + 1 : 0;
    if (reset && checks_reset_cycles >= 3) checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(bus_valid && buffer_count == 2'd2))
        else $error("beat lost: holding buffer full");
      assert (credit <= CREDIT_WIDTH'(WORD_CREDITS))
        else $error("slice word credits above %0d", WORD_CREDITS);
    end
  end

endmodule
