// Pescara-XTC top-level testbench

`timescale 1ns/1ps

module xtc_top_tb;

  import xtc_pkg::*;
  import xtc_tb_pkg::*;

  localparam int WATCHDOG_CYCLES = 60000;
  localparam int AXI_TIMEOUT = 400;
  localparam int SETTLE_CYCLES = 24;
  localparam int MAX_REPORTS = 12;

  // Top ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [WORD_BITS-1:0] dsp_data = '0;
  logic dsp_valid = 1'b0;
  logic dsp_frame = 1'b0;
  logic [WORD_BITS-1:0] dac_data;
  logic dac_valid;
  logic [PASS_BITS-1:0] pass_in = '0;
  logic [PASS_BITS-1:0] pass_out;
  logic [MON_BITS-1:0] mon_data = '0;
  logic [MON_PHASE_BITS-1:0] mon_phase = '0;
  logic mon_valid = 1'b0;
  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [AXI_DATA_BITS-1:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [AXI_ADDR_BITS-1:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [AXI_DATA_BITS-1:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  xtc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .dsp_data      (dsp_data),
    .dsp_valid     (dsp_valid),
    .dsp_frame     (dsp_frame),
    .dac_data      (dac_data),
    .dac_valid     (dac_valid),
    .pass_in       (pass_in),
    .pass_out      (pass_out),
    .mon_data      (mon_data),
    .mon_phase     (mon_phase),
    .mon_valid     (mon_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name = "";
  int errors = 0;
  int reports = 0;
  longint cyc = 0;
  int period_ps = 941;
  int first_rise_ps = 471;
  int tick_ps = 706;
  bit finished = 1'b0;
  bit started = 1'b0;
  bit clock_ready = 1'b0;
  bit trace_axi = 1'b0;

  // Traffic
  typedef enum int {TRAFFIC_IDLE, TRAFFIC_RANDOM, TRAFFIC_TRAINING, TRAFFIC_FILE} traffic_t;
  traffic_t traffic = TRAFFIC_IDLE;
  int valid_percent = 100;
  int amplitude = 128;
  int misplaced_per_mille = 0;
  bit misplace_next = 1'b0;
  int frame_every = 0;
  bit frames_hold = 1'b0;
  bit period_pending = 1'b0;
  logic [WORD_BITS-1:0] training [128];
  int file_index = -1;

  // Core reset, applied by the core process so that its cycle is exact
  bit rst_next = 1'b0;
  int pulse_state = 0;
  longint release_cycle = -1;
  longint first_valid_after = -1;

  // Core reset placed on given edges, numbered as in the edge record
  longint placed_reset_edge = -1;
  int placed_reset_length = 0;

  // Scoreboard
  bit sb_on = 1'b0;
  int sb_last = 127;
  bit phase_known = 1'b0;
  int phase_prev = 127;
  bit expect_misalign = 1'b0;
  bit misalign_unknown = 1'b0;
  logic [WORD_BITS-1:0] hist_word [16];
  bit hist_valid [16];
  int hist_phase [16];
  bit hist_on [16];
  longint hist_cycle [16];
  int hist_file [16];
  logic [63:0] pat_cand [SLICES][2][128][3];
  int pat_count [SLICES][2][128];
  bit pat_any [SLICES][2][128];
  logic [31:0] coef_a_cand [3];
  logic [31:0] coef_b_cand [3];
  int coef_count = 1;
  longint last_reset_low = -1000;
  int reset_low_run = 0;
  longint words_checked = 0;
  longint words_unchecked = 0;
  longint pass_checked = 0;

  // Closed loop and workload figures
  logic [WORD_BITS-1:0] last_dac [128];
  longint last_dac_cycle [128];
  bit measure_on = 1'b0;
  longint measure_cycles = 0;
  longint measure_samples = 0;
  bit latency_armed = 1'b0;
  longint latency_drive = -1;
  int latency_seen = -1;

  // Monitor queue
  logic [MON_BITS-1:0] mon_q_data [$];
  logic [MON_PHASE_BITS-1:0] mon_q_phase [$];
  bit mon_q_valid [$];

  // Pass-through history
  logic [PASS_BITS-1:0] pass_hist [4];
  longint pass_check_from = 1 << 30;

  // Estimator mirror
  int sums [1024];
  int mirror_ws = 0;
  int mirror_len = 0;
  int mirror_frames = 0;
  int mirror_step = 0;
  int mirror_gain = 0;
  int mirror_shift = 0;
  int mirror_sweeps = 0;

  // Register shadow for readback
  logic [31:0] shadow_period = 32'h7F;
  logic [31:0] shadow_gain = 32'h40;
  logic [31:0] shadow_step = 32'h40;
  logic [31:0] shadow_shift = 32'h10;
  logic [31:0] shadow_pass = 32'h0;
  logic [31:0] shadow_lo = 32'h0;
  logic [31:0] shadow_hi = 32'h0;

  // File vectors
  logic [31:0] dp_config [8];
  logic [95:0] dp_sets [64];
  logic [513:0] dp_input [512];
  logic [512:0] dp_output [512];
  logic [31:0] pp_config [8];
  logic [95:0] pp_sets [128];
  logic [39:0] pp_monitor [4096];
  logic [95:0] pp_after [128];
  logic [31:0] cp_config [11];
  logic [511:0] cp_training [128];
  logic [39:0] cp_monitor [4096];
  logic [31:0] rg_config [2];
  logic [50:0] rg_access [128];

  // Pass completion reads and clears
  localparam int TRAIN_READS = 12;
  localparam int OFFSETS = 12;
  localparam int CLEAR_WRITES = 5;
  localparam int CLEAR_OFFSETS = 36;
  int train_ids [TRAIN_READS];
  int train_length = 0;

  // AXI master state
  typedef struct {
    int id;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int aw_delay;
    int w_delay;
  } axi_request_t;
  axi_request_t write_queue [$];
  axi_request_t read_queue [$];
  logic [1:0] result_resp [256];
  logic [31:0] result_data [256];
  bit result_taken [256];
  bit result_done [256];
  int next_id = 0;
  bit axi_abort = 1'b0;
  bit axi_backpressure = 1'b0;
  int aw_total = 0;
  int ar_total = 0;
  longint aw_cycle = -1;
  longint ar_cycle = -1;
  longint fall_cycle = -1;

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("ERROR %0.3f ns cycle %0d [%s] %s", $realtime, cyc, test_name, message);
    end
    reports++;
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    $display("[%s] words checked %0d, unchecked %0d, pass-through words checked %0d, %0d core cycles, %0.1f ns",
             test_name, words_checked, words_unchecked, pass_checked, cyc, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[%s] %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void progress(string message);
    $display("[%s] %0.1f ns: %s", test_name, $realtime, message);
  endfunction

  // Clocks, rising edges aligned

  initial begin
    real period_ns;
    int high_ps;
    int low_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    first_rise_ps = low_ps;
    tick_ps = period_ps - period_ps / 4;
    clock_ready = 1'b1;
    #(real'(low_ps) / 1000.0);
    forever begin
      clk = 1'b1;
      axi_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      axi_clk = 1'b0;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(low_ps) / 1000.0);
    end
  end

  // Bench time grid
  // The bench samples and drives at three quarters of a core cycle, never on a clock edge, because Verilator
  // may resume a process waiting on a clock edge before or after the design's registers update.

  task automatic wait_grid(input longint offset_ps, input longint step_ps);
    real now_ns;
    longint now_ps;
    longint target_ps;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0 + 0.5);
    target_ps = offset_ps;
    if (now_ps > offset_ps) target_ps = offset_ps + ((now_ps - offset_ps) / step_ps) * step_ps;
    while (target_ps <= now_ps + 2) target_ps += step_ps;
    #((real'(target_ps - now_ps) + 0.1) / 1000.0);
  endtask

  task automatic core_tick();
    wait_grid(first_rise_ps + tick_ps, period_ps);
  endtask

  task automatic axi_drive_tick();
    wait_grid(first_rise_ps + tick_ps, 2 * period_ps);
  endtask

  task automatic axi_sample_tick();
    wait_grid(first_rise_ps + period_ps + tick_ps, 2 * period_ps);
  endtask

  // Check the outputs of this cycle, then drive the next inputs

  initial begin
    wait (clock_ready);
    forever begin
      core_tick();
      if (clk !== 1'b0) fail("bench tick is not in the low phase of clk");
      if (!finished) begin
        core_cycle();
      end
    end
  end

  task automatic core_cycle();
    if (!rst_n) begin
      last_reset_low = cyc;
      reset_low_run++;
    end else begin
      reset_low_run = 0;
    end
    check_output();
    check_pass_through();
    apply_core_reset();
    drive_word();
    drive_monitor();
    drive_pass_through();
    cyc++;
    if (cyc > WATCHDOG_CYCLES) begin
      fail("watchdog: run did not finish");
      finish_run();
    end
  endtask

  function automatic bit next_edge_is_axi();
    real now_ns;
    longint next_edge_ps;
    now_ns = $realtime;
    next_edge_ps = longint'(now_ns * 1000.0 + 0.5) + (period_ps - tick_ps);
    return ((next_edge_ps - first_rise_ps + period_ps / 2) / period_ps) % 2 == 0;
  endfunction

  // Apply rst_next, or a placed reset. A core reset empties the mirror, and the first word taken after it is the one
  // at edge e+5.
  task automatic apply_core_reset();
    bit target;
    target = rst_next;
    if (cyc + 1 >= placed_reset_edge && cyc + 1 < placed_reset_edge + placed_reset_length) target = 1'b0;
    if (pulse_state == 1 && !next_edge_is_axi()) begin
      target = 1'b0;
      pulse_state = 2;
    end else if (pulse_state == 2) begin
      target = 1'b1;
      pulse_state = 0;
    end
    if (target != rst_n) begin
      rst_n = target;
      if (!target) begin
        fall_cycle = cyc;
        sb_on = 1'b0;
        mirror_reset();
      end else begin
        release_cycle = cyc;
        first_valid_after = -1;
      end
    end
  endtask

  function automatic logic [WORD_BITS-1:0] random_word(int amp);
    logic [WORD_BITS-1:0] word;
    for (int n = 0; n < SAMPLES; n++) begin
      word[8*n +: 8] = 8'(int'($urandom_range(0, 2 * amp - 1)) - amp);
    end
    return word;
  endfunction

  function automatic int next_phase(int prev);
    return prev >= sb_last ? 0 : prev + 1;
  endfunction

  task automatic drive_word();
    logic [WORD_BITS-1:0] data;
    logic [513:0] entry;
    bit valid;
    bit frame;
    int slot;
    int phase;
    int file_entry;

    data = random_word(128);
    valid = 1'b0;
    frame = ($urandom_range(0, 7) == 0);
    file_entry = -1;
    case (traffic)
      TRAFFIC_RANDOM: begin
        valid = ($urandom_range(0, 99) < valid_percent);
        data = random_word(amplitude);
        if (frame_every != 0) begin
          frame = (cyc % frame_every == 0);
          valid = valid || frame;
        end else if (frames_hold) begin
          frame = 1'b0;
        end else if (!phase_known) begin
          frame = valid;
        end else if (valid) begin
          frame = (next_phase(phase_prev) == 0) || ($urandom_range(0, 999) < misplaced_per_mille);
          if (misplace_next && next_phase(phase_prev) != 0) begin
            frame = 1'b1;
            misplace_next = 1'b0;
          end
        end else begin
          frame = ($urandom_range(0, 15) == 0);
        end
      end
      TRAFFIC_TRAINING: begin
        valid = 1'b1;
        if (phase_known) begin
          data = training[next_phase(phase_prev)];
          frame = next_phase(phase_prev) == 0;
        end else begin
          data = training[0];
          frame = !frames_hold;
        end
      end
      TRAFFIC_FILE: begin
        entry = dp_input[file_index];
        frame = entry[513];
        valid = entry[512];
        data = entry[511:0];
        file_entry = file_index;
        file_index++;
        if (file_index >= int'(dp_config[5])) begin
          traffic = TRAFFIC_IDLE;
        end
      end
      default: begin
      end
    endcase

    // Mirror the cycle phase through a core reset
    if (rst_n && release_cycle >= 0 && cyc == release_cycle + 5) begin
      phase_known = !period_pending;
      phase_prev = 127;
    end
    phase = -1;
    if (valid && frame) begin
      if (phase_known && phase_prev != sb_last) begin
        expect_misalign = 1'b1;
      end
      if (!phase_known) begin
        misalign_unknown = 1'b1;
      end
      phase = 0;
      phase_known = !period_pending;
    end else if (phase_known) begin
      phase = next_phase(phase_prev);
    end
    if (!rst_n || (release_cycle >= 0 && cyc < release_cycle + 5)) begin
      phase_known = 1'b0;
    end
    if (!phase_known) begin
      phase = -1;
    end
    phase_prev = phase;

    slot = int'(cyc % 16);
    hist_word[slot] = valid ? data : '0;
    hist_valid[slot] = valid;
    hist_phase[slot] = phase;
    hist_on[slot] = sb_on;
    hist_cycle[slot] = cyc;
    hist_file[slot] = file_entry;
    if (latency_armed && valid) begin
      latency_drive = cyc;
      latency_armed = 1'b0;
    end

    dsp_data = data;
    dsp_valid = valid;
    dsp_frame = frame;
  endtask

  task automatic drive_monitor();
    if (mon_q_valid.size() > 0) begin
      mon_valid = mon_q_valid.pop_front();
      mon_phase = mon_q_phase.pop_front();
      mon_data = mon_q_data.pop_front();
    end else begin
      mon_valid = 1'b0;
      mon_phase = MON_PHASE_BITS'($urandom);
      mon_data = {$urandom, $urandom};
    end
  endtask

  task automatic drive_pass_through();
    logic [PASS_BITS-1:0] value;
    for (int i = 0; i < PASS_BITS / 32; i++) begin
      value[32*i +: 32] = $urandom;
    end
    pass_hist[cyc % 4] = value;
    pass_in = value;
  endtask

  task automatic check_pass_through();
    if (cyc >= pass_check_from + 2) begin
      pass_checked++;
      if (pass_out !== pass_hist[(cyc - 2) % 4]) begin
        fail($sformatf("pass_out differs from pass_in of two cycles before (bits %h)",
                       pass_out ^ pass_hist[(cyc - 2) % 4]));
      end
    end
  endtask

  // Output check against the mirror

  function automatic int sample_of(logic [WORD_BITS-1:0] word, int n);
    return int'($signed(word[8*n +: 8]));
  endfunction

  function automatic bit group_matches(int y4 [SAMPLES], int g, int phase, logic [WORD_BITS-1:0] out);
    int s;
    int m;
    bit same;
    s = g / 2;
    m = g % 2;
    if (pat_any[s][m][phase]) return 1'b1;
    for (int c = 0; c < pat_count[s][m][phase]; c++) begin
      same = 1'b1;
      for (int i = 0; i < PAT_LANES; i++) begin
        if (sat(y4[8*g + i] - lane8(pat_cand[s][m][phase][c], i), 8) != sample_of(out, 8*g + i)) begin
          same = 1'b0;
        end
      end
      if (same) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void expected_y4(logic [WORD_BITS-1:0] word, int prev_last, int next_first,
                                      logic [31:0] coef_a, logic [31:0] coef_b, output int y4 [SAMPLES]);
    int x;
    int a;
    int b;
    for (int n = 0; n < SAMPLES; n++) begin
      x = sample_of(word, n);
      a = n == 0 ? prev_last : sample_of(word, n - 1);
      b = n == SAMPLES - 1 ? next_first : sample_of(word, n + 1);
      y4[n] = x - volterra(x, a, b, n % 2, coef_a, coef_b);
    end
  endfunction

  function automatic void compare_word(int slot, int prev_slot, int next_slot);
    int y4 [SAMPLES];
    int phase;
    bit matched;
    bit ok;
    int wanted;
    phase = hist_phase[slot];
    matched = 1'b0;
    for (int c = 0; c < coef_count && !matched; c++) begin
      expected_y4(hist_word[slot], sample_of(hist_word[prev_slot], SAMPLES - 1), sample_of(hist_word[next_slot], 0),
                  coef_a_cand[c], coef_b_cand[c], y4);
      ok = 1'b1;
      for (int g = 0; g < 8; g++) begin
        ok = ok && group_matches(y4, g, phase, dac_data);
      end
      matched = ok;
    end
    if (!matched) begin
      expected_y4(hist_word[slot], sample_of(hist_word[prev_slot], SAMPLES - 1), sample_of(hist_word[next_slot], 0),
                  coef_a_cand[0], coef_b_cand[0], y4);
      for (int n = 0; n < SAMPLES; n++) begin
        wanted = sat(y4[n] - lane8(pat_cand[n / 16][(n / 8) % 2][phase][0], n % 8), 8);
        if (wanted != sample_of(dac_data, n)) begin
          fail($sformatf("dac_data of the word driven at cycle %0d (phase %0d): sample %0d expected %0d, seen %0d",
                         hist_cycle[slot], phase, n, wanted, sample_of(dac_data, n)));
          break;
        end
      end
    end
  endfunction

  task automatic check_output();
    longint w;
    int slot;
    logic [512:0] wanted_file;
    if (measure_on) begin
      measure_cycles++;
      if (dac_valid === 1'b1) measure_samples += SAMPLES;
    end
    if (latency_drive >= 0 && latency_seen < 0 && dac_valid === 1'b1) begin
      latency_seen = int'(cyc - latency_drive);
    end
    w = cyc - 8;
    if (reset_low_run >= 12 && dac_valid !== 1'b0) begin
      fail("dac_valid high during core reset");
    end
    if (release_cycle >= 0 && first_valid_after < 0 && cyc > release_cycle && dac_valid === 1'b1) begin
      first_valid_after = cyc;
    end
    if (w < 0) return;
    slot = int'(w % 16);
    if (hist_cycle[slot] != w || !hist_on[slot] || last_reset_low >= w - 16) return;

    // Compare words from the vector file
    if (hist_file[slot] >= 0) begin
      wanted_file = dp_output[hist_file[slot]];
      if (dac_valid !== wanted_file[512] || dac_data !== wanted_file[511:0]) begin
        fail($sformatf("datapath vector %0d: expected valid %0d data %h, seen valid %0d data %h", hist_file[slot],
                       wanted_file[512], wanted_file[511:0], dac_valid, dac_data));
      end
    end

    if (!hist_valid[slot]) begin
      if (dac_valid !== 1'b0 || dac_data !== '0) begin
        fail($sformatf("word driven at cycle %0d had dsp_valid low but left with dac_valid %b, dac_data nonzero %b",
                       w, dac_valid, dac_data != '0));
      end
      return;
    end
    if (dac_valid !== 1'b1) begin
      fail($sformatf("word driven at cycle %0d with dsp_valid did not leave 8 cycles later", w));
      return;
    end
    if (hist_phase[slot] < 0) begin
      words_unchecked++;
      return;
    end
    words_checked++;
    compare_word(slot, int'((w + 15) % 16), int'((w + 1) % 16));
    last_dac[hist_phase[slot]] = dac_data;
    last_dac_cycle[hist_phase[slot]] = cyc;
  endtask

  // AXI protocol and reset rules

  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit b_hold = 1'b0;
  bit r_hold = 1'b0;
  logic [1:0] b_resp_held;
  logic [31:0] r_data_held;
  logic [1:0] r_resp_held;
  int axi_reset_run = 0;
  int core_reset_run = 0;

  initial begin
    wait (clock_ready);
    forever begin
      axi_sample_tick();
      if (axi_clk !== 1'b0) fail("bench AXI sample tick is not in the low phase of axi_clk");
      if (!finished) begin
        axi_rules();
      end
    end
  end

  task automatic axi_rules();
    if (trace_axi) begin
      $display("AXI %0.3f rst %b%b aw %b%b w %b%b b %b%b %b ar %b%b r %b%b %b %h", $realtime, axi_rst_n, rst_n,
               s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp,
               s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata);
    end
    axi_reset_run = axi_rst_n ? 0 : axi_reset_run + 1;
    core_reset_run = rst_n ? 0 : core_reset_run + 1;
    if (axi_reset_run >= 2 || core_reset_run >= 3) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
        fail($sformatf("ready high during reset (awready %b wready %b arready %b, axi_rst_n %b rst_n %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready, axi_rst_n, rst_n));
      end
    end
    if (axi_reset_run >= 2) begin
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail("bvalid or rvalid high during axi_rst_n");
      end
    end
    if (axi_reset_run > 0) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_hold = 1'b0;
      r_hold = 1'b0;
      return;
    end

    // Check that responses hold until taken
    if (b_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_resp_held)) begin
      fail("write response changed or dropped before bready");
    end
    if (r_hold && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== r_data_held || s_axi_rresp !== r_resp_held)) begin
      fail("read response changed or dropped before rready");
    end

    // Count transfers
    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      aw_count++;
      aw_total++;
      aw_cycle = cyc;
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1) w_count++;
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      ar_count++;
      ar_total++;
      ar_cycle = cyc;
    end
    if (s_axi_bvalid === 1'b1 && b_count >= (aw_count < w_count ? aw_count : w_count)) begin
      fail("write response without an accepted write");
    end
    if (s_axi_rvalid === 1'b1 && r_count >= ar_count) begin
      fail("read response without an accepted read");
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rresp === RESP_SLVERR && s_axi_rdata !== '0) begin
      fail($sformatf("SLVERR read returned data %h, not 0", s_axi_rdata));
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready) b_count++;
    if (s_axi_rvalid === 1'b1 && s_axi_rready) r_count++;
    b_hold = s_axi_bvalid === 1'b1 && !s_axi_bready;
    r_hold = s_axi_rvalid === 1'b1 && !s_axi_rready;
    b_resp_held = s_axi_bresp;
    r_data_held = s_axi_rdata;
    r_resp_held = s_axi_rresp;
  endtask

  // Edge record
  // The record is taken a quarter cycle after each clk edge, where rst_n and the AXI outputs still hold the values
  // of that edge. An edge is numbered by the value of cyc there, so a reset placed from edge N is first sampled at N.

  bit edge_watch = 1'b0;
  longint edge_now = -1;
  bit edge_is_axi = 1'b0;
  bit reset_seen_low = 1'b0;
  bit reset_first_axi = 1'b0;
  longint reset_first_edge = -1;
  longint reset_reach_edge = -1;
  longint reset_free_edge = -1;
  bit read_next = 1'b0;
  bit write_next = 1'b0;
  bit read_held = 1'b0;
  bit write_held = 1'b0;
  longint read_accept_edge = -1;
  longint write_accept_edge = -1;
  longint read_answer_edge = -1;
  longint write_answer_edge = -1;
  bit reset_armed = 1'b0;
  bit reset_armed_read = 1'b0;
  int reset_armed_offset = 0;
  int reset_armed_length = 0;

  initial begin
    wait (clock_ready);
    forever begin
      wait_grid(first_rise_ps + period_ps / 4, period_ps);
      if (!finished && edge_watch) record_edge();
    end
  end

  function automatic void record_edge();
    edge_now = cyc;
    edge_is_axi = axi_clk === 1'b1;

    // Follow rst_n
    // The core reset reaches the slave at the first axi_clk edge after edge r, and the core is in reset up to e+4.
    if (rst_n === 1'b0 && !reset_seen_low) begin
      reset_seen_low = 1'b1;
      reset_first_edge = edge_now;
      reset_first_axi = edge_is_axi;
      reset_reach_edge = edge_now + (edge_is_axi ? 2 : 1);
      reset_free_edge = -1;
    end else if (rst_n === 1'b1 && reset_seen_low) begin
      reset_seen_low = 1'b0;
      reset_free_edge = edge_now + 4;
    end

    if (edge_is_axi) begin
      // Take the handshakes and new answers of this edge
      if (read_next) read_accept_edge = edge_now;
      if (write_next) write_accept_edge = edge_now;
      if (s_axi_rvalid === 1'b1 && !read_held) read_answer_edge = edge_now;
      if (s_axi_bvalid === 1'b1 && !write_held) write_answer_edge = edge_now;

      // Check ready while the core reset holds the slave
      if (reset_reach_edge >= 0 && edge_now >= reset_reach_edge && (reset_seen_low || edge_now <= reset_free_edge) &&
          (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
        fail($sformatf("ready high at edge r+%0d, before the core is out of reset (awready %b wready %b arready %b)",
                       edge_now - reset_first_edge, s_axi_awready, s_axi_wready, s_axi_arready));
      end
    end else begin
      // Look ahead to the next axi_clk edge
      read_next = s_axi_arvalid && s_axi_arready === 1'b1;
      write_next = s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      read_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
      write_held = s_axi_bvalid === 1'b1 && !s_axi_bready;

      // Place an armed reset from the handshake on
      if (reset_armed && (reset_armed_read ? read_next : write_next)) begin
        placed_reset_edge = edge_now + 1 + reset_armed_offset;
        placed_reset_length = reset_armed_length;
        reset_armed = 1'b0;
      end
    end
  endfunction

  // AXI master
  // One write agent and one read agent serve queued requests. A request starts on a drive tick, and the next
  // one in the queue starts on the tick where the previous response was taken, so queued transfers run back to back.

  // Offer the address, and the data of a write, each after its own delay
  task automatic do_transfer(input bit is_read, input axi_request_t request);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int waited;
    address_done = 1'b0;
    data_done = is_read;
    waited = 0;
    if (is_read) begin
      s_axi_araddr = request.addr;
    end else begin
      s_axi_awaddr = request.addr;
      s_axi_wdata = request.data;
      s_axi_wstrb = request.strb;
      s_axi_wvalid = request.w_delay == 0;
    end
    address_valid(is_read, request.aw_delay == 0);
    while (!(address_done && data_done) && !axi_abort) begin
      axi_sample_tick();
      address_now = is_read ? s_axi_arvalid && s_axi_arready === 1'b1 : s_axi_awvalid && s_axi_awready === 1'b1;
      data_now = !is_read && s_axi_wvalid && s_axi_wready === 1'b1;
      axi_drive_tick();
      if (address_now) begin
        address_done = 1'b1;
        address_valid(is_read, 1'b0);
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      waited++;
      if (!address_done && waited == request.aw_delay) address_valid(is_read, 1'b1);
      if (!data_done && waited == request.w_delay) s_axi_wvalid = 1'b1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("%s of %h not accepted", is_read ? "read" : "write", request.addr));
        break;
      end
    end
    address_valid(is_read, 1'b0);
    if (!is_read) s_axi_wvalid = 1'b0;
    result_taken[request.id % 256] = address_done && data_done;
    take_response(is_read, request);
  endtask

  function automatic void address_valid(bit is_read, bit value);
    if (is_read) s_axi_arvalid = value;
    else s_axi_awvalid = value;
  endfunction

  // Take the response, with ready held low for up to three cycles under backpressure
  task automatic take_response(input bit is_read, input axi_request_t request);
    bit ready;
    bit now;
    int waited;
    int hold;
    int slot;
    slot = request.id % 256;
    hold = axi_backpressure ? int'($urandom_range(0, 3)) : 0;
    ready = hold == 0;
    waited = 0;
    while (result_taken[slot] && !axi_abort) begin
      if (is_read) s_axi_rready = ready;
      else s_axi_bready = ready;
      axi_sample_tick();
      now = ready && (is_read ? s_axi_rvalid : s_axi_bvalid) === 1'b1;
      if (now) begin
        result_resp[slot] = is_read ? s_axi_rresp : s_axi_bresp;
        if (is_read) result_data[slot] = s_axi_rdata;
      end
      axi_drive_tick();
      if (now) break;
      waited++;
      if (waited >= hold) ready = 1'b1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no %s response from %h", is_read ? "read" : "write", request.addr));
        break;
      end
    end
    if (is_read) s_axi_rready = 1'b0;
    else s_axi_bready = 1'b0;
    result_done[slot] = 1'b1;
  endtask

  task automatic serve(input bit is_read);
    axi_request_t request;
    forever begin
      if (is_read && read_queue.size() > 0) begin
        request = read_queue.pop_front();
        do_transfer(1'b1, request);
      end else if (!is_read && write_queue.size() > 0) begin
        request = write_queue.pop_front();
        do_transfer(1'b0, request);
      end else begin
        axi_drive_tick();
      end
    end
  endtask

  initial begin
    wait (clock_ready);
    serve(1'b0);
  end

  initial begin
    wait (clock_ready);
    serve(1'b1);
  end

  function automatic int queue_request(bit is_read, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                       int aw_delay, int w_delay);
    axi_request_t request;
    request.id = next_id;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.aw_delay = aw_delay;
    request.w_delay = w_delay;
    result_done[next_id % 256] = 1'b0;
    result_taken[next_id % 256] = 1'b0;
    result_resp[next_id % 256] = 2'bxx;
    result_data[next_id % 256] = 'x;
    if (is_read) read_queue.push_back(request);
    else write_queue.push_back(request);
    next_id++;
    return request.id;
  endfunction

  function automatic int queue_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int aw_delay,
                                     int w_delay);
    return queue_request(1'b0, addr, data, strb, aw_delay, w_delay);
  endfunction

  function automatic int queue_read(logic [11:0] addr, int ar_delay);
    return queue_request(1'b1, addr, '0, '0, ar_delay, 0);
  endfunction

  task automatic axi_wait(input int id);
    wait (result_done[id % 256]);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    int id;
    id = queue_write(addr, data, strb, 0, 0);
    axi_wait(id);
    resp = result_resp[id % 256];
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int id;
    id = queue_read(addr, 0);
    axi_wait(id);
    data = result_data[id % 256];
    resp = result_resp[id % 256];
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] wanted, input string what);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== wanted) begin
      fail($sformatf("%s: write of %h to %h with wstrb %b answered %b, expected %b", what, data, addr, strb, resp,
                     wanted));
    end
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    write_expect(addr, data, 4'hF, RESP_OKAY, "register write");
  endtask

  task automatic write_refused(input logic [11:0] addr, input logic [31:0] data, input string what);
    write_expect(addr, data, 4'hF, RESP_SLVERR, what);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] wanted, input logic [31:0] mask, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY || (data & mask) !== (wanted & mask)) begin
      fail($sformatf("%s: read of %h gave %h (%b), expected %h under mask %h", what, addr, data, resp, wanted, mask));
    end
  endtask

  task automatic read_refused(input logic [11:0] addr, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_SLVERR || data !== 32'h0) begin
      fail($sformatf("%s: read of %h gave %h (%b), expected 00000000 with SLVERR", what, addr, data, resp));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] resp;
    axi_read(ADDR_STATUS, status, resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("STATUS read answered %b", resp));
    end
  endtask

  // Waits

  task automatic cycles(input int count);
    repeat (count) core_tick();
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what,
                             output logic [31:0] status);
    longint start;
    start = cyc;
    forever begin
      read_status(status);
      if ((status & mask) == value) break;
      if (cyc - start > limit) begin
        fail($sformatf("%s: STATUS %h after %0d cycles", what, status, limit));
        break;
      end
      cycles(8);
    end
  endtask

  // Wait for PASS_BUSY to fall. By then every add of the pass is written or dropped, so PAT_BUSY is clear.
  task automatic wait_pass_end(input int limit);
    logic [31:0] status;
    wait_status(STATUS_PASS_BUSY, 32'h0, limit, "pass did not end", status);
    if (status[15:8] !== 8'h00) fail($sformatf("PAT_BUSY set in the STATUS read where PASS_BUSY fell (%h)", status));
    if (status[20] !== 1'b1) fail($sformatf("PASS_DONE clear in the STATUS read where PASS_BUSY fell (%h)", status));
    wait_status(STATUS_PAT_BUSY, 32'h0, limit, "adds of the pass did not complete", status);
    read_status(status);
    if (status[1] !== 1'b0) fail($sformatf("ESTIMATOR_BUSY still set after the pass ended (STATUS %h)", status));
  endtask

  // Mirror state changes

  task automatic mirror_reset();
    for (int s = 0; s < SLICES; s++) begin
      for (int m = 0; m < 2; m++) begin
        for (int a = 0; a < 128; a++) begin
          pat_cand[s][m][a][0] = '0;
          pat_count[s][m][a] = 1;
          pat_any[s][m][a] = 1'b0;
        end
      end
    end
    coef_a_cand[0] = '0;
    coef_b_cand[0] = '0;
    coef_count = 1;
    sb_last = 127;
    expect_misalign = 1'b0;
    misalign_unknown = 1'b0;
    shadow_period = 32'h7F;
    shadow_gain = 32'h40;
    shadow_step = 32'h40;
    shadow_shift = 32'h10;
    shadow_pass = 32'h0;
    shadow_lo = 32'h0;
    shadow_hi = 32'h0;
  endtask

  function automatic void pat_expect(int s, int m, int a, logic [63:0] value);
    for (int c = 0; c < pat_count[s][m][a]; c++) begin
      if (pat_cand[s][m][a][c] == value) return;
    end
    if (pat_count[s][m][a] < 3) begin
      pat_count[s][m][a]++;
    end
    pat_cand[s][m][a][pat_count[s][m][a] - 1] = value;
  endfunction

  function automatic void pat_commit(int s, int m, int a, logic [63:0] value);
    pat_cand[s][m][a][0] = value;
    pat_count[s][m][a] = 1;
  endfunction

  function automatic logic [63:0] pat_now(int s, int m, int a);
    if (pat_count[s][m][a] != 1) begin
      fail($sformatf("bench: pattern word %0d/%0d/%0d used while it has %0d candidates", s, m, a, pat_count[s][m][a]));
    end
    return pat_cand[s][m][a][0];
  endfunction

  task automatic set_period(input int last);
    frames_hold = 1'b1;
    period_pending = 1'b1;
    phase_known = 1'b0;
    write_ok(ADDR_PERIOD, 32'(last));
    cycles(SETTLE_CYCLES);
    sb_last = last;
    shadow_period = 32'(last);
    period_pending = 1'b0;
    frames_hold = 1'b0;
  endtask

  task automatic set_coef_register(input bit sub_b, input logic [31:0] value, input logic [3:0] strb);
    logic [1:0] resp;
    logic [31:0] merged;
    merged = sub_b ? coef_b_cand[0] : coef_a_cand[0];
    for (int i = 0; i < 4; i++) begin
      if (strb[i]) merged[8*i +: 8] = value[8*i +: 8];
    end
    merged &= COEF_MASK;
    coef_a_cand[1] = sub_b ? coef_a_cand[0] : merged;
    coef_b_cand[1] = sub_b ? merged : coef_b_cand[0];
    coef_count = 2;
    axi_write(sub_b ? ADDR_COEF_B : ADDR_COEF_A, value, strb, resp);
    cycles(SETTLE_CYCLES);
    if (resp === RESP_OKAY) begin
      coef_a_cand[0] = coef_a_cand[1];
      coef_b_cand[0] = coef_b_cand[1];
    end else begin
      fail($sformatf("coefficient write answered %b", resp));
    end
    coef_count = 1;
  endtask

  task automatic set_coef(input logic [31:0] value_a, input logic [31:0] value_b);
    set_coef_register(1'b0, value_a, 4'hF);
    set_coef_register(1'b1, value_b, 4'hF);
  endtask

  function automatic logic [31:0] pat_set_command(int s, int m, int a);
    return 32'(a) | (32'(s) << 8) | (32'(m) << 10);
  endfunction

  task automatic pat_set(input int s, input int m, input int a, input logic [63:0] value);
    logic [1:0] resp;
    write_ok(ADDR_PAT_DATA_LO, value[31:0]);
    write_ok(ADDR_PAT_DATA_HI, value[63:32]);
    shadow_lo = value[31:0];
    shadow_hi = value[63:32];
    pat_expect(s, m, a, value);
    axi_write(ADDR_PAT_SET, pat_set_command(s, m, a), 4'hF, resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("PAT_SET of %0d/%0d/%0d answered %b", s, m, a, resp));
    end
    cycles(SETTLE_CYCLES);
    pat_commit(s, m, a, resp === RESP_OKAY ? value : pat_cand[s][m][a][0]);
  endtask

  // Resets

  task automatic reset_both(input int length);
    sb_on = 1'b0;
    axi_sample_tick();
    rst_next = 1'b0;
    axi_rst_n = 1'b0;
    cycles(length);
    axi_sample_tick();
    rst_next = 1'b1;
    axi_rst_n = 1'b1;
    if (pass_check_from > cyc) pass_check_from = cyc + 4;
    cycles(2);
  endtask

  task automatic wait_clear();
    logic [31:0] status;
    wait_status(STATUS_PAT_BUSY, 32'h0, 2000, "pattern clear after reset did not end", status);
    cycles(8);
    sb_on = 1'b1;
  endtask

  task automatic start_run();
    reset_both(16);
    wait_clear();
  endtask

  // Status bits against the mirror

  task automatic check_misalign(input string what);
    logic [31:0] status;
    read_status(status);
    if (expect_misalign && !status[16]) begin
      fail($sformatf("%s: FRAME_MISALIGN clear after a misplaced frame", what));
    end
    if (!expect_misalign && !misalign_unknown && status[16]) begin
      fail($sformatf("%s: FRAME_MISALIGN set with only aligned frames", what));
    end
  endtask

  task automatic clear_status();
    logic [31:0] status;
    write_ok(ADDR_STATUS, 32'h000F_0000);
    expect_misalign = 1'b0;
    misalign_unknown = 1'b0;
    read_status(status);
    if (status[19:16] !== 4'h0) begin
      fail($sformatf("sticky STATUS bits %h not cleared by a write of ones", status[19:16]));
    end
  endtask

  // Estimator mirror

  task automatic mirror_start(input int window, input int frames);
    mirror_ws = window;
    mirror_len = sb_last + 1 - window < 16 ? sb_last + 1 - window : 16;
    mirror_frames = frames;
    mirror_step = int'(shadow_step);
    mirror_gain = int'(shadow_gain);
    mirror_shift = int'(shadow_shift);
    mirror_sweeps = 0;
    for (int o = 0; o < 1024; o++) sums[o] = 0;
  endtask

  task automatic start_pass(input bit op, input int window, input int frames);
    logic [31:0] command;
    command = 32'(window) | (32'(frames) << 8) | (32'(op) << 16);
    write_expect(ADDR_PASS, command, 4'hF, RESP_OKAY, "PASS");
    shadow_pass = command;
    mirror_start(window, frames);
    cycles(8);
  endtask

  function automatic logic [39:0] pack_monitor(int values [4]);
    logic [39:0] word;
    for (int k = 0; k < 4; k++) word[10*k +: 10] = 10'(values[k]);
    return word;
  endfunction

  function automatic void push_monitor(logic [39:0] data, int offset, bit valid);
    mon_q_data.push_back(data);
    mon_q_phase.push_back(MON_PHASE_BITS'(64 * mirror_ws + offset));
    mon_q_valid.push_back(valid);
  endfunction

  function automatic void accumulate(logic [39:0] data, int offset);
    for (int k = 0; k < 4; k++) begin
      if (mirror_sweeps == 0) begin
        sums[offset + k] = int'($signed(data[10*k +: 10]));
      end else begin
        sums[offset + k] += int'($signed(data[10*k +: 10]));
      end
    end
  endfunction

  function automatic void take_monitor(logic [39:0] data, int offset);
    push_monitor(data, offset, 1'b1);
    accumulate(data, offset);
  endfunction

  task automatic wait_monitor_empty();
    while (mon_q_valid.size() > 0) core_tick();
  endtask

  // Feed one sweep of random samples, with an optional fault at one offset
  typedef enum int {SWEEP_CLEAN, SWEEP_MISS, SWEEP_REOPEN, SWEEP_EXTRA, SWEEP_LOW_BITS, SWEEP_UNOPENED} sweep_fault_t;

  task automatic feed_random_sweep(input int range, input sweep_fault_t fault, input int fault_offset);
    int values [4];
    logic [39:0] data;
    for (int o = 0; o < 64 * mirror_len; o += 4) begin
      for (int k = 0; k < 4; k++) values[k] = int'($urandom_range(0, 2 * range)) - range;
      data = pack_monitor(values);
      if (fault == SWEEP_MISS && o == fault_offset) begin
        push_monitor(data, o, 1'b0);
      end else if (fault == SWEEP_REOPEN && o == fault_offset) begin
        push_monitor(data, 0, 1'b1);
      end else if ((fault == SWEEP_LOW_BITS || fault == SWEEP_UNOPENED) && o == fault_offset) begin
        push_monitor(data, o + 2, 1'b1);
      end else if (fault == SWEEP_UNOPENED) begin
        push_monitor(data, o, 1'b1);
      end else begin
        if (fault == SWEEP_EXTRA && o == fault_offset) push_monitor(data, o, 1'b1);
        take_monitor(data, o);
      end
    end
    if (fault != SWEEP_UNOPENED) mirror_sweeps++;
  endtask

  // Feed the sweeps of a vector file, one entry per monitor cycle
  task automatic feed_file_sweeps(input bit from_coef_file, input int count);
    logic [39:0] data;
    int per_sweep;
    per_sweep = 16 * mirror_len;
    for (int i = 0; i < count; i++) begin
      data = from_coef_file ? cp_monitor[i] : pp_monitor[i];
      take_monitor(data, (i % per_sweep) * 4);
      if (i % per_sweep == per_sweep - 1) mirror_sweeps++;
    end
  endtask

  // Feed one sweep from the channel model on the latest DAC words, or one that the monitor gain maps back onto the
  // training words with a bias and a residual of 0 or 1
  task automatic feed_model_sweep(input bit from_training, input int bias);
    int values [4];
    int w;
    int s;
    int dac;
    int a;
    int b;
    logic [WORD_BITS-1:0] word;
    wait_monitor_empty();
    for (int o = 0; o < 64 * mirror_len; o += 4) begin
      w = mirror_ws + o / 64;
      if (!from_training && cyc - last_dac_cycle[w] > 4 * (sb_last + 1) + 64) begin
        fail($sformatf("bench: no recent DAC word at phase %0d for the channel", w));
      end
      word = from_training ? training[w] : last_dac[w];
      for (int k = 0; k < 4; k++) begin
        s = o % 64 + k;
        dac = sample_of(word, s);
        a = s == 0 ? 0 : sample_of(word, s - 1);
        b = s == SAMPLES - 1 ? 0 : sample_of(word, s + 1);
        if (from_training) begin
          values[k] = sat(((mirror_gain * dac + 8) >>> 4) + bias + int'($urandom_range(0, 7) == 0), 10);
        end else begin
          values[k] = sat(CHANNEL_GAIN * (dac + feedthrough(w, s) + crosstalk(dac, a, b, s % 2)), 10);
        end
      end
      take_monitor(pack_monitor(values), o);
    end
    mirror_sweeps++;
  endtask

  // Slice, memory and address of add j of the window
  function automatic void window_location(int j, output int s, output int m, output int a);
    s = (j >> 1) & 3;
    m = j & 1;
    a = mirror_ws + (j >> 3);
  endfunction

  // Add the expected words of a pattern pass as second candidates
  task automatic mirror_pattern_adds();
    int s;
    int m;
    int a;
    logic [63:0] old;
    logic [63:0] updated;
    for (int j = 0; j < 8 * mirror_len; j++) begin
      window_location(j, s, m, a);
      old = pat_now(s, m, a);
      for (int i = 0; i < PAT_LANES; i++) begin
        updated[8*i +: 8] = 8'(sat(lane8(old, i) + pattern_delta(sums[8*j + i], mirror_frames, mirror_step), 8));
      end
      pat_expect(s, m, a, updated);
    end
  endtask

  task automatic mirror_pattern_revert();
    int s;
    int m;
    int a;
    for (int j = 0; j < 8 * mirror_len; j++) begin
      window_location(j, s, m, a);
      pat_count[s][m][a] = 1;
    end
  endtask

  task automatic mirror_pattern_commit();
    int s;
    int m;
    int a;
    for (int j = 0; j < 8 * mirror_len; j++) begin
      window_location(j, s, m, a);
      pat_commit(s, m, a, pat_cand[s][m][a][pat_count[s][m][a] - 1]);
    end
  endtask

  // Wait for the adds of a pattern pass whose sweeps are queued. Every add lands, so no sticky bit is set.
  task automatic finish_pattern_pass(input int limit);
    logic [31:0] status;
    wait_monitor_empty();
    mirror_pattern_adds();
    wait_pass_end(limit);
    mirror_pattern_commit();
    read_status(status);
    if (status[19:17] !== 3'b000) fail($sformatf("STATUS %h shows a drop or a sweep error after a clean pattern pass",
                                                  status));
  endtask

  // Run a pattern pass on random sweeps, or on the channel model when range is 0
  task automatic pattern_pass_sweeps(input int window, input int frames, input int range, input int limit);
    start_pass(1'b0, window, frames);
    for (int i = 0; i < (1 << frames); i++) begin
      if (range > 0) feed_random_sweep(range, SWEEP_CLEAN, 0);
      else feed_model_sweep(1'b0, 0);
    end
    finish_pattern_pass(limit);
  endtask

  // Compute the LMS step from the training window and the sums
  task automatic mirror_lms(input int gain, input int shift, output logic [31:0] new_a, output logic [31:0] new_b);
    int count;
    int x;
    int a;
    int b;
    int resid;
    longint grad [3][2];
    longint delta;
    int c;
    count = 64 * mirror_len;
    for (int k = 0; k < 3; k++) begin
      grad[k][0] = 0;
      grad[k][1] = 0;
    end
    for (int o = 1; o < count - 1; o++) begin
      x = sample_of(training[mirror_ws + o / 64], o % 64);
      a = sample_of(training[mirror_ws + (o - 1) / 64], (o - 1) % 64);
      b = sample_of(training[mirror_ws + (o + 1) / 64], (o + 1) % 64);
      resid = average(sums[o], mirror_frames) - ((gain * x + 8) >>> 4);
      for (int k = 0; k < KERNELS; k++) begin
        grad[k][o % 2] += longint'(resid) * kernel_term(x, a, b, k);
      end
    end
    new_a = '0;
    new_b = '0;
    for (int k = 0; k < KERNELS; k++) begin
      for (int d = 0; d < 2; d++) begin
        delta = shift == 0 ? grad[k][d] : (grad[k][d] + (longint'(1) << (shift - 1))) >>> shift;
        c = coef_of(coef_a_cand[0], coef_b_cand[0], k, d);
        if (delta > 1000) delta = 1000;
        if (delta < -1000) delta = -1000;
        if (d == 0) new_a[8*k +: 8] = 8'(sat(c + int'(delta), 8));
        else new_b[8*k +: 8] = 8'(sat(c + int'(delta), 8));
      end
    end
  endtask

  function automatic int pattern_error_sum(int window, int length, output int worst);
    int total;
    int error;
    total = 0;
    worst = 0;
    for (int w = window; w < window + length; w++) begin
      for (int n = 0; n < SAMPLES; n++) begin
        error = lane8(pat_cand[n / 16][(n / 8) % 2][w][0], n % 8) - feedthrough(w, n);
        if (error < 0) error = -error;
        total += error;
        if (error > worst) worst = error;
      end
    end
    return total;
  endfunction

  task automatic set_training(input int length, input int amp, input bit positive = 1'b0);
    for (int p = 0; p < 128; p++) begin
      training[p] = p < length ? random_word(amp) : '0;
      for (int n = 0; n < SAMPLES && positive; n++) begin
        if (sample_of(training[p], n) < 0) training[p][8*n +: 8] = ~training[p][8*n +: 8];
      end
    end
  endtask

  // Run helpers

  task automatic random_traffic(input int percent, input int amp);
    traffic = TRAFFIC_RANDOM;
    valid_percent = percent;
    amplitude = amp;
  endtask

  task automatic stop_traffic();
    traffic = TRAFFIC_IDLE;
    cycles(20);
  endtask

  task automatic core_reset_pulse(input int length);
    rst_next = 1'b0;
    cycles(length);
    rst_next = 1'b1;
  endtask

  // Write a setting and keep its shadow
  task automatic set_setting(input logic [11:0] addr, input logic [31:0] value);
    write_ok(addr, value);
    case (addr)
      ADDR_MON_GAIN: shadow_gain = value & 32'hFF;
      ADDR_PAT_STEP: shadow_step = value & 32'hFF;
      ADDR_COEF_SHIFT: shadow_shift = value & 32'h1F;
      ADDR_PAT_DATA_LO: shadow_lo = value;
      ADDR_PAT_DATA_HI: shadow_hi = value;
      default: fail($sformatf("bench: no shadow for %h", addr));
    endcase
  endtask

  task automatic pat_set_entry(input logic [95:0] entry);
    pat_set(int'(entry[73:72]), int'(entry[74]), int'(entry[70:64]), entry[63:0]);
  endtask

  task automatic pat_set_random(input int last);
    int s;
    int m;
    int a;
    s = int'($urandom_range(0, 3));
    m = int'($urandom_range(0, 1));
    a = int'($urandom_range(0, last));
    pat_set(s, m, a, {$urandom, $urandom});
  endtask

  // Read every register that the mirror holds
  task automatic check_registers(input string what);
    read_expect(ADDR_PERIOD, shadow_period, 32'hFFFF_FFFF, {"PERIOD ", what});
    read_expect(ADDR_MON_GAIN, shadow_gain, 32'hFFFF_FFFF, {"MON_GAIN ", what});
    read_expect(ADDR_PAT_STEP, shadow_step, 32'hFFFF_FFFF, {"PAT_STEP ", what});
    read_expect(ADDR_COEF_SHIFT, shadow_shift, 32'hFFFF_FFFF, {"COEF_SHIFT ", what});
    read_expect(ADDR_PASS, shadow_pass, 32'hFFFF_FFFF, {"PASS ", what});
    read_expect(ADDR_COEF_A, coef_a_cand[0], 32'hFFFF_FFFF, {"COEF_A ", what});
    read_expect(ADDR_COEF_B, coef_b_cand[0], 32'hFFFF_FFFF, {"COEF_B ", what});
    read_expect(ADDR_PAT_DATA_LO, shadow_lo, 32'hFFFF_FFFF, {"PAT_DATA_LO ", what});
    read_expect(ADDR_PAT_DATA_HI, shadow_hi, 32'hFFFF_FFFF, {"PAT_DATA_HI ", what});
  endtask

  // Take the registers back into the mirror after unmirrored writes, and return P to 128
  task automatic resync_registers();
    logic [1:0] resp;
    axi_read(ADDR_MON_GAIN, shadow_gain, resp);
    axi_read(ADDR_PAT_STEP, shadow_step, resp);
    axi_read(ADDR_COEF_SHIFT, shadow_shift, resp);
    axi_read(ADDR_COEF_A, coef_a_cand[0], resp);
    axi_read(ADDR_COEF_B, coef_b_cand[0], resp);
    axi_read(ADDR_PAT_DATA_LO, shadow_lo, resp);
    axi_read(ADDR_PAT_DATA_HI, shadow_hi, resp);
    set_period(127);
  endtask

  // Runs

  task automatic run_workload();
    progress("reset, coefficients and eight pattern words");
    start_run();
    set_coef(32'h0000_1BE5 & COEF_MASK, 32'h0000_F40C & COEF_MASK);
    for (int i = 0; i < 8; i++) begin
      pat_set(i % 4, (i / 4) % 2, 3 + 17 * i, {$urandom, $urandom});
    end

    progress("sustained traffic at full rate, 64 samples a cycle");
    cycles(20);
    random_traffic(100, 128);
    latency_armed = 1'b1;
    cycles(160);
    measure_on = 1'b1;
    progress("pattern pass over window 0 on the live traffic");
    pattern_pass_sweeps(0, 1, 0, 6000);
    cycles(300);
    measure_on = 1'b0;
    stop_traffic();

    // Report the figures
    if (latency_seen != 8) begin
      fail($sformatf("latency from dsp_data to dac_data is %0d cycles, the specification's is 8", latency_seen));
    end
    if (measure_samples == measure_cycles * SAMPLES) begin
      $display("FIGURE samples_per_cycle %0d", SAMPLES);
    end else begin
      $display("FIGURE samples_per_cycle %0.3f", real'(measure_samples) / real'(measure_cycles));
      fail($sformatf("%0d samples in %0d cycles of full-rate traffic", measure_samples, measure_cycles));
    end
    $display("FIGURE latency_cycles %0d", latency_seen);
    check_misalign("workload");
  endtask

  task automatic play_datapath_file();
    progress("datapath vectors: PERIOD, coefficients and pattern words from the reference model");
    set_period(int'(dp_config[1]));
    set_coef(dp_config[2], dp_config[3]);
    for (int i = 0; i < int'(dp_config[4]); i++) pat_set_entry(dp_sets[i]);
    cycles(4);
    progress($sformatf("datapath vectors: %0d words", dp_config[5]));
    file_index = 0;
    traffic = TRAFFIC_FILE;
    while (traffic == TRAFFIC_FILE) core_tick();
    cycles(16);
    file_index = -1;
  endtask

  task automatic run_datapath();
    logic [31:0] status;
    int periods [6];
    start_run();
    play_datapath_file();
    clear_status();

    progress("random words with gaps, coefficients changed in traffic");
    random_traffic(70, 128);
    cycles(40);
    set_coef({$urandom} & COEF_MASK, {$urandom} & COEF_MASK);
    set_coef_register(1'b0, $urandom, 4'b0001);
    set_coef_register(1'b1, $urandom, 4'b0010);
    for (int i = 0; i < 6; i++) pat_set_random(37);
    cycles(200);
    check_misalign("aligned frames only");

    progress("misplaced frames set FRAME_MISALIGN");
    misplaced_per_mille = 20;
    misplace_next = 1'b1;
    cycles(300);
    misplaced_per_mille = 0;
    if (!expect_misalign) begin
      fail("bench: no misplaced frame was driven");
    end
    check_misalign("misplaced frames");
    clear_status();
    cycles(200);
    check_misalign("after the clear");

    periods = '{1, 2, 7, 64, 96, 128};
    foreach (periods[i]) begin
      progress($sformatf("P = %0d with traffic", periods[i]));
      set_period(periods[i] - 1);
      pat_set_random(periods[i] - 1);
      random_traffic(i % 2 == 0 ? 100 : 60, i % 3 == 0 ? 20 : 128);
      cycles(periods[i] < 40 ? 120 : 2 * periods[i] + 20);
    end
    stop_traffic();
    read_status(status);
    if (status[18:17] !== 2'b00 || status[19] !== 1'b0) begin
      fail($sformatf("STATUS %h shows drops or a sweep error without a pass", status));
    end
  endtask

  task automatic check_register(input logic [11:0] addr, input logic [31:0] mask, input string name);
    logic [31:0] value;
    logic [31:0] merged;
    logic [31:0] previous;
    logic [3:0] strb;
    value = $urandom;
    write_ok(addr, value);
    read_expect(addr, value & mask, 32'hFFFF_FFFF, {name, " after a full write"});
    previous = value & mask;
    for (int t = 0; t < 3; t++) begin
      value = $urandom;
      strb = 4'($urandom_range(0, 15));
      merged = previous;
      for (int i = 0; i < 4; i++) begin
        if (strb[i]) merged[8*i +: 8] = value[8*i +: 8];
      end
      merged &= mask;
      write_expect(addr, value, strb, RESP_OKAY, name);
      read_expect(addr, merged, 32'hFFFF_FFFF, $sformatf("%s after wstrb %b", name, strb));
      previous = merged;
    end
  endtask

  // Replay the model's accesses from reset values
  task automatic play_register_file();
    logic [50:0] entry;
    progress($sformatf("register accesses from the reference model: %0d, mapped, unaligned and unmapped",
                       rg_config[1]));
    phase_known = 1'b0;
    period_pending = 1'b1;
    frames_hold = 1'b1;
    for (int i = 0; i < int'(rg_config[1]); i++) begin
      entry = rg_access[i];
      if (entry[50]) begin
        write_expect(entry[43:32], entry[31:0], entry[49:46], entry[45:44], $sformatf("register vector %0d", i));
      end else if (entry[45:44] == RESP_OKAY) begin
        read_expect(entry[43:32], entry[31:0], 32'hFFFF_FFFF, $sformatf("register vector %0d", i));
      end else begin
        read_refused(entry[43:32], $sformatf("register vector %0d", i));
      end
    end
    resync_registers();
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] resp;
    logic [1:0] read_resp;
    int write_id;
    int read_id;
    logic [11:0] unmapped [8];
    start_run();

    progress("reset values");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS");
    read_expect(ADDR_PAT_SET, 32'h0, 32'hFFFF_FFFF, "PAT_SET");
    check_registers("at reset");
    play_register_file();

    progress("storage registers with random data and byte strobes");
    check_register(ADDR_MON_GAIN, 32'hFF, "MON_GAIN");
    check_register(ADDR_PAT_STEP, 32'hFF, "PAT_STEP");
    check_register(ADDR_COEF_SHIFT, 32'h1F, "COEF_SHIFT");
    check_register(ADDR_PAT_DATA_LO, 32'hFFFF_FFFF, "PAT_DATA_LO");
    check_register(ADDR_PAT_DATA_HI, 32'hFFFF_FFFF, "PAT_DATA_HI");
    check_register(ADDR_COEF_A, COEF_MASK, "COEF_A");
    check_register(ADDR_COEF_B, COEF_MASK, "COEF_B");
    phase_known = 1'b0;
    period_pending = 1'b1;
    frames_hold = 1'b1;
    check_register(ADDR_PERIOD, 32'h7F, "PERIOD");
    resync_registers();

    progress("read-only and command registers, and addresses that are not a multiple of four");
    write_expect(ADDR_ID, 32'h1234_5678, 4'hF, RESP_OKAY, "write to ID");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    read_expect(ADDR_PAT_SET, 32'h0, 32'hFFFF_FFFF, "PAT_SET reads 0");
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS idle");
    read_refused(12'h00B, "STATUS at byte address 0x00B");
    read_refused(12'h005, "PERIOD at byte address 0x005");
    write_refused(12'h005, 32'h0000_0011, "PERIOD at byte address 0x005");
    write_refused(12'h01A, 32'h0000_0000, "PASS at byte address 0x01A");
    write_refused(12'h039, 32'h0000_0005, "PAT_SET at byte address 0x039");
    read_expect(ADDR_PERIOD, 32'h7F, 32'hFFFF_FFFF, "PERIOD after a write at 0x005");
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "no pass and no set after writes at 0x01A and 0x039");
    read_expect(ADDR_PASS, 32'h0, 32'hFFFF_FFFF, "PASS after a write at 0x01A");

    progress("PAT_SET with a single byte strobe acts");
    pat_expect(0, 0, 5, {shadow_hi, shadow_lo});
    write_expect(ADDR_PAT_SET, 32'h0000_0005, 4'b0001, RESP_OKAY, "PAT_SET with wstrb 0001");
    cycles(SETTLE_CYCLES);
    pat_commit(0, 0, 5, {shadow_hi, shadow_lo});

    progress("unmapped addresses answer SLVERR");
    axi_read(ADDR_MON_GAIN, read_data, resp);
    unmapped = '{12'h01C, 12'h028, 12'h02C, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      read_refused(unmapped[i], "unmapped address");
      write_refused(unmapped[i], 32'hFFFF_FFFF, "unmapped address");
    end
    read_expect(ADDR_MON_GAIN, read_data, 32'hFFFF_FFFF, "MON_GAIN after unmapped writes");

    progress("PASS refused beyond PERIOD_LAST and while busy");
    set_period(20);
    write_refused(ADDR_PASS, 32'd21, "PASS with WINDOW > PERIOD_LAST");
    read_expect(ADDR_STATUS, 32'h0, STATUS_PASS_BUSY, "no pass after a refused PASS");
    read_expect(ADDR_PASS, 32'h0, 32'hFFFF_FFFF, "PASS unchanged after a refused PASS");
    random_traffic(100, 128);
    start_pass(1'b0, 20, 0);
    read_expect(ADDR_STATUS, STATUS_PASS_BUSY | STATUS_ESTIMATOR_BUSY, STATUS_PASS_BUSY | STATUS_ESTIMATOR_BUSY,
                "PASS_BUSY and ESTIMATOR_BUSY after PASS");
    read_expect(ADDR_PASS, 32'd20, 32'hFFFF_FFFF, "PASS reads the last command");
    write_refused(ADDR_PASS, 32'd0, "PASS while busy");
    write_refused(ADDR_PAT_SET, 32'd0, "PAT_SET while a pass is busy");
    read_expect(ADDR_PASS, 32'd20, 32'hFFFF_FFFF, "PASS unchanged by a refused PASS");
    feed_random_sweep(100, SWEEP_MISS, 8);
    wait_monitor_empty();
    wait_pass_end(2000);
    read_expect(ADDR_STATUS, STATUS_SWEEP_ERROR, STATUS_SWEEP_ERROR | STATUS_PASS_BUSY, "pass ended by a sweep error");

    progress("STATUS bits clear only where a one is written");
    misplaced_per_mille = 100;
    misplace_next = 1'b1;
    cycles(100);
    misplaced_per_mille = 0;
    write_ok(ADDR_STATUS, 32'h0000_0000);
    read_expect(ADDR_STATUS, STATUS_SWEEP_ERROR | STATUS_MISALIGN, 32'h000F_0000, "STATUS after writing zeros");
    write_ok(ADDR_STATUS, STATUS_SWEEP_ERROR);
    read_expect(ADDR_STATUS, STATUS_MISALIGN, 32'h000F_0000, "STATUS after clearing SWEEP_ERROR");
    write_expect(ADDR_STATUS, 32'h0001_0000, 4'b0100, RESP_OKAY, "STATUS clear with wstrb 0100");
    read_expect(ADDR_STATUS, 32'h0, 32'h000F_0001, "STATUS after clearing FRAME_MISALIGN with wstrb 0100");
    expect_misalign = 1'b0;
    misalign_unknown = 1'b0;

    progress("AW and AR in the same cycle: the write goes first");
    data = 32'h0000_00A5;
    axi_sample_tick();
    write_id = queue_write(ADDR_MON_GAIN, data, 4'hF, 0, 0);
    read_id = queue_read(ADDR_MON_GAIN, 0);
    axi_wait(write_id);
    axi_wait(read_id);
    resp = result_resp[write_id % 256];
    read_resp = result_resp[read_id % 256];
    read_data = result_data[read_id % 256];
    if (resp !== RESP_OKAY || read_resp !== RESP_OKAY || read_data !== data) begin
      fail($sformatf("AW with AR: write %b, read %b data %h, expected the new value %h", resp, read_resp, read_data, data));
    end

    progress("AW before W and W before AW");
    write_id = queue_write(ADDR_PAT_STEP, 32'h33, 4'hF, 0, 3);
    axi_wait(write_id);
    if (result_resp[write_id % 256] !== RESP_OKAY) fail("AW before W not answered OKAY");
    write_id = queue_write(ADDR_COEF_SHIFT, 32'h0B, 4'hF, 4, 0);
    axi_wait(write_id);
    if (result_resp[write_id % 256] !== RESP_OKAY) fail("W before AW not answered OKAY");
    read_expect(ADDR_PAT_STEP, 32'h33, 32'hFFFF_FFFF, "PAT_STEP after AW before W");
    read_expect(ADDR_COEF_SHIFT, 32'h0B, 32'hFFFF_FFFF, "COEF_SHIFT after W before AW");

    progress("back-to-back writes and reads, then with backpressure");
    for (int pass_index = 0; pass_index < 2; pass_index++) begin
      logic [31:0] values [4];
      int ids [8];
      logic [11:0] addrs [4];
      logic [31:0] masks [4];
      axi_backpressure = pass_index == 1;
      addrs = '{ADDR_MON_GAIN, ADDR_PAT_STEP, ADDR_PAT_DATA_LO, ADDR_PAT_DATA_HI};
      masks = '{32'hFF, 32'hFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      foreach (values[i]) values[i] = $urandom;
      for (int i = 0; i < 4; i++) ids[i] = queue_write(addrs[i], values[i], 4'hF, 0, 0);
      axi_wait(ids[3]);
      for (int i = 0; i < 4; i++) ids[4 + i] = queue_read(addrs[i], 0);
      axi_wait(ids[7]);
      for (int i = 0; i < 4; i++) begin
        if (result_resp[ids[i] % 256] !== RESP_OKAY) fail($sformatf("back-to-back write %0d answered %b", i,
                                                                    result_resp[ids[i] % 256]));
        if (result_data[ids[4 + i] % 256] !== (values[i] & masks[i]) || result_resp[ids[4 + i] % 256] !== RESP_OKAY) begin
          fail($sformatf("back-to-back read of %h gave %h", addrs[i], result_data[ids[4 + i] % 256]));
        end
      end
      shadow_lo = values[2];
      shadow_hi = values[3];
    end
    axi_backpressure = 1'b0;
    stop_traffic();
  endtask

  // Pull rst_n for six cycles, a given number of core cycles after a transfer is queued or after its handshake
  task automatic core_reset_during(input bit is_read, input bit after_handshake, input int offset, output int id);
    int seen;
    seen = is_read ? ar_total : aw_total;
    id = is_read ? queue_read(ADDR_PERIOD, 0) : queue_write(ADDR_MON_GAIN, 32'h5A, 4'hF, 0, 0);
    if (after_handshake) wait ((is_read ? ar_total : aw_total) > seen);
    cycles(offset);
    core_reset_pulse(6);
    axi_wait(id);
  endtask

  task automatic run_core_reset();
    logic [1:0] resp;
    logic [31:0] data;
    int id;
    int slverr;
    start_run();
    random_traffic(100, 128);
    set_coef(32'h0000_2A17 & COEF_MASK, 32'h0000_E9C4 & COEF_MASK);
    pat_set(1, 0, 9, 64'h0102_0304_0506_0708);
    write_ok(ADDR_MON_GAIN, 32'h71);
    set_period(63);
    cycles(100);

    progress("rst_n alone in mid traffic, with a read held through it");
    rst_next = 1'b0;
    cycles(30);
    id = queue_read(ADDR_STATUS, 0);
    cycles(10);
    rst_next = 1'b1;
    cycles(20);
    if (first_valid_after != release_cycle + 13) begin
      fail($sformatf("first valid word after rst_n left %0d cycles after the release, expected 13 (taken at e+5)",
                     first_valid_after - release_cycle));
    end
    axi_wait(id);
    data = result_data[id % 256];
    resp = result_resp[id % 256];
    if (resp !== RESP_OKAY || data[15:8] !== 8'hFF || data[1:0] !== 2'b00 || data[19:17] !== 3'h0) begin
      fail($sformatf("first read after rst_n: STATUS %h (%b), expected PAT_BUSY all set during the clear", data, resp));
    end
    write_refused(ADDR_PAT_SET, 32'd9, "PAT_SET during the pattern clear");
    write_refused(ADDR_PASS, 32'd0, "PASS during the pattern clear");
    check_registers("after rst_n");
    wait_clear();
    cycles(150);

    progress("a pass running when rst_n falls does not restart");
    set_period(31);
    start_pass(1'b0, 0, 2);
    core_reset_pulse(8);
    cycles(4);
    read_expect(ADDR_STATUS, 32'h0, STATUS_PASS_BUSY | STATUS_ESTIMATOR_BUSY, "no pass after rst_n");
    read_expect(ADDR_PASS, 32'h0, 32'hFFFF_FFFF, "PASS after rst_n");
    wait_clear();
    cycles(100);
    read_expect(ADDR_STATUS, 32'h0, STATUS_PASS_BUSY | STATUS_ESTIMATOR_BUSY | STATUS_PAT_BUSY, "still no pass");

    progress("rst_n in the middle of a write, at core edges 0 to 5 after its handshake");
    slverr = 0;
    for (int offset = 0; offset < 6; offset++) begin
      core_reset_during(1'b0, 1'b1, offset, id);
      resp = result_resp[id % 256];
      if (resp !== RESP_OKAY && resp !== RESP_SLVERR) fail($sformatf("write caught by rst_n answered %b", resp));
      if (resp === RESP_SLVERR) slverr++;
      wait_clear();
      read_expect(ADDR_MON_GAIN, 32'h40, 32'hFFFF_FFFF, $sformatf("MON_GAIN after rst_n at offset %0d", offset));
    end
    progress($sformatf("%0d of 6 writes caught by rst_n answered SLVERR", slverr));
    if (slverr == 0) fail("no write caught by rst_n was answered SLVERR");

    progress("rst_n in the middle of a read, at core edges 0 to 5 after its handshake");
    slverr = 0;
    for (int offset = 0; offset < 6; offset++) begin
      write_ok(ADDR_PERIOD, 32'h21);
      core_reset_during(1'b1, 1'b1, offset, id);
      resp = result_resp[id % 256];
      data = result_data[id % 256];
      if (resp === RESP_SLVERR) begin
        slverr++;
        if (data !== 32'h0) fail($sformatf("SLVERR read returned %h", data));
      end else if (resp !== RESP_OKAY || data !== 32'h21) begin
        fail($sformatf("read caught by rst_n gave %h with %b, expected 00000021 OKAY or SLVERR", data, resp));
      end
      wait_clear();
    end
    progress($sformatf("%0d of 6 reads caught by rst_n answered SLVERR", slverr));
    if (slverr == 0) fail("no read caught by rst_n was answered SLVERR");

    progress("rst_n falling 0 to 9 cycles after a write or read is queued, around its handshake");
    for (int offset = 0; offset < 10; offset++) begin
      for (int is_read = 0; is_read < 2; is_read++) begin
        write_ok(ADDR_PERIOD, 32'h21);
        core_reset_during(is_read[0], 1'b0, offset, id);
        resp = result_resp[id % 256];
        if (is_read) begin
          data = result_data[id % 256];
          if (resp === RESP_SLVERR ? data !== 32'h0 : (resp !== RESP_OKAY || (data !== 32'h21 && data !== 32'h7F)) ||
              (resp === RESP_OKAY && data === 32'h21 && ar_cycle > fall_cycle + 2) ||
              (resp === RESP_OKAY && data === 32'h7F && ar_cycle < fall_cycle)) begin
            fail($sformatf("read with rst_n at offset %0d: %h %b, handshake at cycle %0d of the reset", offset, data,
                           resp, ar_cycle - fall_cycle));
          end
        end else begin
          axi_read(ADDR_MON_GAIN, data, resp);
          if (result_resp[id % 256] === RESP_SLVERR ? data !== 32'h40 : result_resp[id % 256] !== RESP_OKAY ||
              (data === 32'h5A && aw_cycle < fall_cycle) || (data === 32'h40 && aw_cycle > fall_cycle + 2) ||
              (data !== 32'h5A && data !== 32'h40)) begin
            fail($sformatf("write with rst_n at offset %0d: answered %b, MON_GAIN %h, handshake at cycle %0d of the reset",
                           offset, result_resp[id % 256], data, aw_cycle - fall_cycle));
          end
        end
      end
    end
    wait_clear();

    progress("one-cycle rst_n at an odd core edge, and a write in the first cycle after");
    write_ok(ADDR_PERIOD, 32'h0A);
    write_ok(ADDR_PAT_STEP, 32'h99);
    pulse_state = 1;
    wait (pulse_state == 0);
    write_expect(ADDR_COEF_SHIFT, 32'h07, 4'hF, RESP_OKAY, "write in the first cycle after a one-cycle rst_n");
    read_expect(ADDR_COEF_SHIFT, 32'h07, 32'hFFFF_FFFF, "write after the one-cycle rst_n landed");
    read_expect(ADDR_PERIOD, 32'h7F, 32'hFFFF_FFFF, "PERIOD reset by a one-cycle rst_n");
    read_expect(ADDR_PAT_STEP, 32'h40, 32'hFFFF_FFFF, "PAT_STEP reset by a one-cycle rst_n");
    shadow_shift = 32'h07;
    wait_clear();

    progress("traffic after the resets");
    set_coef(32'h0000_3105 & COEF_MASK, 32'h0000_0DF0 & COEF_MASK);
    pat_set(2, 1, 40, {$urandom, $urandom});
    cycles(300);
    stop_traffic();
  endtask

  // Pull axi_rst_n a given number of AXI cycles after a transfer starts
  task automatic axi_reset_during(input bit is_read, input logic [11:0] addr, input logic [31:0] value,
                                  input int offset);
    int id;
    axi_sample_tick();
    id = is_read ? queue_read(addr, 0) : queue_write(addr, value, 4'hF, 0, 0);
    repeat (offset + 1) axi_drive_tick();
    axi_rst_n = 1'b0;
    axi_abort = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_wait(id);
    repeat (3) axi_drive_tick();
    axi_abort = 1'b0;
    axi_sample_tick();
    axi_rst_n = 1'b1;
  endtask

  task automatic axi_reset_alone(input int length);
    axi_sample_tick();
    axi_rst_n = 1'b0;
    repeat (length) axi_sample_tick();
    axi_rst_n = 1'b1;
  endtask

  task automatic run_axi_reset();
    logic [1:0] resp;
    logic [31:0] data;
    logic [31:0] value;
    start_run();
    random_traffic(100, 64);
    set_coef(32'h0000_C511 & COEF_MASK, 32'h0000_08FB & COEF_MASK);
    set_period(47);
    pat_set(3, 0, 12, {$urandom, $urandom});
    set_setting(ADDR_MON_GAIN, 32'h3C);
    set_setting(ADDR_PAT_STEP, 32'h80);
    cycles(60);

    progress("axi_rst_n alone in mid traffic");
    axi_reset_alone(6);
    check_registers("kept after axi_rst_n in traffic");

    progress("axi_rst_n in the middle of writes, at AXI edges 0 to 4 after the start");
    for (int offset = 0; offset < 5; offset++) begin
      value = 32'(8'h11 * (offset + 1));
      axi_reset_during(1'b0, ADDR_MON_GAIN, value, offset);
      axi_read(ADDR_MON_GAIN, data, resp);
      if (resp !== RESP_OKAY || (data !== shadow_gain && data !== value)) begin
        fail($sformatf("MON_GAIN %h after a write caught by axi_rst_n, expected %h or %h", data, shadow_gain, value));
      end
      shadow_gain = data;
      check_registers($sformatf("kept, write caught at offset %0d", offset));
    end

    progress("axi_rst_n in the middle of reads");
    for (int offset = 0; offset < 5; offset++) begin
      axi_reset_during(1'b1, ADDR_PAT_STEP, 32'h0, offset);
      check_registers($sformatf("kept, read caught at offset %0d", offset));
    end

    progress("a pattern pass runs on through axi_rst_n");
    start_pass(1'b0, 40, 1);
    axi_reset_alone(4);
    read_expect(ADDR_STATUS, STATUS_PASS_BUSY | STATUS_ESTIMATOR_BUSY, STATUS_PASS_BUSY | STATUS_ESTIMATOR_BUSY,
                "pass still busy after axi_rst_n");
    feed_random_sweep(200, SWEEP_CLEAN, 0);
    feed_random_sweep(200, SWEEP_CLEAN, 0);
    finish_pattern_pass(3000);

    progress("axi_rst_n after the pass, then a read in the first cycle after: no phantom PASS");
    axi_reset_alone(5);
    axi_read(ADDR_STATUS, data, resp);
    if (resp !== RESP_OKAY || data[1:0] !== 2'b00) begin
      fail($sformatf("first read after axi_rst_n: STATUS %h (%b), expected no pass", data, resp));
    end
    cycles(100);
    read_expect(ADDR_STATUS, 32'h0, STATUS_PASS_BUSY | STATUS_ESTIMATOR_BUSY | STATUS_PAT_BUSY,
                "no phantom pass after axi_rst_n");
    check_registers("kept after the pass");

    progress("a write in the first cycle after axi_rst_n");
    axi_reset_alone(3);
    write_expect(ADDR_PAT_DATA_LO, 32'hCAFE_F00D, 4'hF, RESP_OKAY, "write right after axi_rst_n");
    shadow_lo = 32'hCAFE_F00D;
    check_registers("kept after the first write");
    stop_traffic();
  endtask

  // Core reset against a transfer in flight

  localparam logic [31:0] COEF_LOADED = 32'h5A3C_96A5;
  localparam logic [31:0] COEF_CAUGHT = 32'h3CC3_6969;
  localparam int REACH_WAIT = 40;

  // Count the clk edges from the handshake to the answer of a COEF_A transfer without a reset
  task automatic transfer_edges(input bit is_read, output int edges);
    write_expect(ADDR_COEF_A, COEF_LOADED, 4'hF, RESP_OKAY, "COEF_A load");
    if (is_read) read_expect(ADDR_COEF_A, COEF_LOADED & COEF_MASK, 32'hFFFF_FFFF, "COEF_A read without a reset");
    else write_expect(ADDR_COEF_A, COEF_CAUGHT, 4'hF, RESP_OKAY, "COEF_A write without a reset");
    edges = is_read ? int'(read_answer_edge - read_accept_edge) : int'(write_answer_edge - write_accept_edge);
  endtask

  function automatic string answer_text(bit is_read, logic [1:0] resp, logic [31:0] data);
    string name;
    if (resp === RESP_OKAY) name = "OKAY";
    else if (resp === RESP_SLVERR) name = "SLVERR";
    else name = $sformatf("%b", resp);
    if (is_read) return $sformatf("%s and %h", name, data);
    return name;
  endfunction

  // Pull rst_n for a number of clk cycles from a given edge after the handshake of a COEF_A transfer
  task automatic reset_meets_transfer(input bit is_read, input int offset, input int length, inout int caught,
                                      inout int answered, inout int on_axi);
    int id;
    int after_id;
    logic [1:0] resp;
    logic [31:0] data;
    longint accept;
    longint answer;
    string kind;
    string edge_kind;
    string what;

    // Load a known value
    write_expect(ADDR_COEF_A, COEF_LOADED, 4'hF, RESP_OKAY, "COEF_A load before the reset");
    read_expect(ADDR_COEF_A, COEF_LOADED & COEF_MASK, 32'hFFFF_FFFF, "COEF_A load before the reset");

    // Start the transfer with the reset armed
    placed_reset_edge = -1;
    reset_armed_read = is_read;
    reset_armed_offset = offset;
    reset_armed_length = length;
    reset_armed = 1'b1;
    id = is_read ? queue_read(ADDR_COEF_A, 0) : queue_write(ADDR_COEF_A, COEF_CAUGHT, 4'hF, 0, 0);

    // Queue a read at the edge record where the reset reaches the slave
    // The read is then offered from the next drive tick on, so it waits at the slave through the whole reset.
    for (int i = 0; i < REACH_WAIT; i++) begin
      if (placed_reset_edge >= 0 && reset_first_edge == placed_reset_edge && edge_now >= reset_reach_edge) break;
      @(edge_now);
    end
    after_id = queue_read(ADDR_COEF_A, 0);
    axi_wait(id);

    // Judge the answer against the edge at which the reset reached the slave
    accept = is_read ? read_accept_edge : write_accept_edge;
    answer = is_read ? read_answer_edge : write_answer_edge;
    resp = result_resp[id % 256];
    data = is_read ? result_data[id % 256] : 32'h0;
    if (is_read) kind = "read";
    else kind = "write";
    if (reset_first_axi) edge_kind = "an axi_clk edge";
    else edge_kind = "between axi_clk edges";
    what = $sformatf("%s of COEF_A, rst_n low for %0d from handshake+%0d (%s), at the slave from handshake+%0d", kind,
                     length, offset, edge_kind, reset_reach_edge - accept);
    if (placed_reset_edge < 0 || reset_first_edge != accept + offset || edge_now < reset_reach_edge ||
        answer <= accept) begin
      fail($sformatf("bench: %s: reset not placed as asked (first low at handshake+%0d, answer at handshake+%0d)", what,
                     reset_first_edge - accept, answer - accept));
    end else if (answer < reset_reach_edge) begin
      answered++;
      if (resp !== RESP_OKAY || data !== (is_read ? COEF_LOADED & COEF_MASK : 32'h0)) begin
        fail($sformatf("%s: answered at handshake+%0d, before the reset, with %s, expected %s", what, answer - accept,
                       answer_text(is_read, resp, data), answer_text(is_read, RESP_OKAY, COEF_LOADED & COEF_MASK)));
      end
    end else begin
      caught++;
      if (resp !== RESP_SLVERR || data !== 32'h0) begin
        fail($sformatf("%s: answered at handshake+%0d with %s, expected %s", what, answer - accept,
                       answer_text(is_read, resp, data), answer_text(is_read, RESP_SLVERR, 32'h0)));
      end
    end
    if (reset_first_axi) on_axi++;

    // Take the read queued in the reset, then STATUS during the pattern clear
    axi_wait(after_id);
    if (result_resp[after_id % 256] !== RESP_OKAY || result_data[after_id % 256] !== 32'h0) begin
      fail($sformatf("%s: read of COEF_A queued in the reset gave %s, expected %s", what,
                     answer_text(1'b1, result_resp[after_id % 256], result_data[after_id % 256]),
                     answer_text(1'b1, RESP_OKAY, 32'h0)));
    end
    read_expect(ADDR_STATUS, STATUS_PAT_BUSY, 32'hFFFF_FFFF, {what, ": STATUS after the reset"});
    placed_reset_length = 0;
  endtask

  task automatic run_reset_meets_axi();
    int read_edges;
    int write_edges;
    int last_offset;
    int cases;
    int caught;
    int answered;
    int on_axi;
    start_run();
    edge_watch = 1'b1;

    progress("COEF_A read and write without a reset");
    transfer_edges(1'b1, read_edges);
    transfer_edges(1'b0, write_edges);
    last_offset = (read_edges > write_edges ? read_edges : write_edges) + 1;
    progress($sformatf("read answered at handshake+%0d, write at handshake+%0d", read_edges, write_edges));

    progress($sformatf("rst_n low for 1 to 4 cycles from each edge handshake+0 to handshake+%0d of a read and a write",
                       last_offset));
    cases = 0;
    caught = 0;
    answered = 0;
    on_axi = 0;
    for (int length = 1; length <= 4; length++) begin
      for (int offset = 0; offset <= last_offset; offset++) begin
        reset_meets_transfer(1'b1, offset, length, caught, answered, on_axi);
        reset_meets_transfer(1'b0, offset, length, caught, answered, on_axi);
        cases += 2;
      end

      // Let the pattern clear end
      wait_clear();
      read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the pattern clear");
      progress($sformatf("rst_n low for %0d: %0d cases run, %0d caught by the reset, %0d answered before it", length,
                         cases, caught, answered));
    end
    progress($sformatf("rst_n first low on an axi_clk edge in %0d cases, between axi_clk edges in %0d", on_axi,
                       cases - on_axi));
    if (caught == 0 || answered == 0) begin
      fail($sformatf("bench: the cases did not reach both outcomes (%0d caught, %0d answered)", caught, answered));
    end
    edge_watch = 1'b0;
  endtask

  task automatic small_pattern_pass(input int last, input int window, input int frames, input int step);
    set_period(last);
    set_setting(ADDR_PAT_STEP, 32'(step));
    cycles(2 * (last + 1) + 10);
    pattern_pass_sweeps(window, frames, 511, 3000);
    cycles(4 * (last + 1) + 20);
  endtask

  task automatic run_pattern_port();
    logic [1:0] resp;
    logic [31:0] status;
    int attempts;
    longint sweep_end;
    bit accepted;
    logic [63:0] value;
    reset_both(16);

    progress("PAT_SET and PASS refused during the pattern clear after reset, PASS accepted after it");
    write_refused(ADDR_PAT_SET, 32'd3, "PAT_SET during the clear");
    write_refused(ADDR_PASS, 32'd0, "PASS during the clear");
    read_status(status);
    if (status[1:0] !== 2'b00 || status[15:8] !== 8'hFF) begin
      fail($sformatf("STATUS %h after a PASS during the clear, expected PAT_BUSY only", status));
    end
    read_expect(ADDR_PASS, 32'h0, 32'hFFFF_FFFF, "PASS after a refused PASS during the clear");
    wait_clear();
    axi_write(ADDR_PASS, 32'd0, 4'hF, resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("PASS after the clear answered %b", resp));
    end else begin
      mirror_start(0, 0);
      feed_random_sweep(100, SWEEP_MISS, 8);
      wait_monitor_empty();
      wait_pass_end(2000);
      clear_status();
    end
    random_traffic(100, 40);

    progress("sets land and read back through the data path");
    pat_set(0, 1, 0, 64'h7F80_017F_8001_7F80);
    pat_set(3, 0, 3, 64'h8080_8080_7F7F_7F7F);
    pat_set(2, 1, 1, {$urandom, $urandom});

    progress("adds at P = 4 over the whole period, four sweeps of samples up to full scale");
    small_pattern_pass(3, 0, 2, 32'hC0);
    progress("adds at P = 2, window 1, one sweep");
    small_pattern_pass(1, 1, 0, 32'hFF);

    progress("a set in the first cycle the host can after a pattern pass (P = 8)");
    set_period(7);
    cycles(40);
    start_pass(1'b0, 0, 0);
    feed_random_sweep(300, SWEEP_CLEAN, 0);
    wait_monitor_empty();
    mirror_pattern_adds();
    attempts = 0;
    accepted = 1'b0;
    set_setting(ADDR_PAT_DATA_HI, 32'h5A5A_5A5A);
    while (!accepted && attempts < 200) begin
      value = {32'h5A5A_5A5A, 32'(attempts) * 32'h0101_0101 + 32'h0302_0100};
      set_setting(ADDR_PAT_DATA_LO, value[31:0]);
      pat_expect(3, 1, 7, value);
      axi_write(ADDR_PAT_SET, pat_set_command(3, 1, 7), 4'hF, resp);
      attempts++;
      if (resp === RESP_OKAY) begin
        accepted = 1'b1;
      end else if (resp === RESP_SLVERR) begin
        pat_count[3][1][7]--;
      end else begin
        fail($sformatf("PAT_SET answered %b", resp));
      end
    end
    progress($sformatf("PAT_SET accepted at attempt %0d", attempts));
    if (attempts < 2) fail("PAT_SET was accepted while the pass was still busy");
    if (!accepted) fail("PAT_SET never accepted after the pass");
    read_status(status);
    if (status[1:0] !== 2'b00 || status[15:8] !== 8'h00) fail($sformatf("STATUS %h after an accepted PAT_SET", status));
    cycles(SETTLE_CYCLES);
    mirror_pattern_commit();
    pat_commit(3, 1, 7, value);
    cycles(60);

    // Start the early frames a full frame ahead of the pass, so that no read of phases 124 to 127 can meet an add.
    // Shift the start of each pass by three AXI cycles against the period. In one of them the read of the first
    // window word falls between the first two adds, so memory 0 completes a period ahead of memory 1.
    progress("pattern passes at P = 64, window 62, started at every sixth cycle of the period");
    set_period(63);
    set_setting(ADDR_PAT_STEP, 32'h40);
    for (int start = 0; start < 64; start += 6) begin
      while (phase_prev != start) core_tick();
      pattern_pass_sweeps(62, 0, 200, 3000);
    end

    progress("early frames every 100 cycles: adds at phases 124 to 127 time out");
    clear_status();
    set_period(127);
    frame_every = 100;
    cycles(140);
    start_pass(1'b0, 124, 0);
    feed_random_sweep(300, SWEEP_CLEAN, 0);
    wait_monitor_empty();
    sweep_end = cyc;
    wait_pass_end(4000);
    frame_every = 0;
    progress($sformatf("pass ended %0d cycles after its last monitor cycle", cyc - sweep_end));
    if (cyc - sweep_end < 4 * 256 || cyc - sweep_end > 1400) begin
      fail($sformatf("four adds per memory that time out took %0d cycles, expected 4 x 256 and a little more",
                     cyc - sweep_end));
    end
    read_status(status);
    if (!status[18]) fail($sformatf("PAT_TIMEOUT_DROP not set after adds that were never read (STATUS %h)", status));
    if (!status[16]) fail("FRAME_MISALIGN not set after early frames");
    if (status[17]) fail("PAT_RANGE_DROP set without a change of P");
    clear_status();
    cycles(300);

    progress("P falls to 116 while adds at window 112 wait behind early frames");
    frame_every = 100;
    start_pass(1'b0, 112, 0);
    feed_random_sweep(300, SWEEP_CLEAN, 0);
    wait_monitor_empty();
    cycles(30);
    read_status(status);
    if (status[15:8] == 8'h00) fail("bench: no add pending before the change of P");
    set_period(115);
    read_status(status);
    if (!status[18]) fail($sformatf("pending adds not dropped at once by a change of P (STATUS %h)", status));
    wait_pass_end(6000);
    frame_every = 0;
    read_status(status);
    if (!status[17]) fail($sformatf("PAT_RANGE_DROP not set by adds beyond the new P (STATUS %h)", status));
    progress($sformatf("STATUS after the pass: %h", status));
    clear_status();
    cycles(300);

    held_add_pass();
    stop_traffic();
  endtask

  // Hold the first add of a pass back with early frames for 140 to 200 cycles, well inside the 256-cycle timeout,
  // and then let the phase reach its address. The add must still be written back. Frames every 32 words keep the
  // phase below 32, so the window words 70 and 71 at P = 72 are not read until the frames stop.
  task automatic held_add_pass();
    logic [31:0] status;
    longint start;
    longint seen;
    longint released;
    progress("an add held back by early frames for 140 to 200 cycles, then read, is written back");
    set_period(71);
    clear_status();
    frame_every = 32;
    cycles(100);
    start_pass(1'b0, 70, 0);
    feed_random_sweep(300, SWEEP_CLEAN, 0);
    wait_monitor_empty();
    mirror_pattern_adds();

    // Find the acceptance of the first add, to slice 0 memory 0
    start = cyc;
    do begin
      read_status(status);
    end while (!status[8] && cyc - start < 2000);
    seen = cyc;
    if (!status[8]) fail($sformatf("no add pending at slice 0 memory 0 after the sweep (STATUS %h)", status));

    // Stop the frames at a phase 0 at least 64 cycles later, so that word 70 is read about 74 cycles after that
    while (cyc < seen + 64 || phase_prev != 0) core_tick();
    frame_every = 0;
    released = cyc;
    read_status(status);
    if (!status[8]) fail($sformatf("add at slice 0 memory 0 no longer pending when the frames stop (STATUS %h)", status));
    progress($sformatf("frames stopped %0d cycles after the add was seen pending", released - seen));

    wait_pass_end(3000);
    mirror_pattern_commit();
    read_status(status);
    if (status[18]) fail($sformatf("PAT_TIMEOUT_DROP set by an add read within 256 cycles (STATUS %h)", status));
    if (status[17]) fail($sformatf("PAT_RANGE_DROP set by adds below P (STATUS %h)", status));
    if (!status[16]) fail("FRAME_MISALIGN not set after early frames");
    clear_status();
    cycles(3 * 72);
  endtask

  task automatic play_pattern_file();
    logic [95:0] entry;
    logic [63:0] wanted;
    int s;
    int m;
    int a;
    progress("pattern pass vectors from the reference model");
    set_period(int'(pp_config[1]));
    set_setting(ADDR_PAT_STEP, pp_config[4]);
    for (int i = 0; i < int'(pp_config[5]); i++) pat_set_entry(pp_sets[i]);
    cycles(100);
    start_pass(1'b0, int'(pp_config[2]), int'(pp_config[3]));
    feed_file_sweeps(1'b0, int'(pp_config[6]));
    wait_monitor_empty();
    mirror_pattern_adds();

    // Compare the mirror with the model's words
    for (int i = 0; i < int'(pp_config[7]); i++) begin
      entry = pp_after[i];
      s = int'(entry[73:72]);
      m = int'(entry[74]);
      a = int'(entry[70:64]);
      wanted = pat_cand[s][m][a][pat_count[s][m][a] - 1];
      if (wanted !== entry[63:0]) begin
        fail($sformatf("bench mirror and model disagree on pattern word %0d/%0d/%0d: %h and %h", s, m, a, wanted,
                       entry[63:0]));
      end
    end
    wait_pass_end(4000);
    for (int i = 0; i < int'(pp_config[7]); i++) begin
      entry = pp_after[i];
      pat_commit(int'(entry[73:72]), int'(entry[74]), int'(entry[70:64]), entry[63:0]);
    end
    cycles(3 * int'(pp_config[1]) + 10);
  endtask

  task automatic run_pattern_pass();
    int initial_error;
    int error;
    int worst;
    int length;
    start_run();
    random_traffic(100, 32);
    play_pattern_file();

    progress("closed loop at P = 96, window 88 (cut to 8 words), live traffic");
    reset_both(8);
    wait_clear();
    random_traffic(100, 8);
    set_period(95);
    set_setting(ADDR_PAT_STEP, 32'h60);
    length = 8;
    initial_error = pattern_error_sum(88, length, worst);
    cycles(200);
    progress("pass 1, with a coefficient write that must be accepted and a PAT_STEP write for pass 2");
    start_pass(1'b0, 88, 3);
    set_coef_register(1'b0, 32'h0000_0003, 4'hF);
    set_setting(ADDR_PAT_STEP, 32'h80);
    for (int i = 0; i < 8; i++) feed_model_sweep(1'b0, 0);
    finish_pattern_pass(8000);
    error = pattern_error_sum(88, length, worst);
    progress($sformatf("pattern error after pass 1: mean %0.2f, worst %0d, from mean %0.2f",
                       real'(error) / (64.0 * length), worst, real'(initial_error) / (64.0 * length)));
    if (real'(error) > 0.35 * real'(initial_error)) fail("pattern pass 1 did not reduce the error to 35%");
    set_coef(32'h0, 32'h0);
    cycles(150);
    progress("pass 2");
    pattern_pass_sweeps(88, 3, 0, 8000);
    error = pattern_error_sum(88, length, worst);
    progress($sformatf("pattern error after pass 2: mean %0.2f, worst %0d", real'(error) / (64.0 * length), worst));
    if (real'(error) > 0.15 * real'(initial_error)) fail("pattern pass 2 did not reduce the error to 15%");
    if (worst > 10) fail($sformatf("pattern error of %0d after two passes", worst));
    cycles(200);
    stop_traffic();
  endtask

  // Accept the coefficients of a pass as a second set until it has ended, then read them back
  task automatic expect_coef_load(input logic [31:0] new_a, input logic [31:0] new_b);
    coef_a_cand[1] = new_a;
    coef_b_cand[1] = new_b;
    coef_count = 2;
  endtask

  task automatic check_coef_load(input logic [31:0] new_a, input logic [31:0] new_b);
    cycles(SETTLE_CYCLES);
    read_expect(ADDR_COEF_A, new_a, 32'hFFFF_FFFF, "COEF_A after the coefficient pass");
    read_expect(ADDR_COEF_B, new_b, 32'hFFFF_FFFF, "COEF_B after the coefficient pass");
    coef_a_cand[0] = new_a;
    coef_b_cand[0] = new_b;
    coef_count = 1;
  endtask

  // Run a coefficient pass on the sweeps of the vector file, the channel model or the training words, and check
  // its result
  typedef enum int {MONITOR_FILE, MONITOR_CHANNEL, MONITOR_TRAINING} monitor_source_t;

  task automatic coef_pass_checked(input int window, input int frames, input monitor_source_t source, input int bias,
                                   input bit try_write, input int gain_during = -1, input int shift_during = -1);
    logic [31:0] new_a;
    logic [31:0] new_b;
    start_pass(1'b1, window, frames);
    if (try_write) begin
      write_refused(ADDR_COEF_A, 32'h0000_1111, "COEF_A write during a coefficient pass");
      write_refused(ADDR_COEF_B, 32'h0000_2222, "COEF_B write during a coefficient pass");
      read_expect(ADDR_COEF_A, coef_a_cand[0], 32'hFFFF_FFFF, "COEF_A unchanged by a refused write");
      read_expect(ADDR_COEF_B, coef_b_cand[0], 32'hFFFF_FFFF, "COEF_B unchanged by a refused write");
    end

    // Write settings during the pass, which take effect at the next one
    if (gain_during >= 0) set_setting(ADDR_MON_GAIN, 32'(gain_during));
    if (shift_during >= 0) set_setting(ADDR_COEF_SHIFT, 32'(shift_during));
    if (gain_during >= 0 || shift_during >= 0) begin
      read_expect(ADDR_STATUS, STATUS_PASS_BUSY, STATUS_PASS_BUSY, "pass still busy after the setting writes");
      check_registers("written during a coefficient pass");
    end

    case (source)
      MONITOR_FILE: feed_file_sweeps(1'b1, int'(cp_config[10]));
      MONITOR_CHANNEL: for (int i = 0; i < (1 << frames); i++) feed_model_sweep(1'b0, 0);
      default: for (int i = 0; i < (1 << frames); i++) feed_model_sweep(1'b1, bias);
    endcase
    wait_monitor_empty();
    mirror_lms(mirror_gain, mirror_shift, new_a, new_b);
    if (source == MONITOR_FILE && (new_a !== cp_config[8] || new_b !== cp_config[9])) begin
      fail($sformatf("bench mirror and model disagree on the coefficients: %h %h and %h %h", new_a, new_b,
                     cp_config[8], cp_config[9]));
    end
    expect_coef_load(new_a, new_b);
    wait_pass_end(8000);
    check_coef_load(new_a, new_b);
  endtask

  task automatic run_coef_pass();
    int error;
    int worst;
    int c;
    logic [31:0] truth_a;
    logic [31:0] truth_b;
    start_run();

    progress("coefficient pass vectors from the reference model, with refused COEF writes");
    set_period(int'(cp_config[1]));
    for (int p = 0; p < 128; p++) training[p] = p <= int'(cp_config[1]) ? cp_training[p] : '0;
    set_setting(ADDR_MON_GAIN, cp_config[4]);
    set_setting(ADDR_COEF_SHIFT, cp_config[5]);
    set_coef(cp_config[6], cp_config[7]);
    traffic = TRAFFIC_TRAINING;
    cycles(60);
    coef_pass_checked(int'(cp_config[2]), int'(cp_config[3]), MONITOR_FILE, 0, 1'b1);
    cycles(60);

    progress("closed loop at P = 16: a pattern pass on live traffic");
    random_traffic(100, 8);
    set_period(15);
    set_coef(32'h0, 32'h0);
    set_setting(ADDR_PAT_STEP, 32'h80);
    cycles(60);
    pattern_pass_sweeps(8, 3, 0, 8000);
    error = pattern_error_sum(8, 8, worst);
    progress($sformatf("pattern error after the pattern pass: mean %0.2f, worst %0d", real'(error) / 512.0, worst));

    progress("two coefficient passes on a repeating training sequence");
    set_training(16, 80);
    traffic = TRAFFIC_TRAINING;
    set_setting(ADDR_MON_GAIN, 32'h20);
    set_setting(ADDR_COEF_SHIFT, 32'd10);
    cycles(80);
    for (int pass_index = 0; pass_index < 2; pass_index++) begin
      coef_pass_checked(8, 0, MONITOR_CHANNEL, 0, 1'b0);
      progress($sformatf("coefficients after pass %0d: COEF_A %h, COEF_B %h", pass_index + 1, coef_a_cand[0],
                         coef_b_cand[0]));
      cycles(80);
    end
    truth_a = crosstalk_register(0);
    truth_b = crosstalk_register(1);
    for (int k = 0; k < KERNELS; k++) begin
      for (int d = 0; d < 2; d++) begin
        c = coef_of(coef_a_cand[0], coef_b_cand[0], k, d) - coef_of(truth_a, truth_b, k, d);
        if (c > 8 || c < -8) begin
          fail($sformatf("coefficient %0d of sub-DAC %0d is %0d away from the channel's crosstalk", k, d, c));
        end
      end
    end

    progress("a coefficient pass at P = 1 ends");
    set_period(0);
    set_training(1, 100);
    cycles(40);
    coef_pass_checked(0, 1, MONITOR_CHANNEL, 0, 1'b0);
    cycles(40);

    progress("exact coefficient passes at P = 4 with COEF_SHIFT 0: a residual of 0 or 1, then of 60 and -60");
    set_period(3);
    set_training(4, 64);
    set_setting(ADDR_MON_GAIN, 32'h10);
    set_setting(ADDR_COEF_SHIFT, 32'd0);
    cycles(40);
    coef_pass_checked(2, 0, MONITOR_TRAINING, 0, 1'b0);
    progress($sformatf("coefficients after a residual of 0 or 1: COEF_A %h, COEF_B %h", coef_a_cand[0],
                       coef_b_cand[0]));
    set_training(4, 64, 1'b1);
    cycles(40);
    coef_pass_checked(2, 1, MONITOR_TRAINING, 60, 1'b0);
    if (coef_a_cand[0] !== ({4{8'h7F}} & COEF_MASK) || coef_b_cand[0] !== ({4{8'h7F}} & COEF_MASK)) begin
      fail($sformatf("coefficients %h %h after a large positive step, expected both at 127", coef_a_cand[0],
                     coef_b_cand[0]));
    end
    coef_pass_checked(2, 1, MONITOR_TRAINING, -60, 1'b0);
    if (coef_a_cand[0] !== ({4{8'h80}} & COEF_MASK) || coef_b_cand[0] !== ({4{8'h80}} & COEF_MASK)) begin
      fail($sformatf("coefficients %h %h after a large negative step, expected both at -128", coef_a_cand[0],
                     coef_b_cand[0]));
    end
    cycles(40);

    progress("MON_GAIN and COEF_SHIFT written during a coefficient pass take effect at the next pass");
    set_coef(32'h0, 32'h0);
    set_setting(ADDR_MON_GAIN, 32'h10);
    set_setting(ADDR_COEF_SHIFT, 32'd6);
    cycles(40);
    coef_pass_checked(2, 0, MONITOR_TRAINING, 2, 1'b0, 32'h30, 12);
    progress($sformatf("coefficients with the settings of the start: COEF_A %h, COEF_B %h", coef_a_cand[0],
                       coef_b_cand[0]));
    coef_pass_checked(2, 0, MONITOR_TRAINING, 2, 1'b0);
    progress($sformatf("coefficients with the settings written: COEF_A %h, COEF_B %h", coef_a_cand[0],
                       coef_b_cand[0]));
    cycles(40);
    stop_traffic();
  endtask

  task automatic sweep_error_case(input bit op, input sweep_fault_t fault, input int fault_offset, input string what);
    logic [31:0] status;
    progress(what);
    start_pass(op, 20, 1);
    feed_random_sweep(400, SWEEP_CLEAN, 0);
    feed_random_sweep(400, fault, fault_offset);
    feed_random_sweep(400, SWEEP_CLEAN, 0);
    wait_monitor_empty();
    wait_pass_end(3000);
    read_status(status);
    if (!status[19]) fail($sformatf("%s: SWEEP_ERROR not set (STATUS %h)", what, status));
    read_expect(ADDR_COEF_A, coef_a_cand[0], 32'hFFFF_FFFF, {what, ": COEF_A unchanged"});
    read_expect(ADDR_COEF_B, coef_b_cand[0], 32'hFFFF_FFFF, {what, ": COEF_B unchanged"});
    cycles(100);
    clear_status();
  endtask

  task automatic run_sweep_error();
    logic [31:0] status;
    start_run();
    random_traffic(100, 60);
    set_period(31);
    set_coef(32'h0000_0C0C & COEF_MASK, 32'h0000_F4F4 & COEF_MASK);
    pat_set(1, 1, 22, {$urandom, $urandom});
    set_setting(ADDR_MON_GAIN, 32'h20);
    set_setting(ADDR_COEF_SHIFT, 32'd8);
    cycles(80);
    clear_status();
    sweep_error_case(1'b0, SWEEP_MISS, 64 * 3 + 8, "pattern pass, a missed mon_valid in sweep 1");
    sweep_error_case(1'b0, SWEEP_EXTRA, 64 * 5 + 12, "pattern pass, a repeated monitor cycle in sweep 1");
    sweep_error_case(1'b0, SWEEP_LOW_BITS, 64 * 4 + 16, "pattern pass, mon_phase[1:0] = 2 in one cycle of sweep 1");

    progress("pattern pass whose sweep 1 opens on a cycle with mon_phase[1:0] = 2: sweeps 0 and 2 count");
    set_setting(ADDR_PAT_STEP, 32'h80);
    start_pass(1'b0, 20, 1);
    feed_random_sweep(400, SWEEP_CLEAN, 0);
    feed_random_sweep(400, SWEEP_UNOPENED, 0);
    feed_random_sweep(400, SWEEP_CLEAN, 0);
    wait_monitor_empty();
    mirror_pattern_adds();
    wait_pass_end(4000);
    read_status(status);
    if (status[19:17] !== 3'b000) begin
      fail($sformatf("STATUS %h after a sweep that never opened, which the specification ignores", status));
      mirror_pattern_revert();
    end else begin
      mirror_pattern_commit();
    end
    clear_status();
    cycles(80);

    set_training(32, 80);
    traffic = TRAFFIC_TRAINING;
    cycles(80);
    sweep_error_case(1'b1, SWEEP_REOPEN, 64 * 2 + 4, "coefficient pass, offset 0 again inside sweep 1");
    sweep_error_case(1'b1, SWEEP_MISS, 64 * 11 + 60, "coefficient pass, the last cycle of sweep 1 missed");
    traffic = TRAFFIC_RANDOM;
    cycles(100);
    stop_traffic();
  endtask

  // Pass completion flag

  // Write PASS and start the estimator mirror, without the wait of start_pass
  task automatic begin_pass(input bit op, input int window);
    logic [31:0] command;
    command = 32'(window) | (32'(op) << 16);
    write_expect(ADDR_PASS, command, 4'hF, RESP_OKAY, "PASS");
    shadow_pass = command;
    mirror_start(window, 0);
  endtask

  // Clear PASS_DONE as firmware does before a PASS write
  task automatic clear_pass_done(input string what);
    write_expect(ADDR_STATUS, STATUS_PASS_DONE, 4'b0100, RESP_OKAY, {what, ": PASS_DONE clear"});
    read_expect(ADDR_STATUS, 32'h0, STATUS_PASS_DONE | STATUS_PASS_BUSY, {what, ": STATUS after the PASS_DONE clear"});
  endtask

  task automatic expect_pass_done(input bit value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[20] !== value) fail($sformatf("%s: PASS_DONE %b, expected %b (STATUS %h)", what, status[20], value, status));
  endtask

  // Queue STATUS reads back to back, so that they run on while the monitor is fed
  task automatic queue_status_reads(input int count);
    train_length = count;
    for (int i = 0; i < count; i++) train_ids[i] = queue_read(ADDR_STATUS, 0);
  endtask

  // Judge one STATUS read taken between an accepted PASS write and the next clear of PASS_DONE
  function automatic void check_done_read(logic [31:0] status, logic [1:0] resp, string what, inout bit ended);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("%s: STATUS read answered %b", what, resp));
    end else if (status[0] !== 1'b1 && status[20] !== 1'b1) begin
      fail($sformatf("%s: STATUS %h shows neither PASS_BUSY nor PASS_DONE", what, status));
    end else if (status[0] === 1'b1 && status[20] === 1'b1) begin
      fail($sformatf("%s: STATUS %h shows PASS_DONE while PASS_BUSY is still set", what, status));
    end else if (ended && status[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h shows PASS_BUSY again after the pass ended", what, status));
    end
    if (status[0] === 1'b0) ended = 1'b1;
  endfunction

  // Take the queued reads, then read on back to back until the pass has ended
  task automatic finish_status_reads(input string what, input int limit);
    logic [31:0] status;
    logic [1:0] resp;
    bit ended;
    int busy_reads;
    int reads;
    longint start;
    ended = 1'b0;
    busy_reads = 0;
    reads = 0;
    for (int i = 0; i < train_length; i++) begin
      axi_wait(train_ids[i]);
      check_done_read(result_data[train_ids[i] % 256], result_resp[train_ids[i] % 256], what, ended);
      reads++;
      if (!ended) busy_reads++;
    end
    start = cyc;
    while (!ended && cyc - start < limit) begin
      axi_read(ADDR_STATUS, status, resp);
      check_done_read(status, resp, what, ended);
      reads++;
      if (!ended) busy_reads++;
    end
    train_length = 0;
    if (!ended) fail($sformatf("%s: pass did not end within %0d cycles", what, limit));
    if (busy_reads == 0) fail($sformatf("%s: no STATUS read saw the pass busy", what));
    progress($sformatf("%s: %0d STATUS reads, PASS_BUSY in the first %0d", what, reads, busy_reads));
  endtask

  // Pattern pass of one sweep, with STATUS read back to back from the PASS write on
  task automatic pattern_pass_reads(input int window, input int delay);
    begin_pass(1'b0, window);
    queue_status_reads(TRAIN_READS);
    cycles(8 + delay);
    feed_random_sweep(200, SWEEP_CLEAN, 0);
    mirror_pattern_adds();
    finish_status_reads($sformatf("pattern pass, sweep %0d cycles later", delay), 3000);
    mirror_pattern_commit();
  endtask

  // Coefficient pass of one sweep on the training words, read in the same way
  task automatic coef_pass_reads(input int window, input int delay);
    logic [31:0] new_a;
    logic [31:0] new_b;
    begin_pass(1'b1, window);
    queue_status_reads(TRAIN_READS);
    cycles(8 + delay);
    feed_model_sweep(1'b1, 2);
    mirror_lms(mirror_gain, mirror_shift, new_a, new_b);
    expect_coef_load(new_a, new_b);
    finish_status_reads($sformatf("coefficient pass, sweep %0d cycles later", delay), 3000);
    check_coef_load(new_a, new_b);
  endtask

  // Sweep-error pass with PASS_DONE clears queued back to back around its end
  // The clears go first and the faulty sweep follows a given number of core cycles later. AXI writes are performed
  // on every other core cycle only, so a delay counted in core cycles is what moves the pass end across them.
  task automatic clears_around_end(input int window, input int delay);
    int ids [CLEAR_WRITES];
    logic [31:0] status;
    begin_pass(1'b0, window);
    cycles(8);
    for (int i = 0; i < CLEAR_WRITES; i++) ids[i] = queue_write(ADDR_STATUS, STATUS_PASS_DONE, 4'b0100, 0, 0);
    cycles(delay);
    feed_random_sweep(100, SWEEP_REOPEN, 4);
    for (int i = 0; i < CLEAR_WRITES; i++) begin
      axi_wait(ids[i]);
      if (result_resp[ids[i] % 256] !== RESP_OKAY) fail($sformatf("PASS_DONE clear answered %b", result_resp[ids[i] % 256]));
    end
    wait_monitor_empty();
    wait_status(STATUS_PASS_BUSY, 32'h0, 500, "sweep-error pass did not end", status);
    if (!status[19]) fail($sformatf("SWEEP_ERROR not set after a reopened sweep (STATUS %h)", status));
    clear_status();
  endtask

  task automatic run_pass_done();
    logic [31:0] status;
    start_run();

    progress("ID and STATUS after reset");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
    // Run every pass at P = 1, so that the datapath reads the window word in every cycle and the pass end moves
    // with the sweep by exactly the delay given, against the every-other-cycle grid of the AXI transfers
    random_traffic(100, 64);
    set_period(0);
    cycles(20);

    progress("a PASS refused for its WINDOW leaves PASS_DONE clear");
    write_refused(ADDR_PASS, 32'd1, "PASS with WINDOW above PERIOD_LAST");
    cycles(100);
    read_expect(ADDR_STATUS, 32'h0, STATUS_PASS_DONE | STATUS_PASS_BUSY, "STATUS after a PASS refused for its WINDOW");

    progress("a PASS refused while busy leaves PASS_DONE clear, and the pass sets it when it ends");
    begin_pass(1'b0, 0);
    write_refused(ADDR_PASS, 32'd0, "PASS while busy");
    read_expect(ADDR_STATUS, STATUS_PASS_BUSY, STATUS_PASS_DONE | STATUS_PASS_BUSY, "STATUS after a PASS refused while busy");
    cycles(8);
    feed_random_sweep(200, SWEEP_CLEAN, 0);
    mirror_pattern_adds();
    wait_pass_end(3000);
    mirror_pattern_commit();

    progress("PASS_DONE kept by a refused PASS, by writes without the strobe of byte 2 and by zeros");
    write_refused(ADDR_PASS, 32'd1, "PASS with WINDOW above PERIOD_LAST");
    expect_pass_done(1'b1, "after a refused PASS");
    write_expect(ADDR_STATUS, STATUS_PASS_DONE, 4'b1011, RESP_OKAY, "PASS_DONE write without the strobe of byte 2");
    expect_pass_done(1'b1, "after a write of 1 with wstrb 1011");
    write_expect(ADDR_STATUS, 32'h0, 4'hF, RESP_OKAY, "STATUS write of zeros");
    expect_pass_done(1'b1, "after a write of zeros");
    clear_status();
    expect_pass_done(1'b1, "after the clear of the other sticky bits");
    write_expect(ADDR_STATUS, STATUS_PASS_DONE, 4'b0100, RESP_OKAY, "PASS_DONE clear with wstrb 0100");
    expect_pass_done(1'b0, "after a write of 1 with wstrb 0100");

    progress($sformatf("pattern passes with STATUS read back to back, sweeps 0 to %0d cycles after the start", OFFSETS - 1));
    for (int delay = 0; delay < OFFSETS; delay++) begin
      clear_pass_done("pattern pass");
      pattern_pass_reads(0, delay);
    end

    progress($sformatf("coefficient passes on training words, read in the same way"));
    set_training(1, 80);
    traffic = TRAFFIC_TRAINING;
    set_setting(ADDR_MON_GAIN, 32'h10);
    set_setting(ADDR_COEF_SHIFT, 32'd9);
    cycles(40);
    for (int delay = 0; delay < OFFSETS; delay++) begin
      clear_pass_done("coefficient pass");
      coef_pass_reads(0, delay);
    end
    progress($sformatf("coefficients after the passes: COEF_A %h, COEF_B %h", coef_a_cand[0], coef_b_cand[0]));

    progress("a pass that ends on a sweep error sets PASS_DONE with SWEEP_ERROR");
    random_traffic(100, 64);
    cycles(20);
    clear_pass_done("sweep-error pass");
    begin_pass(1'b0, 0);
    queue_status_reads(TRAIN_READS);
    cycles(8);
    feed_random_sweep(100, SWEEP_MISS, 20);
    finish_status_reads("sweep-error pass", 3000);
    read_expect(ADDR_STATUS, STATUS_SWEEP_ERROR | STATUS_PASS_DONE, STATUS_SWEEP_ERROR | STATUS_PASS_DONE,
                "STATUS after a sweep-error pass");
    clear_status();

    progress($sformatf("PASS_DONE clears queued around the ends of sweep-error passes, sweeps 0 to %0d cycles later",
                       CLEAR_OFFSETS - 1));
    for (int delay = 0; delay < CLEAR_OFFSETS; delay++) clears_around_end(0, delay);

    progress("axi_rst_n alone keeps PASS_DONE, also when the pass ends during it");
    clear_pass_done("pass across axi_rst_n");
    begin_pass(1'b0, 0);
    cycles(8);
    feed_random_sweep(200, SWEEP_CLEAN, 0);
    mirror_pattern_adds();
    axi_reset_alone(60);
    read_status(status);
    if (status[0]) fail("bench: the pass was still busy after axi_rst_n, so it did not end during the reset");
    wait_pass_end(3000);
    mirror_pattern_commit();
    axi_reset_alone(5);
    expect_pass_done(1'b1, "after axi_rst_n alone");

    progress("rst_n alone clears PASS_DONE");
    core_reset_pulse(4);
    cycles(8);
    read_status(status);
    if (status[20] !== 1'b0 || status[0] !== 1'b0) fail($sformatf("STATUS %h after rst_n, expected PASS_DONE clear", status));
    write_refused(ADDR_PASS, 32'd0, "PASS during the pattern clear");
    wait_clear();
    expect_pass_done(1'b0, "after a PASS refused during the pattern clear");

    progress("a pass abandoned by rst_n never sets PASS_DONE");
    set_period(0);
    cycles(20);
    begin_pass(1'b0, 0);
    cycles(20);
    core_reset_pulse(4);
    cycles(8);
    read_expect(ADDR_STATUS, 32'h0, STATUS_PASS_DONE | STATUS_PASS_BUSY, "STATUS after rst_n in a pass");
    wait_clear();
    cycles(200);
    read_expect(ADDR_STATUS, 32'h0, STATUS_PASS_DONE | STATUS_PASS_BUSY | STATUS_PAT_BUSY, "STATUS well after rst_n in a pass");

`ifdef XTC_WHITE_BOX
    progress($sformatf("register file probe: %0d pass ends, %0d with a PASS_DONE clear in the same cycle", probe_ends,
                       probe_hits));
    if (probe_hits == 0) fail("no PASS_DONE clear landed in the cycle of a pass end, so set against clear was not tested");
`else
    progress("set against clear in the pass-end cycle is judged only in the build with XTC_WHITE_BOX");
`endif
    stop_traffic();
  endtask

  task automatic run_pass_through();
    start_run();
    progress("random pass_in for 1500 cycles, with and without traffic");
    cycles(500);
    random_traffic(50, 128);
    cycles(1000);
    stop_traffic();
    if (pass_checked < 1400) fail($sformatf("only %0d pass-through words checked", pass_checked));
  endtask

`ifdef XTC_WHITE_BOX
  // Register file probe
  // Look at PASS_DONE in the register file cycle by cycle, because the ports cannot place a clear in the cycle in
  // which a pass ends. The probe samples on the bench grid, between edges, like every other check here.
  int probe_ends = 0;
  int probe_hits = 0;

  initial begin
    bit known;
    bit live_before;
    bit busy_before;
    bit done_before;
    bit clear_before;
    bit done_now;
    wait (clock_ready);
    known = 1'b0;
    forever begin
      core_tick();
      done_now = dut.u_register_file.status_word[20];
      if (known && live_before) begin
        if (busy_before && !dut.u_register_file.pass_busy) begin
          probe_ends++;
          if (clear_before) probe_hits++;
          if (done_now !== 1'b1) begin
            fail($sformatf("probe: PASS_DONE %b after the edge at which PASS_BUSY fell (clear in that cycle %b)",
                           done_now, clear_before));
          end
        end else if (!done_before && done_now !== 1'b0) begin
          fail("probe: PASS_DONE set at an edge at which PASS_BUSY did not fall");
        end else if (done_before && clear_before && done_now !== 1'b0) begin
          fail("probe: PASS_DONE kept after a clear with the strobe of byte 2");
        end else if (done_before && !clear_before && done_now !== 1'b1) begin
          fail("probe: PASS_DONE cleared without a clear or a core reset");
        end
      end
      live_before = dut.u_register_file.rst_n;
      busy_before = dut.u_register_file.pass_busy;
      done_before = done_now;
      clear_before = dut.u_register_file.write && dut.u_register_file.request_addr == ADDR_STATUS &&
                     dut.u_register_file.request_wstrb[2] && dut.u_register_file.request_wdata[20];
      known = 1'b1;
    end
  end
`endif

  // Vectors and run selection

  task automatic load_vectors();
    $readmemh("tests/cases/datapath_config.hex", dp_config);
    $readmemh("tests/cases/datapath_sets.hex", dp_sets);
    $readmemh("tests/cases/datapath_input.hex", dp_input);
    $readmemh("tests/cases/datapath_output.hex", dp_output);
    $readmemh("tests/cases/pattern_pass_config.hex", pp_config);
    $readmemh("tests/cases/pattern_pass_sets.hex", pp_sets);
    $readmemh("tests/cases/pattern_pass_monitor.hex", pp_monitor);
    $readmemh("tests/cases/pattern_pass_after.hex", pp_after);
    $readmemh("tests/cases/coef_pass_config.hex", cp_config);
    $readmemh("tests/cases/coef_pass_training.hex", cp_training);
    $readmemh("tests/cases/coef_pass_monitor.hex", cp_monitor);
    $readmemh("tests/cases/registers_config.hex", rg_config);
    $readmemh("tests/cases/registers_access.hex", rg_access);
    if (dp_config[0] !== 32'(KERNELS) || pp_config[0] !== 32'(KERNELS) || cp_config[0] !== 32'(KERNELS) ||
        rg_config[0] !== 32'(KERNELS)) begin
      fail("vectors in tests/cases were made for another KERNELS, or are missing; run model/gen_cases.py");
    end
  endtask

  initial begin
    for (int i = 0; i < 16; i++) begin
      hist_word[i] = '0;
      hist_valid[i] = 1'b0;
      hist_phase[i] = -1;
      hist_on[i] = 1'b0;
      hist_cycle[i] = -1;
      hist_file[i] = -1;
    end
    for (int p = 0; p < 128; p++) begin
      last_dac[p] = '0;
      last_dac_cycle[p] = -100000;
      training[p] = '0;
    end
    for (int i = 0; i < 4; i++) pass_hist[i] = '0;
    mirror_reset();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace_axi = $test$plusargs("trace_axi");
    load_vectors();
    progress($sformatf("clk period %0d ps, axi_clk period %0d ps, KERNELS %0d", period_ps, 2 * period_ps, KERNELS));
    started = 1'b1;
  end

  initial begin
    wait (started);
    case (test_name)
      "workload": run_workload();
      "datapath": run_datapath();
      "axi": run_axi();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "reset_meets_axi": run_reset_meets_axi();
      "pattern_port": run_pattern_port();
      "pattern_pass": run_pattern_pass();
      "coef_pass": run_coef_pass();
      "sweep_error": run_sweep_error();
      "pass_done": run_pass_done();
      "pass_through": run_pass_through();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    progress("done");
    finish_run();
  end

endmodule
