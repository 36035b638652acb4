// Register file

module xtc_register_file
  import xtc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     handshake_clear,

  input  logic                     request_toggle,
  input  logic                     request_write,
  input  logic [AXI_ADDR_BITS-1:0] request_addr,
  input  logic [AXI_DATA_BITS-1:0] request_wdata,
  input  logic [3:0]               request_wstrb,
  output logic                     response_toggle,
  output logic                     response_error,
  output logic [AXI_DATA_BITS-1:0] response_rdata,

  output logic [PHASE_BITS-1:0]    period_last,
  output logic [7:0]               mon_gain,
  output logic [7:0]               pat_step,
  output logic [4:0]               coef_shift,
  output logic [COEF_WIDTH-1:0]    coefficients,

  output logic                     pass_start,
  output logic                     pass_busy,
  output logic                     pass_op,
  output logic [PHASE_BITS-1:0]    pass_window,
  output logic [3:0]               pass_frames,
  input  logic                     estimator_busy,
  input  logic                     pass_done,
  input  logic                     pass_error,
  input  logic                     coef_load,
  input  logic [COEF_WIDTH-1:0]    coef_load_data,

  output logic                     set_valid,
  output logic [1:0]               set_slice,
  output logic                     set_macro,
  output logic [PHASE_BITS-1:0]    set_addr,
  output logic [PAT_BITS-1:0]      set_data,

  input  logic [2*SLICES-1:0]      pat_busy,
  input  logic [2*SLICES-1:0]      pat_drop,
  input  logic                     frame_misalign
);

  localparam int COEF_SIDE_BITS = KERNELS * COEF_BITS;

  // Register addresses
  // An address that is not a multiple of four matches none of them and gets SLVERR.
  localparam logic [AXI_ADDR_BITS-1:0] ADDR_ID = 12'h000;
  localparam logic [AXI_ADDR_BITS-1:0] ADDR_PERIOD = 12'h004;
  localparam logic [AXI_ADDR_BITS-1:0] ADDR_STATUS = 12'h008;
  localparam logic [AXI_ADDR_BITS-1:0] ADDR_MON_GAIN = 12'h00C;
  localparam logic [AXI_ADDR_BITS-1:0] ADDR_PAT_STEP = 12'h010;
  localparam logic [AXI_ADDR_BITS-1:0] ADDR_COEF_SHIFT = 12'h014;
  localparam logic [AXI_ADDR_BITS-1:0] ADDR_PASS = 12'h018;
  localparam logic [AXI_ADDR_BITS-1:0] ADDR_COEF_A = 12'h020;
  localparam logic [AXI_ADDR_BITS-1:0] ADDR_COEF_B = 12'h024;
  localparam logic [AXI_ADDR_BITS-1:0] ADDR_PAT_DATA_LO = 12'h030;
  localparam logic [AXI_ADDR_BITS-1:0] ADDR_PAT_DATA_HI = 12'h034;
  localparam logic [AXI_ADDR_BITS-1:0] ADDR_PAT_SET = 12'h038;

  // Release 1.1 reads 0x02 in ID[15:8]
  localparam logic [31:0] ID_VALUE = 32'h5854_0200 + 32'(KERNELS);

  logic                      request_seen;
  logic                      request;
  logic                      write;
  logic [COEF_SIDE_BITS-1:0] coef_a;
  logic [COEF_SIDE_BITS-1:0] coef_b;
  logic [31:0]               pat_data_lo;
  logic [31:0]               pat_data_hi;
  logic                      misalign_flag;
  logic                      range_drop_flag;
  logic                      timeout_drop_flag;
  logic                      sweep_error_flag;
  logic                      pass_done_flag;
  logic                      pass_refused;
  logic                      coef_refused;
  logic                      set_refused;
  logic                      mapped;
  logic                      refused;
  logic [31:0]               status_word;
  logic [31:0]               read_word;
  logic                      clear_misalign;
  logic                      clear_range_drop;
  logic                      clear_timeout_drop;
  logic                      clear_sweep_error;
  logic                      clear_pass_done;

  // Follow the AXI request toggle
  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_toggle;
    end
  end

  assign request = !handshake_clear && request_seen != response_toggle;
  assign write = request && request_write;

  // Decode refusals
  assign pass_refused = pass_busy || |pat_busy || request_wdata[PHASE_BITS-1:0] > period_last;
  assign coef_refused = pass_busy && pass_op;
  assign set_refused = pass_busy || |pat_busy;

  always_comb begin
    mapped = 1'b1;
    refused = 1'b0;
    case (request_addr)
      ADDR_ID,
      ADDR_PERIOD,
      ADDR_STATUS,
      ADDR_MON_GAIN,
      ADDR_PAT_STEP,
      ADDR_COEF_SHIFT,
      ADDR_PAT_DATA_LO,
      ADDR_PAT_DATA_HI: ;
      ADDR_PASS: refused = request_write && pass_refused;
      ADDR_COEF_A,
      ADDR_COEF_B: refused = request_write && coef_refused;
      ADDR_PAT_SET: refused = request_write && set_refused;
      default: mapped = 1'b0;
    endcase
  end

  // Write the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_last <= 7'h7F;
      mon_gain <= 8'h40;
      pat_step <= 8'h40;
      coef_shift <= 5'h10;
    end else if (write) begin
      if (request_addr == ADDR_PERIOD && request_wstrb[0]) begin
        period_last <= request_wdata[PHASE_BITS-1:0];
      end
      if (request_addr == ADDR_MON_GAIN && request_wstrb[0]) begin
        mon_gain <= request_wdata[7:0];
      end
      if (request_addr == ADDR_PAT_STEP && request_wstrb[0]) begin
        pat_step <= request_wdata[7:0];
      end
      if (request_addr == ADDR_COEF_SHIFT && request_wstrb[0]) begin
        coef_shift <= request_wdata[4:0];
      end
    end
  end

  // Write the pattern data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pat_data_lo <= '0;
      pat_data_hi <= '0;
    end else if (write) begin
      for (int b = 0; b < 4; b++) begin
        if (request_addr == ADDR_PAT_DATA_LO && request_wstrb[b]) begin
          pat_data_lo[8*b +: 8] <= request_wdata[8*b +: 8];
        end
        if (request_addr == ADDR_PAT_DATA_HI && request_wstrb[b]) begin
          pat_data_hi[8*b +: 8] <= request_wdata[8*b +: 8];
        end
      end
    end
  end

  // Load the coefficients
  // The estimator's load arrives only during a coefficient pass, while AXI writes to them are refused.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_a <= '0;
      coef_b <= '0;
    end else if (coef_load) begin
      coef_a <= coef_load_data[COEF_SIDE_BITS-1:0];
      coef_b <= coef_load_data[2*COEF_SIDE_BITS-1:COEF_SIDE_BITS];
    end else if (write && !coef_refused) begin
      for (int k = 0; k < KERNELS; k++) begin
        if (request_addr == ADDR_COEF_A && request_wstrb[k]) begin
          coef_a[8*k +: 8] <= request_wdata[8*k +: 8];
        end
        if (request_addr == ADDR_COEF_B && request_wstrb[k]) begin
          coef_b[8*k +: 8] <= request_wdata[8*k +: 8];
        end
      end
    end
  end

  assign coefficients = {coef_b, coef_a};

  // Start a pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_window <= '0;
      pass_frames <= '0;
      pass_op <= 1'b0;
    end else if (write && request_addr == ADDR_PASS && !pass_refused) begin
      pass_window <= request_wdata[PHASE_BITS-1:0];
      pass_frames <= request_wdata[11:8];
      pass_op <= request_wdata[16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= write && request_addr == ADDR_PASS && !pass_refused;
    end
  end

  // Keep the own busy flag until the estimator reports the end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
    end else if (write && request_addr == ADDR_PASS && !pass_refused) begin
      pass_busy <= 1'b1;
    end else if (pass_done) begin
      pass_busy <= 1'b0;
    end
  end

  // Issue a pattern set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= write && request_addr == ADDR_PAT_SET && !set_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (write && request_addr == ADDR_PAT_SET) begin
      set_addr <= request_wdata[PHASE_BITS-1:0];
      set_slice <= request_wdata[9:8];
      set_macro <= request_wdata[10];
    end
  end

  assign set_data = {pat_data_hi, pat_data_lo};

  // Clear sticky bits, a set in the same cycle wins
  assign clear_misalign = write && request_addr == ADDR_STATUS && request_wstrb[2] && request_wdata[16];
  assign clear_range_drop = write && request_addr == ADDR_STATUS && request_wstrb[2] && request_wdata[17];
  assign clear_timeout_drop = write && request_addr == ADDR_STATUS && request_wstrb[2] && request_wdata[18];
  assign clear_sweep_error = write && request_addr == ADDR_STATUS && request_wstrb[2] && request_wdata[19];
  assign clear_pass_done = write && request_addr == ADDR_STATUS && request_wstrb[2] && request_wdata[20];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      misalign_flag <= 1'b0;
      range_drop_flag <= 1'b0;
      timeout_drop_flag <= 1'b0;
      sweep_error_flag <= 1'b0;
    end else begin
      misalign_flag <= frame_misalign || (misalign_flag && !clear_misalign);
      range_drop_flag <= |(pat_drop & {SLICES{2'b01}}) || (range_drop_flag && !clear_range_drop);
      timeout_drop_flag <= |(pat_drop & {SLICES{2'b10}}) || (timeout_drop_flag && !clear_timeout_drop);
      sweep_error_flag <= pass_error || (sweep_error_flag && !clear_sweep_error);
    end
  end

  // Release 1.1: PASS_DONE is set at the edge at which PASS_BUSY clears
  // PASS_BUSY clears only on pass_done while it is set (a PASS write is refused
  // while it is set), so the set term is the clear term of PASS_BUSY.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done_flag <= 1'b0;
    end else begin
      pass_done_flag <= (pass_busy && pass_done) || (pass_done_flag && !clear_pass_done);
    end
  end

  // Select the read word
  assign status_word = {11'h0, pass_done_flag, sweep_error_flag, timeout_drop_flag, range_drop_flag, misalign_flag, pat_busy, 6'h0, estimator_busy, pass_busy};

  always_comb begin
    read_word = '0;
    case (request_addr)
      ADDR_ID: read_word = ID_VALUE;
      ADDR_PERIOD: read_word[PHASE_BITS-1:0] = period_last;
      ADDR_STATUS: read_word = status_word;
      ADDR_MON_GAIN: read_word[7:0] = mon_gain;
      ADDR_PAT_STEP: read_word[7:0] = pat_step;
      ADDR_COEF_SHIFT: read_word[4:0] = coef_shift;
      ADDR_PASS: read_word = {15'h0, pass_op, 4'h0, pass_frames, 1'b0, pass_window};
      ADDR_COEF_A: read_word[COEF_SIDE_BITS-1:0] = coef_a;
      ADDR_COEF_B: read_word[COEF_SIDE_BITS-1:0] = coef_b;
      ADDR_PAT_DATA_LO: read_word = pat_data_lo;
      ADDR_PAT_DATA_HI: read_word = pat_data_hi;
      default: read_word = '0;
    endcase
  end

  // Answer the request
  // The answer stays unchanged until the next request, so that the AXI side can sample it late.
  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      response_toggle <= 1'b0;
    end else if (request) begin
      response_toggle <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      response_error <= !mapped || refused;
      response_rdata <= read_word;
    end
  end

endmodule
