// ============================================================================
// wdec_ingress.sv
// Slice input: credit FIFO, bank fill, signs, commit
// ============================================================================

module wdec_ingress (
  input  logic              clk,
  input  logic              clk_slice,
  input  logic              rst,
  input  logic              rst_n,

  // slice input port
  input  logic              in_valid,
  input  logic [1:0]        in_kind,
  input  logic [63:0]       in_data,
  output logic              in_credit,

  // bank fill
  output logic              bank_write,
  output logic              bank_write_select,
  output logic [6:0]        bank_write_address,
  output logic [63:0]       bank_write_data,
  output logic [1:0]        bank_full,
  input  logic [1:0]        bank_release,

  // per bank: first word and seeds of set 0, committed descriptor
  output logic [1:0][63:0]  bank_first_word,
  output logic [1:0][111:0] bank_seed,
  output logic [1:0][7:0]   bank_e,
  output logic [1:0][63:0]  bank_dr,
  output logic [1:0][63:0]  bank_dc,

  // sign store
  output logic              sign_write,
  output logic [6:0]        sign_write_index,
  output logic [63:0]       sign_write_vector,
  output logic              sign_read,
  output logic [6:0]        sign_read_index,
  input  logic              sign_read_valid,
  input  logic [63:0]       sign_read_vector,

  // status
  output logic              port_valid,
  output logic              fifo_occupied,
  output logic [3:0]        fifo_count,
  output logic [7:0]        fill_count,
  output logic              busy
);

  localparam logic [1:0] KIND_BITSTREAM  = 2'd0;
  localparam logic [1:0] KIND_SIGN       = 2'd1;
  localparam logic [1:0] KIND_SIGN_INDEX = 2'd2;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd3;
  localparam logic [3:0] TYPE_BLOCK      = 4'd1;
  localparam logic [7:0] BANK_WORDS      = 8'd128;

  // ==========================================================================
  // Port register (ungated)
  // ==========================================================================

  logic [1:0]  port_kind;
  logic [63:0] port_data;

  // A word on the pins while rst_n is low is dropped here, so the FIFO
  // never takes a word during reset but does take one in the first cycle
  // after it.
  always_ff @(posedge clk) begin
    port_valid <= in_valid & rst_n;
    port_kind  <= in_kind;
    port_data  <= in_data;
  end

  // ==========================================================================
  // Credit FIFO
  // ==========================================================================

  logic [1:0]  fifo_kind [8];
  logic [63:0] fifo_data [8];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        pop;

  assign fifo_count    = write_pointer - read_pointer;
  assign fifo_occupied = write_pointer != read_pointer;

  // write side (ungated)
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
    end else if (port_valid) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      fifo_kind[write_pointer[2:0]] <= port_kind;
      fifo_data[write_pointer[2:0]] <= port_data;
    end
  end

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
    if (!rst && checks_armed) begin
      assert (!(port_valid && fifo_count == 4'd8))
        else $error("ingress: word received with no credit");
    end
  end

  // pop is 0 whenever the slice gate is closed, because the FIFO is empty then
  always_ff @(posedge clk) begin
    in_credit <= ~rst & pop;
  end

  // read side
  always_ff @(posedge clk_slice) begin
    if (rst) begin
      read_pointer <= 4'd0;
    end else if (pop) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  // ==========================================================================
  // Word decode
  // ==========================================================================

  logic [1:0]  head_kind;
  logic [63:0] head_data;
  logic        head_bitstream;
  logic        head_sign;
  logic        head_sign_index;
  logic        head_descriptor;
  logic        fill_complete;
  logic        fill_bank;
  logic        sign_port_taken;
  logic        pop_bitstream;
  logic        pop_sign;
  logic        pop_sign_index;
  logic        pop_descriptor;
  logic        commit;
  logic        fill_write;

  assign head_kind       = fifo_kind[read_pointer[2:0]];
  assign head_data       = fifo_data[read_pointer[2:0]];
  assign head_bitstream  = head_kind == KIND_BITSTREAM;
  assign head_sign       = head_kind == KIND_SIGN;
  assign head_sign_index = head_kind == KIND_SIGN_INDEX;
  assign head_descriptor = head_kind == KIND_DESCRIPTOR;
  assign fill_complete   = fill_count == BANK_WORDS;

  // A bitstream word waits while the fill bank still holds a block, and a
  // sign word waits while the second commit read owns the sign store.
  assign pop = fifo_occupied
             & ~(head_bitstream & bank_full[fill_bank])
             & ~(head_sign & sign_port_taken);

  assign pop_bitstream  = pop & head_bitstream;
  assign pop_sign       = pop & head_sign;
  assign pop_sign_index = pop & head_sign_index;
  assign pop_descriptor = pop & head_descriptor;
  assign commit         = pop_descriptor & (head_data[3:0] == TYPE_BLOCK) & fill_complete;
  assign fill_write     = pop_bitstream & ~fill_complete;

  // ==========================================================================
  // Bank fill
  // ==========================================================================

  always_ff @(posedge clk_slice) begin
    if (rst) begin
      fill_count <= 8'd0;
      fill_bank  <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      bank_write <= fill_write;
      if (pop_descriptor) begin
        fill_count <= 8'd0;
      end else if (fill_write) begin
        fill_count <= fill_count + 8'd1;
      end
      if (commit) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  // write request register
  always_ff @(posedge clk_slice) begin
    if (fill_write) begin
      bank_write_select  <= fill_bank;
      bank_write_address <= fill_count[6:0];
      bank_write_data    <= head_data;
    end
  end

  // bank ownership
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_commit;

    assign bank_commit = commit & (fill_bank == bank);

    always_ff @(posedge clk_slice) begin
      if (rst) begin
        bank_full[bank] <= 1'b0;
      end else if (bank_commit) begin
        bank_full[bank] <= 1'b1;
      end else if (bank_release[bank]) begin
        bank_full[bank] <= 1'b0;
      end
    end

    always @(posedge clk_slice) begin
      if (!rst && checks_armed) begin
        assert (!(bank_commit && bank_release[bank]))
          else $error("ingress: bank committed and released in one cycle");
      end
    end
  end

  // ==========================================================================
  // First word and seeds of set 0
  // ==========================================================================

  // The seed of lane j is codes 249 to 255 of its sequence, oldest code in
  // the top bits: word 62 gives codes 249..251, word 63 codes 252..255.
  logic capture_first;
  logic capture_seed_high;
  logic capture_seed_low;

  assign capture_first     = fill_write & (fill_count == 8'd0);
  assign capture_seed_high = fill_write & (fill_count == 8'd62);
  assign capture_seed_low  = fill_write & (fill_count == 8'd63);

  for (genvar bank = 0; bank < 2; bank++) begin : g_capture
    always_ff @(posedge clk_slice) begin
      if (capture_first && fill_bank == bank) begin
        bank_first_word[bank] <= head_data;
      end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      always_ff @(posedge clk_slice) begin
        if (capture_seed_high && fill_bank == bank) begin
          bank_seed[bank][14*lane+13 -: 6] <= {head_data[8*lane+3 -: 2],
                                               head_data[8*lane+5 -: 2],
                                               head_data[8*lane+7 -: 2]};
        end
        if (capture_seed_low && fill_bank == bank) begin
          bank_seed[bank][14*lane+7 -: 8]  <= {head_data[8*lane+1 -: 2],
                                               head_data[8*lane+3 -: 2],
                                               head_data[8*lane+5 -: 2],
                                               head_data[8*lane+7 -: 2]};
        end
      end
    end
  end

  // ==========================================================================
  // Sign pointer and sign writes
  // ==========================================================================

  logic [6:0] sign_pointer;

  always_ff @(posedge clk_slice) begin
    if (rst) begin
      sign_pointer <= 7'd0;
    end else if (pop_sign_index) begin
      sign_pointer <= head_data[6:0];
    end else if (pop_sign) begin
      sign_pointer <= sign_pointer + 7'd1;
    end
  end

  assign sign_write        = pop_sign;
  assign sign_write_index  = sign_pointer;
  assign sign_write_vector = head_data;

  // ==========================================================================
  // Descriptor commit
  // ==========================================================================

  // Both sign vectors are read at commit: the row vector in the commit
  // cycle, the column vector in the next. They land one and two cycles
  // after the reads.
  logic [3:1] commit_stage;
  logic       commit_bank;
  logic [6:0] dc_index;

  always_ff @(posedge clk_slice) begin
    if (rst) begin
      commit_stage <= 3'd0;
    end else begin
      commit_stage <= {commit_stage[2:1], commit};
    end
  end

  always_ff @(posedge clk_slice) begin
    if (commit) begin
      commit_bank <= fill_bank;
      dc_index    <= head_data[30:24];
    end
  end

  assign sign_port_taken = commit_stage[1];
  assign sign_read       = commit | commit_stage[1];
  assign sign_read_index = commit_stage[1] ? dc_index : head_data[22:16];

  for (genvar bank = 0; bank < 2; bank++) begin : g_descriptor
    always_ff @(posedge clk_slice) begin
      if (commit && fill_bank == bank) begin
        bank_e[bank] <= head_data[15:8];
      end
      if (sign_read_valid && !commit_stage[3] && commit_bank == bank) begin
        bank_dr[bank] <= sign_read_vector;
      end
      if (sign_read_valid && commit_stage[3] && commit_bank == bank) begin
        bank_dc[bank] <= sign_read_vector;
      end
    end
  end

  assign busy = bank_write | (commit_stage != 3'd0);

endmodule
