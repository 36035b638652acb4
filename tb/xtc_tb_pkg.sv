// Testbench arithmetic and channel

package xtc_tb_pkg;

  import xtc_pkg::*;

  // Register addresses
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_PERIOD      = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_MON_GAIN    = 12'h00C;
  localparam logic [11:0] ADDR_PAT_STEP    = 12'h010;
  localparam logic [11:0] ADDR_COEF_SHIFT  = 12'h014;
  localparam logic [11:0] ADDR_PASS        = 12'h018;
  localparam logic [11:0] ADDR_COEF_A      = 12'h020;
  localparam logic [11:0] ADDR_COEF_B      = 12'h024;
  localparam logic [11:0] ADDR_PAT_DATA_LO = 12'h030;
  localparam logic [11:0] ADDR_PAT_DATA_HI = 12'h034;
  localparam logic [11:0] ADDR_PAT_SET     = 12'h038;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] STATUS_PASS_BUSY = 32'h0000_0001;
  localparam logic [31:0] STATUS_ESTIMATOR_BUSY = 32'h0000_0002;
  localparam logic [31:0] STATUS_PAT_BUSY = 32'h0000_FF00;
  localparam logic [31:0] STATUS_MISALIGN = 32'h0001_0000;
  localparam logic [31:0] STATUS_RANGE_DROP = 32'h0002_0000;
  localparam logic [31:0] STATUS_TIMEOUT_DROP = 32'h0004_0000;
  localparam logic [31:0] STATUS_SWEEP_ERROR = 32'h0008_0000;
  localparam logic [31:0] STATUS_PASS_DONE = 32'h0010_0000;

  // Release 1.1 in ID[15:8]
  localparam logic [31:0] ID_VALUE = 32'h5854_0200 + 32'(KERNELS);

  localparam logic [31:0] COEF_MASK = (32'd1 << (8 * KERNELS)) - 32'd1;

  // Synthetic channel gain and crosstalk c[k][d]
  localparam int CHANNEL_GAIN = 2;
  localparam int CROSSTALK_A [3] = '{24, -16, 10};
  localparam int CROSSTALK_B [3] = '{-12, 20, -8};

  function automatic int sat(int value, int bits);
    int high;
    high = (1 << (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic int lane8(logic [63:0] word, int i);
    return int'($signed(word[8*i +: 8]));
  endfunction

  function automatic int coef_of(logic [31:0] coef_a, logic [31:0] coef_b, int k, int d);
    return d == 0 ? int'($signed(coef_a[8*k +: 8])) : int'($signed(coef_b[8*k +: 8]));
  endfunction

  // Rounded kernel product
  function automatic int kernel_term(int x, int a, int b, int k);
    int product;
    case (k)
      0: product = a * b;
      1: product = x * a;
      default: product = x * b;
    endcase
    return (product + 64) >>> 7;
  endfunction

  // Volterra term of one sample with coefficients per sub-DAC
  function automatic int volterra(int x, int a, int b, int d, logic [31:0] coef_a, logic [31:0] coef_b);
    int total;
    total = 0;
    for (int k = 0; k < KERNELS; k++) begin
      total += coef_of(coef_a, coef_b, k, d) * kernel_term(x, a, b, k);
    end
    return (total + 64) >>> 7;
  endfunction

  function automatic int average(int total, int frames);
    if (frames == 0) return total;
    return (total + (1 << (frames - 1))) >>> frames;
  endfunction

  function automatic int pattern_delta(int total, int frames, int step);
    return sat((average(total, frames) * step + 128) >>> 8, 8);
  endfunction

  // Feedthrough of a sample phase, -36 to 36
  function automatic int feedthrough(int word, int sample);
    return (word * 53 + sample * 29 + ((word * sample) % 13) * 5) % 73 - 36;
  endfunction

  function automatic int crosstalk(int x, int a, int b, int d);
    int total;
    total = 0;
    for (int k = 0; k < KERNELS; k++) begin
      total += (d == 0 ? CROSSTALK_A[k] : CROSSTALK_B[k]) * kernel_term(x, a, b, k);
    end
    return (total + 64) >>> 7;
  endfunction

  function automatic logic [31:0] crosstalk_register(int d);
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < KERNELS; k++) begin
      value[8*k +: 8] = 8'(d == 0 ? CROSSTALK_A[k] : CROSSTALK_B[k]);
    end
    return value;
  endfunction

endpackage
