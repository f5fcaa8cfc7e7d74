// ============================================================================
// wdec_stream_ingress.sv
// Stream skid register, buffer credits and dispatch
// ============================================================================

module wdec_stream_ingress #(
  parameter int SLICES         = 8,
  parameter int BUFFER_CREDITS = 2
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              reset_next,
  input  logic              scan_en,
  input  logic [255:0]      s_axis_tdata,
  input  logic [2:0]        s_axis_tdest,
  input  logic              s_axis_tvalid,
  input  logic              s_axis_tlast,
  output logic              s_axis_tready,
  output logic [SLICES-1:0] dispatch_valid,
  output logic              dispatch_last,
  output logic [255:0]      dispatch_data,
  input  logic [SLICES-1:0] buffer_return
);

  localparam int CREDIT_WIDTH = $clog2(BUFFER_CREDITS + 1);

  logic [1:0]              entry_write;
  logic [1:0]              entry_clk;
  logic                    write_pointer;
  logic                    read_pointer;
  logic [1:0]              entry_count;
  logic [1:0]              entry_count_next;
  logic                    tready;
  logic                    push;
  logic                    pop;

  logic                    head_valid;
  logic [2:0]              head_dest;
  logic [SLICES-1:0]       head_select;
  logic                    head_credit;
  logic [CREDIT_WIDTH-1:0] credit [SLICES];

  // ==========================================================================
  // Skid register
  // ==========================================================================

  // The data, dest and last pins load the entry registers directly through
  // their clock gates. tvalid meets only one AND with the tready register
  // before the gate enables and the pointer registers.
  assign push = s_axis_tvalid & tready;

  for (genvar i = 0; i < 2; i++) begin : gen_entry
    assign entry_write[i] = push & (write_pointer == 1'(i));

    wdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [255:0] data;
    logic [2:0]   dest;
    logic         last;

    always_ff @(posedge entry_clk[i]) begin
      data <= s_axis_tdata;
      dest <= s_axis_tdest;
      last <= s_axis_tlast;
    end
  end

  assign entry_count_next = entry_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      entry_count   <= 2'd0;
      tready        <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      entry_count   <= entry_count_next;
      tready        <= !reset_next && entry_count_next < 2'd2;
    end
  end

  assign s_axis_tready = tready;

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  assign head_valid = entry_count != 2'd0;
  assign head_dest  = read_pointer ? gen_entry[1].dest : gen_entry[0].dest;

  always_comb begin
    head_select = '0;
    head_select[head_dest] = 1'b1;
  end

  assign head_credit = credit[head_dest] != '0;
  assign pop         = head_valid & head_credit;

  assign dispatch_valid = pop ? head_select : '0;
  assign dispatch_last  = read_pointer ? gen_entry[1].last : gen_entry[0].last;
  assign dispatch_data  = read_pointer ? gen_entry[1].data : gen_entry[0].data;

  // ==========================================================================
  // Holding buffer credits
  // ==========================================================================

  for (genvar k = 0; k < SLICES; k++) begin : gen_credit
    always_ff @(posedge clk) begin
      if (reset) begin
        credit[k] <= CREDIT_WIDTH'(BUFFER_CREDITS);
      end else begin
        credit[k] <= credit[k] - CREDIT_WIDTH'(dispatch_valid[k]) + CREDIT_WIDTH'(buffer_return[k]);
      end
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
      assert (!(push && entry_count == 2'd2))
        else $error("stream beat written into a full skid register");
      for (int k = 0; k < SLICES; k++) begin
        assert (credit[k] <= CREDIT_WIDTH'(BUFFER_CREDITS))
          else $error("holding buffer credits of slice %0d above %0d", k, BUFFER_CREDITS);
      end
    end
  end

endmodule
