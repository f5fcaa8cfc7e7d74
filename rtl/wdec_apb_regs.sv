// ============================================================================
// wdec_apb_regs.sv
// APB3 slave and APB-domain registers
// ============================================================================

module wdec_apb_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_in_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        request_write,
  output logic [1:0]  request_address,
  output logic [8:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  localparam logic [31:0] IDENTITY       = 32'h5744_4301;

  localparam logic [7:0]  OFFSET_ID      = 8'h00;
  localparam logic [7:0]  OFFSET_SCRATCH = 8'h04;
  localparam logic [7:0]  OFFSET_STATUS  = 8'h08;
  localparam logic [7:0]  OFFSET_BLOCKS  = 8'h0C;
  localparam logic [7:0]  OFFSET_ERRORS  = 8'h10;
  localparam logic [7:0]  OFFSET_RESET   = 8'h14;

  localparam logic [2:0]  STATE_IDLE     = 3'd0;
  localparam logic [2:0]  STATE_REQUEST  = 3'd1;
  localparam logic [2:0]  STATE_WAIT     = 3'd2;
  localparam logic [2:0]  STATE_DONE     = 3'd3;
  localparam logic [2:0]  STATE_HOLD     = 3'd4;

  logic        select;
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;

  logic [2:0]  state;
  logic        start;
  logic        core_target;
  logic [1:0]  core_index;
  logic        local_error;
  logic [31:0] local_data;
  logic [31:0] scratch;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      select <= 1'b0;
      enable <= 1'b0;
    end else begin
      select <= apb_psel;
      enable <= apb_penable;
    end
  end

  always_ff @(posedge clk) begin
    write      <= apb_pwrite;
    address    <= apb_paddr;
    write_data <= apb_pwdata;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  // The slave sees each phase one cycle late. A transfer starts on its setup
  // phase, or on its access phase when the setup phase fell in the last cycle
  // of reset. After a completion the finished access phase is still visible
  // for one cycle, and HOLD waits it out.
  assign start = (state == STATE_IDLE && select) ||
                 (state == STATE_HOLD && select && !enable);

  always_comb begin
    core_target = 1'b0;
    core_index  = 2'd0;
    local_error = 1'b0;
    local_data  = '0;
    case (address)
      OFFSET_ID:      local_data  = write ? '0 : IDENTITY;
      OFFSET_SCRATCH: local_data  = write ? '0 : scratch;
      OFFSET_RESET:   local_data  = write ? '0 : {31'd0, core_in_reset};
      OFFSET_STATUS: begin
        core_target = 1'b1;
        core_index  = 2'd0;
      end
      OFFSET_BLOCKS: begin
        core_target = 1'b1;
        core_index  = 2'd1;
      end
      OFFSET_ERRORS: begin
        core_target = 1'b1;
        core_index  = 2'd2;
      end
      default:        local_error = 1'b1;
    endcase
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= STATE_IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        STATE_IDLE, STATE_HOLD: begin
          if (start && core_target && !core_in_reset) begin
            state <= STATE_REQUEST;
          end else if (start) begin
            state       <= STATE_DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= local_error || core_target;
            apb_prdata  <= local_data;
          end else if (!select) begin
            state <= STATE_IDLE;
          end
        end
        STATE_REQUEST: begin
          if (core_in_reset) begin
            state       <= STATE_DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (!acknowledge) begin
            state   <= STATE_WAIT;
            request <= 1'b1;
          end
        end
        STATE_WAIT: begin
          if (core_in_reset) begin
            state       <= STATE_DONE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (acknowledge) begin
            state       <= STATE_DONE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata  <= request_write ? '0 : response_data;
          end
        end
        default: begin
          state <= STATE_HOLD;
        end
      endcase
    end
  end

  // ==========================================================================
  // Request fields and scratch
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start && core_target) begin
      request_write   <= write;
      request_address <= core_index;
      request_data    <= write_data[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scratch <= '0;
    end else if (start && write && address == OFFSET_SCRATCH) begin
      scratch <= write_data;
    end
  end

endmodule
