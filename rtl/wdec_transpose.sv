// ============================================================================
// wdec_transpose.sv
// Transpose buffer: two SRAM sets, column staging
// ============================================================================

module wdec_transpose (
  input  logic         clk,
  input  logic         rst,
  input  logic         advance,
  input  logic         row_valid,
  input  logic         row_block_start,
  input  logic [5:0]   row_index,
  input  logic [2:0]   row_m,
  input  logic [127:0] row_data,
  input  logic [63:0]  row_dr,
  input  logic [7:0]   row_e,
  input  logic         scan_en,
  output logic         col_valid,
  output logic         col_block_start,
  output logic [5:0]   col_column,
  output logic [2:0]   col_t,
  output logic [127:0] col_data,
  output logic [63:0]  col_dr,
  output logic [7:0]   col_e,
  output logic         busy
);

  logic        unused_scan_en;

  logic        write_step;
  logic        write_set;
  logic        write_set_now;
  logic        write_last;
  logic        write_active;
  logic [63:0] set_dr [2];
  logic [7:0]  set_e  [2];

  logic        read_active;
  logic        read_step;
  logic        read_set;
  logic [8:0]  read_count;
  logic [7:0]  read_address;

  logic        capture_valid;
  logic        capture_set;
  logic [1:0]  capture_slot;
  logic        capture_pair;
  logic        capture_word;
  logic [31:0] capture_value [4];
  logic [31:0] staging [4][4];

  logic [2:0]  delay_valid;
  logic [8:0]  delay_count [3];
  logic        delay_set   [3];
  logic [8:0]  out_count;
  logic        out_set;
  logic [127:0] out_data;

  logic [7:0]  write_request;
  logic [7:0]  read_request;
  logic [7:0]  sram_ce;
  logic [7:0]  sram_we;
  logic [7:0]  sram_addr  [8];
  logic [63:0] sram_wdata [8];
  logic [63:0] sram_rdata [8];

  assign unused_scan_en = scan_en;

  // ==========================================================================
  // Writer
  // ==========================================================================

  // Block n goes to set n mod 2, so the first block after reset takes set 0
  assign write_step    = advance && row_valid;
  assign write_set_now = row_block_start ? !write_set : write_set;
  assign write_last    = (row_index == 6'd63) && (row_m == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_set <= 1'b1;
      write_active <= 1'b0;
    end else if (write_step) begin
      if (row_block_start) begin
        write_set <= !write_set;
      end
      write_active <= !write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (write_step && row_block_start) begin
      set_dr[write_set_now] <= row_dr;
      set_e[write_set_now] <= row_e;
    end
  end

  // Word g of row r goes to SRAM (r + g) mod 4 of the set
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int k = 0; k < 4; k++) begin
        write_request[4*set + k] = write_step && (write_set_now == set[0])
                                && ((row_index[1:0] == k[1:0]) || (row_index[1:0] + 2'd1 == k[1:0]));
      end
    end
  end

  // ==========================================================================
  // Reader
  // ==========================================================================

  // Reading starts on the step after the last write of the block
  assign read_step = advance && read_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_set <= 1'b0;
      read_count <= '0;
    end else if (write_step && write_last) begin
      read_active <= 1'b1;
      read_set <= write_set_now;
      read_count <= '0;
    end else if (read_step) begin
      read_count <= read_count + 9'd1;
      if (read_count == 9'd511) begin
        read_active <= 1'b0;
      end
    end
  end

  // Count bits: m' [8:6], g [5], pair [4], t [3:1], half [0]
  assign read_address = {read_count[3:0], read_count[8:6], read_count[5]};

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int k = 0; k < 4; k++) begin
        read_request[4*set + k] = read_step && (read_set == set[0]);
      end
    end
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int k = 0; k < 4; k++) begin
        sram_ce[4*set + k] = write_request[4*set + k] || read_request[4*set + k];
        sram_we[4*set + k] = write_request[4*set + k];
        if (write_request[4*set + k]) begin
          sram_addr[4*set + k] = {row_index[5:2], row_m, row_index[1:0] != k[1:0]};
        end else begin
          sram_addr[4*set + k] = read_address;
        end
        if (row_index[1:0] == k[1:0]) begin
          sram_wdata[4*set + k] = row_data[63:0];
        end else begin
          sram_wdata[4*set + k] = row_data[127:64];
        end
      end
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_sram
    wdec_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce[n]),
      .we    (sram_we[n]),
      .addr  (sram_addr[n]),
      .wdata (sram_wdata[n]),
      .rdata (sram_rdata[n])
    );
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // Capture runs in the cycle after every read, whatever advance does, since
  // the macro output is valid for that one cycle only
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_step;
    end
  end

  always_ff @(posedge clk) begin
    if (read_step) begin
      capture_set <= read_set;
      capture_slot <= read_count[1:0];
      capture_pair <= read_count[4];
      capture_word <= read_count[5];
    end
  end

  // Row 4h + i of a half sits in SRAM (i + g) mod 4, and only the pair's two
  // values of each word are kept
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      capture_value[i] = sram_rdata[{capture_set, 2'(i + int'(capture_word))}][32*capture_pair +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      for (int i = 0; i < 4; i++) begin
        staging[capture_slot][i] <= capture_value[i];
      end
    end
  end

  // ==========================================================================
  // Column output
  // ==========================================================================

  // Column step o leaves three steps after read o, once reads o-1 to o+1 are
  // staged and before read o+3 reuses the slot of read o-1
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else if (advance) begin
      delay_valid <= {delay_valid[1:0], read_active};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      delay_count[0] <= read_count;
      delay_set[0] <= read_set;
      for (int n = 1; n < 3; n++) begin
        delay_count[n] <= delay_count[n-1];
        delay_set[n] <= delay_set[n-1];
      end
    end
  end

  assign out_count = delay_count[2];
  assign out_set   = delay_set[2];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      out_data[16*a +: 16] = staging[{out_count[1], 1'b0}][a][16*out_count[0] +: 16];
      out_data[16*(a+4) +: 16] = staging[{out_count[1], 1'b1}][a][16*out_count[0] +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= 1'b0;
      col_block_start <= 1'b0;
    end else if (advance) begin
      col_valid <= delay_valid[2];
      col_block_start <= delay_valid[2] && (out_count == 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && delay_valid[2]) begin
      col_column <= {out_count[5], out_count[4], out_count[0], out_count[8:6]};
      col_t <= out_count[3:1];
      col_data <= out_data;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && delay_valid[2] && (out_count == 9'd0)) begin
      col_dr <= set_dr[out_set];
      col_e <= set_e[out_set];
    end
  end

  // ==========================================================================
  // Activity and checks
  // ==========================================================================

  assign busy = write_active || read_active || capture_valid || (delay_valid != '0) || col_valid;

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
      for (int n = 0; n < 8; n++) begin
        assert (!(write_request[n] && read_request[n]))
          else $error("transpose SRAM %0d written and read in one cycle", n);
      end
      assert (!(write_step && read_active && (write_set_now == read_set)))
        else $error("transpose writer entered set %0d while it is being read", read_set);
      assert (!(write_step && write_last && read_active && (read_count != 9'd511)))
        else $error("transpose block complete before the previous block was read");
    end
  end

endmodule
