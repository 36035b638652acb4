// Canceller slice testbench

`timescale 1ns/1ps

module xtc_slice_tb;

  import xtc_pkg::*;
  import xtc_tb_pkg::*;

  localparam int LATENCY = 5;
  localparam int READ_DELAY = 4;
  localparam int HISTORY = 1024;
  localparam int MAX_REPORTS = 30;
  localparam int CLEAR_CYCLES = 128;
  localparam int TIMEOUT_CYCLES = 256;
  localparam int SET_WINDOW = 4;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  typedef enum int {
    ADD_IDLE,
    ADD_SENT,
    ADD_ACCEPTED,
    ADD_RESOLVED,
    ADD_TIMEOUT,
    ADD_PERIOD_DROP
  } add_state_t;

  typedef enum int {
    SEEN_RANGE_DROP,
    SEEN_OTHER_DROP,
    SEEN_DONE0,
    SEEN_DONE1
  } seen_kind_t;

  typedef struct {
    bit add;
    bit macro;
    int addr;
    logic [PAT_BITS-1:0] data;
  } operation_t;

  typedef struct {
    seen_kind_t kind;
    longint earliest;
    longint latest;
    bit optional;
    string what;
  } expectation_t;

  // A write lands at one edge from first_edge to last_edge
  typedef struct {
    bit macro;
    int addr;
    logic [PAT_BITS-1:0] old_word;
    logic [PAT_BITS-1:0] new_word;
    longint first_edge;
    longint last_edge;
  } write_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [SLICE_BITS-1:0] in_data = '0;
  logic [SAMPLE_BITS-1:0] in_guard_lo = '0;
  logic [SAMPLE_BITS-1:0] in_guard_hi = '0;
  logic in_valid = 1'b0;
  logic [PHASE_BITS-1:0] in_phase = '0;
  logic [SLICE_BITS-1:0] out_data;
  logic out_valid;
  logic [COEF_WIDTH-1:0] coef_data = '0;
  logic pat_valid = 1'b0;
  logic pat_op = 1'b0;
  logic pat_macro = 1'b0;
  logic [PHASE_BITS-1:0] pat_addr = '0;
  logic [PAT_BITS-1:0] pat_data = '0;
  logic [PHASE_BITS-1:0] pat_last = 7'd127;
  logic [1:0] pat_busy;
  logic [1:0] pat_done;
  logic [1:0] pat_drop;
  logic scan_en = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  xtc_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_data     (in_data),
    .in_guard_lo (in_guard_lo),
    .in_guard_hi (in_guard_hi),
    .in_valid    (in_valid),
    .in_phase    (in_phase),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .coef_data   (coef_data),
    .pat_valid   (pat_valid),
    .pat_op      (pat_op),
    .pat_macro   (pat_macro),
    .pat_addr    (pat_addr),
    .pat_data    (pat_data),
    .pat_last    (pat_last),
    .pat_busy    (pat_busy),
    .pat_done    (pat_done),
    .pat_drop    (pat_drop),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  string test_name = "";
  int errors = 0;
  int reports = 0;
  longint cyc = 0;
  longint watchdog_cycles = 12000;
  int period_ps = 941;
  bit clock_ready = 1'b0;
  bit finished = 1'b0;
  event cycle_done;

  // Traffic settings
  int valid_percent = 0;
  int amplitude = 128;
  int extreme_percent = 0;
  int frame_per_mille = 0;
  int phase_limit = 0;
  bit frame_request = 1'b0;
  bit bus_noise = 1'b1;
  logic [COEF_WIDTH-1:0] coef_setting = '0;
  int last_setting = 127;
  int previous_phase = 127;

  // Reset state, with the slice in reset from time 0
  int reset_left = 0;
  bit in_reset = 1'b1;
  longint reset_fall = 0;
  longint reset_rise = -1;
  bit clear_active = 1'b1;
  longint clear_end = -1;
  longint unknown_from = 0;
  longint unknown_until = NEVER;

  // Bus state
  operation_t operations[$];
  longint last_operation = -100;
  longint last_period_change = -100;
  bit hold_for_clear = 1'b0;
  longint last_set [2][128];

  // Words sent, by the cycle that drove them
  logic [SLICE_BITS-1:0] record_data [HISTORY];
  logic [SAMPLE_BITS-1:0] record_lo [HISTORY];
  logic [SAMPLE_BITS-1:0] record_hi [HISTORY];
  logic record_valid [HISTORY];
  int record_phase [HISTORY];
  logic [COEF_WIDTH-1:0] record_coef [HISTORY];

  // Pattern memory reference
  logic [PAT_BITS-1:0] pattern_model [2][128];
  write_t writes[$];

  // Pending adds
  add_state_t add_state [2];
  int add_addr [2];
  logic [PAT_BITS-1:0] add_delta [2];
  longint add_sent [2];
  longint add_accepted [2];
  longint add_written [2];
  longint add_window_start [2];
  longint add_window_end [2];

  expectation_t expectations[$];
  logic [1:0] done_last = 2'b00;

  // Counts for the summary
  int words_checked = 0;
  int words_unchecked = 0;
  int idle_checked = 0;
  int sets_sent = 0;
  int adds_written = 0;
  int range_drops = 0;
  int other_drops = 0;
  int done_toggles = 0;
  int operations_ignored = 0;
  longint valid_out_words = 0;
  longint measure_start = -1;
  longint measure_end = -1;
  longint latency_armed = -1;
  longint first_valid_in = -1;
  int latency_seen = -1;

  initial begin
    for (int m = 0; m < 2; m++) begin
      add_state[m] = ADD_IDLE;
      add_addr[m] = 0;
      add_delta[m] = '0;
      add_sent[m] = 0;
      add_accepted[m] = 0;
      add_written[m] = 0;
      add_window_start[m] = 0;
      add_window_end[m] = 0;
      for (int a = 0; a < 128; a++) begin
        pattern_model[m][a] = '0;
        last_set[m][a] = -100;
      end
    end
    for (int i = 0; i < HISTORY; i++) begin
      record_data[i] = '0;
      record_lo[i] = '0;
      record_hi[i] = '0;
      record_valid[i] = 1'b0;
      record_phase[i] = 0;
      record_coef[i] = '0;
    end
  end

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("ERROR %0.3f ns cycle %0d [%s] %s", $realtime, cyc, test_name, message);
    end
    reports++;
  endfunction

  function automatic void progress(string message);
    $display("[%s] cycle %0d: %s", test_name, cyc, message);
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    $display("[%s] %0d words checked, %0d not judged (pattern being cleared), %0d idle cycles checked",
             test_name, words_checked, words_unchecked, idle_checked);
    $display("[%s] %0d sets, %0d adds written, %0d range drops, %0d other drops, %0d completions, %0d ignored in reset",
             test_name, sets_sent, adds_written, range_drops, other_drops, done_toggles, operations_ignored);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[%s] %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clock
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clock_ready = 1'b1;
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // Drive and sample in the low phase, away from the rising edge
  task automatic tick();
    @(negedge clk);
    #(real'(period_ps / 4) / 1000.0);
  endtask

  // Check this cycle's outputs, then drive the next inputs
  initial begin
    wait (clock_ready);
    forever begin
      tick();
      if (!finished) begin
        cyc++;
        check_outputs();
        check_busy();
        check_events();
        drive();
        -> cycle_done;
        if (cyc > watchdog_cycles) begin
          fail("watchdog: run did not finish");
          finish_run();
        end
      end
    end
  end

  // Stimulus

  function automatic logic [SAMPLE_BITS-1:0] random_sample();
    int value;
    if (int'($urandom_range(0, 99)) < extreme_percent) begin
      case ($urandom_range(0, 3))
        0: value = -128;
        1: value = 127;
        2: value = -127;
        default: value = 126;
      endcase
    end else begin
      value = int'($urandom_range(0, 2 * amplitude - 1)) - amplitude;
    end
    return SAMPLE_BITS'(value);
  endfunction

  function automatic logic [COEF_WIDTH-1:0] random_coefficients(bit extreme);
    logic [COEF_WIDTH-1:0] value;
    value = COEF_WIDTH'({$urandom, $urandom});
    if (extreme) begin
      for (int i = 0; i < 2 * KERNELS; i++) begin
        case ($urandom_range(0, 5))
          0: value[8*i +: 8] = 8'h80;
          1: value[8*i +: 8] = 8'h7F;
          default: ;
        endcase
      end
    end
    return value;
  endfunction

  function automatic logic [PAT_BITS-1:0] random_pattern();
    logic [PAT_BITS-1:0] value;
    value = {$urandom, $urandom};
    for (int j = 0; j < PAT_LANES; j++) begin
      if ($urandom_range(0, 7) == 0) value[8*j +: 8] = ($urandom_range(0, 1) == 0) ? 8'h80 : 8'h7F;
      if (value[8*j +: 8] == 8'h00) value[8*j +: 8] = 8'h01;
    end
    return value;
  endfunction

  function automatic logic [PAT_BITS-1:0] small_deltas(int limit);
    logic [PAT_BITS-1:0] value;
    for (int j = 0; j < PAT_LANES; j++) value[8*j +: 8] = 8'(int'($urandom_range(0, 2 * limit)) - limit);
    return value;
  endfunction

  // Feedthrough of slice 0 from the bench channel
  function automatic logic [PAT_BITS-1:0] feedthrough_word(int macro, int addr);
    logic [PAT_BITS-1:0] value;
    for (int j = 0; j < PAT_LANES; j++) value[8*j +: 8] = 8'(feedthrough(addr, 8 * macro + j));
    return value;
  endfunction

  function automatic logic [PAT_BITS-1:0] add_lanes(logic [PAT_BITS-1:0] word, logic [PAT_BITS-1:0] deltas);
    logic [PAT_BITS-1:0] value;
    for (int j = 0; j < PAT_LANES; j++) value[8*j +: 8] = 8'(sat(lane8(word, j) + lane8(deltas, j), 8));
    return value;
  endfunction

  function automatic void expect_seen(seen_kind_t kind, longint earliest, longint latest, bit optional, string what);
    expectation_t entry;
    entry.kind = kind;
    entry.earliest = earliest;
    entry.latest = latest;
    entry.optional = optional;
    entry.what = what;
    expectations.push_back(entry);
  endfunction

  function automatic seen_kind_t done_kind(int macro);
    return macro == 0 ? SEEN_DONE0 : SEEN_DONE1;
  endfunction

  // Reset, period and bus

  function automatic void apply_reset(longint c);
    if (reset_left > 0) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_fall = c;
        clear_active = 1'b1;
        unknown_from = c + 1;
        unknown_until = NEVER;
        expectations.delete();
        for (int m = 0; m < 2; m++) add_state[m] = ADD_IDLE;
      end
      rst_n = 1'b0;
      reset_left--;
    end else if (in_reset) begin
      in_reset = 1'b0;
      rst_n = 1'b1;
      reset_rise = c;
    end
  endfunction

  // A change of the period is held back while an add is about to be read or dropped
  function automatic bit period_change_safe(longint c);
    if (c - last_operation < 4) return 1'b0;
    for (int m = 0; m < 2; m++) begin
      case (add_state[m])
        ADD_SENT, ADD_TIMEOUT, ADD_PERIOD_DROP: return 1'b0;
        ADD_RESOLVED: if (add_written[m] - 2 >= c) return 1'b0;
        ADD_ACCEPTED: if (c + 8 >= add_accepted[m] + TIMEOUT_CYCLES - 3) return 1'b0;
        default: ;
      endcase
    end
    return 1'b1;
  endfunction

  function automatic void apply_period(longint c);
    bit dropped;
    pat_last = PHASE_BITS'(last_setting);
    last_period_change = c;
    dropped = 1'b0;
    for (int m = 0; m < 2; m++) begin
      if (add_state[m] == ADD_ACCEPTED) begin
        add_state[m] = ADD_PERIOD_DROP;
        add_window_start[m] = c + 1;
        add_window_end[m] = c + 4;
        expect_seen(done_kind(m), c + 1, c + 4, 1'b0, $sformatf("completion of the add to %0d in memory %0d dropped by the period change", add_addr[m], m));
        dropped = 1'b1;
      end
    end
    if (dropped) expect_seen(SEEN_OTHER_DROP, c + 1, c + 4, 1'b0, "drop pulse of the period change");
  endfunction

  function automatic void model_operation(longint c, operation_t op);
    int m;
    m = int'(op.macro);
    if (in_reset) begin
      operations_ignored++;
      return;
    end
    // Accept either outcome in the first cycle after reset. The slice registers rst_n, so it may still be in reset.
    if (c == reset_rise) begin
      expect_seen(SEEN_OTHER_DROP, c + 1, c + 4, 1'b1, "drop of an operation at the release of reset");
      expect_seen(done_kind(m), c + 1, c + 4, 1'b1, "completion of an operation at the release of reset");
      return;
    end
    if (clear_active) begin
      expect_seen(SEEN_OTHER_DROP, c + 1, c + 4, 1'b0, $sformatf("drop pulse of the %s to %0d sent during the clear", op.add ? "add" : "set", op.addr));
      expect_seen(done_kind(m), c + 1, c + 4, 1'b0, $sformatf("completion of the %s to %0d sent during the clear", op.add ? "add" : "set", op.addr));
      return;
    end
    if (!op.add) begin
      write_t entry;
      if (add_state[m] != ADD_IDLE) fail($sformatf("bench: a set to memory %0d meets its pending add", m));
      if (c - last_set[m][op.addr] <= SET_WINDOW) fail($sformatf("bench: two sets to word %0d of memory %0d in flight", op.addr, m));
      entry.macro = op.macro;
      entry.addr = op.addr;
      entry.old_word = pattern_model[m][op.addr];
      entry.new_word = op.data;
      entry.first_edge = c + 1;
      entry.last_edge = c + SET_WINDOW;
      writes.push_back(entry);
      pattern_model[m][op.addr] = op.data;
      last_set[m][op.addr] = c;
      sets_sent++;
      expect_seen(done_kind(m), c + 1, c + SET_WINDOW, 1'b0, $sformatf("completion of the set to %0d in memory %0d", op.addr, m));
      return;
    end
    if (op.addr > int'(pat_last)) begin
      expect_seen(SEEN_RANGE_DROP, c + 1, c + 4, 1'b0, $sformatf("range drop of the add to %0d above %0d", op.addr, pat_last));
      expect_seen(done_kind(m), c + 1, c + 4, 1'b0, $sformatf("completion of the add to %0d above %0d", op.addr, pat_last));
      return;
    end
    case (add_state[m])
      ADD_IDLE: begin
        add_state[m] = ADD_SENT;
        add_sent[m] = c;
        add_addr[m] = op.addr;
        add_delta[m] = op.data;
      end
      ADD_SENT, ADD_ACCEPTED: begin
        expect_seen(SEEN_OTHER_DROP, c + 1, c + 4, 1'b0, $sformatf("drop pulse of a second add to memory %0d", m));
        expect_seen(done_kind(m), c + 1, c + 4, 1'b0, $sformatf("completion of a second add to memory %0d", m));
      end
      default: fail($sformatf("bench: an add to memory %0d meets one that is being written or dropped", m));
    endcase
  endfunction

  // Values a read of one word can return at one edge, old and new while a write is in flight
  function automatic bit pattern_at(int macro, int addr, longint read_edge, output logic [PAT_BITS-1:0] first,
                                    output logic [PAT_BITS-1:0] second);
    first = pattern_model[macro][addr];
    second = first;
    if (read_edge >= unknown_from && read_edge <= unknown_until) return 1'b0;
    for (int i = writes.size() - 1; i >= 0; i--) begin
      if (int'(writes[i].macro) != macro || writes[i].addr != addr) continue;
      if (writes[i].first_edge >= read_edge) begin
        first = writes[i].old_word;
        second = first;
        continue;
      end
      if (writes[i].last_edge < read_edge) break;
      first = writes[i].old_word;
      second = writes[i].new_word;
      break;
    end
    return 1'b1;
  endfunction

  // The first read after acceptance is the add's read, written back two edges later
  function automatic void resolve_add(int m, longint read_edge);
    logic [PAT_BITS-1:0] first;
    logic [PAT_BITS-1:0] second;
    logic [PAT_BITS-1:0] updated;
    write_t entry;
    if (read_edge >= add_accepted[m] + TIMEOUT_CYCLES - 3) begin
      fail($sformatf("bench: the add to %0d in memory %0d is read too close to its timeout", add_addr[m], m));
    end
    if (!pattern_at(m, add_addr[m], read_edge, first, second) || first !== second) begin
      fail($sformatf("bench: the add to %0d in memory %0d reads a word in flight", add_addr[m], m));
    end
    updated = add_lanes(first, add_delta[m]);
    entry.macro = 1'(m);
    entry.addr = add_addr[m];
    entry.old_word = first;
    entry.new_word = updated;
    entry.first_edge = read_edge + 2;
    entry.last_edge = read_edge + 2;
    writes.push_back(entry);
    pattern_model[m][add_addr[m]] = updated;
    add_state[m] = ADD_RESOLVED;
    add_written[m] = read_edge + 2;
    adds_written++;
    expect_seen(done_kind(m), read_edge + 2, read_edge + 2, 1'b0, $sformatf("completion of the add to %0d in memory %0d, read at cycle %0d", add_addr[m], m, read_edge));
  endfunction

  function automatic void drive();
    longint c;
    int slot;
    bit frame;
    bit valid;
    int phase;
    logic [SLICE_BITS-1:0] data;
    operation_t op;

    c = cyc;
    slot = int'(c % HISTORY);
    apply_reset(c);

    // Apply a new period
    if (last_setting != int'(pat_last) && period_change_safe(c)) apply_period(c);

    // Advance the cycle phase
    frame = 1'b0;
    if (frame_request) begin
      frame = 1'b1;
      frame_request = 1'b0;
    end
    if (phase_limit > 0 && previous_phase + 1 >= phase_limit) frame = 1'b1;
    if (frame_per_mille > 0 && int'($urandom_range(0, 999)) < frame_per_mille) frame = 1'b1;
    phase = (frame || previous_phase >= int'(pat_last)) ? 0 : previous_phase + 1;
    previous_phase = phase;

    // Draw the next word
    valid = int'($urandom_range(0, 99)) < valid_percent;
    data = '0;
    if (valid) begin
      for (int i = 0; i < SLICE_SAMPLES; i++) data[8*i +: 8] = random_sample();
    end
    in_data = data;
    in_guard_lo = random_sample();
    in_guard_hi = random_sample();
    in_valid = valid;
    in_phase = PHASE_BITS'(phase);
    coef_data = coef_setting;
    if (valid && latency_armed >= 0 && first_valid_in < 0) first_valid_in = c;

    // Send the next operation, or noise on the shared bus
    if (operations.size() > 0 && c - last_period_change >= 4 && !(hold_for_clear && clear_active)) begin
      op = operations.pop_front();
      pat_valid = 1'b1;
      pat_op = op.add;
      pat_macro = op.macro;
      pat_addr = PHASE_BITS'(op.addr);
      pat_data = op.data;
      last_operation = c;
      model_operation(c, op);
    end else begin
      pat_valid = 1'b0;
      if (bus_noise) begin
        pat_op = 1'($urandom_range(0, 1));
        pat_macro = 1'($urandom_range(0, 1));
        pat_addr = PHASE_BITS'($urandom_range(0, 127));
        pat_data = {$urandom, $urandom};
      end
    end

    record_data[slot] = data;
    record_lo[slot] = in_guard_lo;
    record_hi[slot] = in_guard_hi;
    record_valid[slot] = valid;
    record_phase[slot] = phase;
    record_coef[slot] = coef_setting;

    // Resolve a pending add that this word reads
    for (int m = 0; m < 2; m++) begin
      if (add_state[m] == ADD_ACCEPTED && add_addr[m] == phase && c + READ_DELAY > add_accepted[m]) begin
        resolve_add(m, c + READ_DELAY);
      end
    end

    // Forget settled writes
    while (writes.size() > 0 && writes[0].last_edge < c - 16) void'(writes.pop_front());
  endfunction

  // Checks

  function automatic int expected_lane(int slot, int i, logic [COEF_WIDTH-1:0] coef, logic [PAT_BITS-1:0] pattern);
    logic [SLICE_BITS+2*SAMPLE_BITS-1:0] word;
    logic [31:0] coef_a;
    logic [31:0] coef_b;
    int x;
    int a;
    int b;
    word = {record_hi[slot], record_data[slot], record_lo[slot]};
    x = int'($signed(word[8*(i+1) +: 8]));
    a = int'($signed(word[8*i +: 8]));
    b = int'($signed(word[8*(i+2) +: 8]));
    coef_a = 32'(coef[0 +: 8*KERNELS]);
    coef_b = 32'(coef[8*KERNELS +: 8*KERNELS]);
    return sat(x - volterra(x, a, b, i % 2, coef_a, coef_b) - lane8(pattern, i % PAT_LANES), 8);
  endfunction

  function automatic bit lanes_match(int slot, int macro, logic [COEF_WIDTH-1:0] coef, logic [PAT_BITS-1:0] pattern);
    for (int j = 0; j < PAT_LANES; j++) begin
      int i;
      i = PAT_LANES * macro + j;
      if (int'($signed(out_data[8*i +: 8])) != expected_lane(slot, i, coef, pattern)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Accept either coefficient set for the words near a change, and old or new pattern words near a write
  function automatic void check_word(longint w);
    int slot;
    longint read_edge;
    logic [PAT_BITS-1:0] first [2];
    logic [PAT_BITS-1:0] second [2];
    logic [COEF_WIDTH-1:0] candidates[$];
    bit known;
    bit matched;
    slot = int'(w % HISTORY);
    read_edge = w + READ_DELAY;
    known = 1'b1;
    for (int m = 0; m < 2; m++) begin
      if (!pattern_at(m, record_phase[slot], read_edge, first[m], second[m])) known = 1'b0;
    end
    if (!known) begin
      words_unchecked++;
      return;
    end
    for (longint k = w - 2; k <= w + 2; k++) begin
      logic [COEF_WIDTH-1:0] value;
      bit repeated;
      value = record_coef[int'(k % HISTORY)];
      repeated = 1'b0;
      foreach (candidates[n]) if (candidates[n] == value) repeated = 1'b1;
      if (k == w) candidates.push_front(value);
      else if (!repeated) candidates.push_back(value);
    end
    matched = 1'b0;
    foreach (candidates[n]) begin
      if (!matched && (lanes_match(slot, 0, candidates[n], first[0]) || lanes_match(slot, 0, candidates[n], second[0])) &&
          (lanes_match(slot, 1, candidates[n], first[1]) || lanes_match(slot, 1, candidates[n], second[1]))) begin
        matched = 1'b1;
      end
    end
    words_checked++;
    if (!matched) begin
      string lanes;
      lanes = "";
      for (int i = 0; i < SLICE_SAMPLES; i++) begin
        lanes = {lanes, $sformatf(" %0d/%0d", int'($signed(out_data[8*i +: 8])),
                                  expected_lane(slot, i, record_coef[slot], i < PAT_LANES ? first[0] : first[1]))};
      end
      fail($sformatf("word of cycle %0d at phase %0d: output/expected%s", w, record_phase[slot], lanes));
    end
  endfunction

  function automatic void check_outputs();
    longint t;
    longint w;
    bit valid;
    t = cyc;
    if (t <= reset_fall + 2) return;

    // Nothing leaves while the slice is in reset
    if (in_reset || t <= reset_rise + 3) begin
      idle_checked++;
      if (out_valid !== 1'b0) fail($sformatf("out_valid is %b in reset", out_valid));
      return;
    end
    if (t <= reset_rise + 6) return;

    w = t - LATENCY;
    valid = record_valid[int'(w % HISTORY)];
    if (out_valid !== valid) begin
      fail($sformatf("out_valid is %b for the word of cycle %0d, sent with in_valid %b", out_valid, w, valid));
      return;
    end
    if (!valid) begin
      if (out_data !== '0) fail($sformatf("out_data is %h for the invalid word of cycle %0d", out_data, w));
      return;
    end
    if (measure_start >= 0 && t > measure_start && measure_end < 0) valid_out_words++;
    if (latency_seen < 0 && first_valid_in >= 0) latency_seen = int'(t - first_valid_in);
    check_word(w);
  endfunction

  function automatic void check_busy();
    longint t;
    t = cyc;
    if (t <= reset_fall + 1) return;

    // Both memories are busy through the reset and the clear.
    // The last clear write lands at the edge at which pat_busy falls, so reads up to that edge are not judged.
    if (clear_active) begin
      if (in_reset || t < reset_rise + CLEAR_CYCLES - 2) begin
        if (pat_busy !== 2'b11) fail($sformatf("pat_busy is %b during the reset or the clear", pat_busy));
      end else if (pat_busy === 2'b00) begin
        clear_active = 1'b0;
        clear_end = t;
        unknown_until = t;
        writes.delete();
        for (int m = 0; m < 2; m++) begin
          for (int a = 0; a < 128; a++) pattern_model[m][a] = '0;
        end
      end else if (pat_busy !== 2'b11 || t > reset_rise + CLEAR_CYCLES + 6) begin
        fail($sformatf("pat_busy is %b %0d cycles after the release of reset", pat_busy, t - reset_rise));
        clear_active = 1'b0;
        clear_end = t;
        unknown_until = NEVER;
      end
      return;
    end

    for (int m = 0; m < 2; m++) begin
      case (add_state[m])
        ADD_IDLE: begin
          if (pat_busy[m] !== 1'b0) fail($sformatf("pat_busy[%0d] is %b with no add pending", m, pat_busy[m]));
        end
        ADD_SENT: begin
          if (pat_busy[m] === 1'b1) begin
            add_state[m] = ADD_ACCEPTED;
            add_accepted[m] = t;
            for (longint w = t - READ_DELAY + 1; w < t && add_state[m] == ADD_ACCEPTED; w++) begin
              if (record_phase[int'(w % HISTORY)] == add_addr[m]) resolve_add(m, w + READ_DELAY);
            end
          end else if (t > add_sent[m] + 3) begin
            fail($sformatf("pat_busy[%0d] did not rise for the add to %0d", m, add_addr[m]));
            add_state[m] = ADD_IDLE;
          end
        end
        ADD_ACCEPTED: begin
          if (pat_busy[m] !== 1'b1) begin
            fail($sformatf("pat_busy[%0d] fell %0d cycles after the add to %0d was accepted, before its read", m,
                           t - add_accepted[m], add_addr[m]));
            add_state[m] = ADD_IDLE;
          end else if (t >= add_accepted[m] + TIMEOUT_CYCLES - 3) begin
            add_state[m] = ADD_TIMEOUT;
            add_window_start[m] = add_accepted[m] + TIMEOUT_CYCLES - 1;
            add_window_end[m] = add_accepted[m] + TIMEOUT_CYCLES + 1;
            expect_seen(done_kind(m), add_window_start[m], add_window_end[m], 1'b0,
                        $sformatf("completion of the add to %0d in memory %0d by timeout", add_addr[m], m));
            expect_seen(SEEN_OTHER_DROP, add_window_start[m], add_window_end[m], 1'b0,
                        $sformatf("drop pulse of the add to %0d in memory %0d by timeout", add_addr[m], m));
          end
        end
        ADD_RESOLVED: begin
          if (t < add_written[m]) begin
            if (pat_busy[m] !== 1'b1) fail($sformatf("pat_busy[%0d] fell before the write-back of the add to %0d", m, add_addr[m]));
          end else begin
            if (pat_busy[m] !== 1'b0) fail($sformatf("pat_busy[%0d] is still high at the write-back of the add to %0d", m, add_addr[m]));
            add_state[m] = ADD_IDLE;
          end
        end
        default: begin
          if (pat_busy[m] === 1'b0) begin
            if (t < add_window_start[m]) fail($sformatf("pat_busy[%0d] fell %0d cycles early for the drop of the add to %0d", m,
                                                        add_window_start[m] - t, add_addr[m]));
            add_state[m] = ADD_IDLE;
          end else if (t >= add_window_end[m]) begin
            fail($sformatf("pat_busy[%0d] is still high after the add to %0d should have been dropped", m, add_addr[m]));
            add_state[m] = ADD_IDLE;
          end
        end
      endcase
    end
  endfunction

  // Match each drop pulse and completion toggle to an expected one
  function automatic void check_events();
    longint t;
    bit seen [4];
    t = cyc;
    if (t <= reset_fall + 1 || in_reset || t <= reset_rise + 1) begin
      done_last = pat_done;
      return;
    end
    if ($isunknown(pat_drop) || $isunknown(pat_done)) fail($sformatf("pat_drop %b, pat_done %b", pat_drop, pat_done));
    seen[SEEN_RANGE_DROP] = pat_drop[0] === 1'b1;
    seen[SEEN_OTHER_DROP] = pat_drop[1] === 1'b1;
    seen[SEEN_DONE0] = pat_done[0] !== done_last[0];
    seen[SEEN_DONE1] = pat_done[1] !== done_last[1];
    if (seen[SEEN_RANGE_DROP]) range_drops++;
    if (seen[SEEN_OTHER_DROP]) other_drops++;
    if (seen[SEEN_DONE0]) done_toggles++;
    if (seen[SEEN_DONE1]) done_toggles++;
    for (int k = 0; k < 4; k++) begin
      int found;
      if (!seen[k]) continue;
      found = -1;
      for (int pass = 0; pass < 2 && found < 0; pass++) begin
        foreach (expectations[i]) begin
          if (found < 0 && int'(expectations[i].kind) == k && expectations[i].earliest <= t && t <= expectations[i].latest &&
              int'(expectations[i].optional) == pass) found = i;
        end
      end
      if (found >= 0) expectations.delete(found);
      else fail($sformatf("unexpected %s", k == 0 ? "pulse of pat_drop[0]" : k == 1 ? "pulse of pat_drop[1]" :
                                              k == 2 ? "toggle of pat_done[0]" : "toggle of pat_done[1]"));
    end
    for (int i = expectations.size() - 1; i >= 0; i--) begin
      if (expectations[i].latest < t) begin
        if (!expectations[i].optional) fail($sformatf("missing %s", expectations[i].what));
        expectations.delete(i);
      end
    end
    done_last = pat_done;
  endfunction

  // Sequencing

  task automatic step(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic send(input bit add, input int macro, input int addr, input logic [PAT_BITS-1:0] data);
    operation_t op;
    op.add = add;
    op.macro = 1'(macro);
    op.addr = addr;
    op.data = data;
    operations.push_back(op);
    while (operations.size() > 0) @(cycle_done);
  endtask

  task automatic reset_slice(input int length);
    reset_left = length;
    while (reset_left > 0 || in_reset) @(cycle_done);
  endtask

  task automatic wait_clear();
    int waited;
    waited = 0;
    while (clear_active && waited < 400) begin
      @(cycle_done);
      waited++;
    end
    if (clear_active) fail("the clear after reset did not end");
  endtask

  task automatic start_run(input int length);
    progress($sformatf("reset for %0d cycles and the clear", length));
    reset_slice(length);
    wait_clear();
  endtask

  function automatic bit memory_quiet(int macro);
    if (add_state[macro] != ADD_IDLE) return 1'b0;
    foreach (expectations[i]) begin
      if (expectations[i].kind == done_kind(macro)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(memory_quiet(0) && memory_quiet(1) && expectations.size() == 0) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (!(memory_quiet(0) && memory_quiet(1) && expectations.size() == 0)) fail($sformatf("%s did not complete in %0d cycles", what, limit));
  endtask

  task automatic wait_accepted(input int macro);
    int waited;
    waited = 0;
    while (add_state[macro] == ADD_SENT && waited < 10) begin
      @(cycle_done);
      waited++;
    end
  endtask

  task automatic set_last(input int last);
    int waited;
    last_setting = last;
    waited = 0;
    while (int'(pat_last) != last && waited < 400) begin
      @(cycle_done);
      waited++;
    end
    if (int'(pat_last) != last) fail($sformatf("bench: PERIOD_LAST %0d could not be applied", last));
  endtask

  // Set every word, each memory in turn
  task automatic fill_pattern(input bit realistic);
    for (int a = 0; a < 128; a++) begin
      for (int m = 0; m < 2; m++) send(1'b0, m, a, realistic ? feedthrough_word(m, a) : random_pattern());
    end
  endtask

  // Set a random word that no write has touched for a while
  task automatic set_random_word(input int macro);
    int addr;
    addr = int'($urandom_range(0, 127));
    while (cyc - last_set[macro][addr] <= 2 * SET_WINDOW) addr = (addr + 1) % 128;
    send(1'b0, macro, addr, random_pattern());
  endtask

  // Runs

  // Full-rate traffic over a programmed feedthrough pattern, with a walk of adds as in a pattern pass
  task automatic run_workload();
    int next_addr [2];
    longint next_coef;

    start_run(4);
    progress("full-rate traffic, 16 samples a cycle, and coefficients");
    coef_setting = random_coefficients(1'b0);
    amplitude = 128;
    valid_percent = 100;
    latency_armed = cyc;

    progress("a feedthrough pattern set in all 256 words");
    fill_pattern(1'b1);
    step(100);
    measure_start = cyc;
    valid_out_words = 0;

    progress("adds to words 8 to 23 of both memories on the live traffic");
    next_addr = '{8, 8};
    next_coef = cyc + 500;
    while (next_addr[0] < 24 || next_addr[1] < 24 || !memory_quiet(0) || !memory_quiet(1)) begin
      for (int m = 0; m < 2; m++) begin
        if (next_addr[m] < 24 && memory_quiet(m)) begin
          send(1'b1, m, next_addr[m], small_deltas(6));
          next_addr[m]++;
        end
      end
      if (cyc >= next_coef) begin
        coef_setting = random_coefficients(1'b0);
        next_coef = cyc + 500;
      end
      step(1);
    end

    progress("sets of two words in each memory");
    for (int m = 0; m < 2; m++) begin
      send(1'b0, m, 40, feedthrough_word(m, 41));
      send(1'b0, m, 100, random_pattern());
    end
    step(300);
    measure_end = cyc;
    valid_percent = 0;
    step(10);

    // Report the figures
    if (latency_seen != LATENCY) fail($sformatf("latency from in_data to out_data is %0d cycles, expected %0d", latency_seen, LATENCY));
    $display("FIGURE latency_cycles %0d", latency_seen);
    if (valid_out_words != measure_end - measure_start) begin
      fail($sformatf("%0d valid words in %0d cycles of full-rate traffic", valid_out_words, measure_end - measure_start));
    end
    if (valid_out_words == measure_end - measure_start) begin
      $display("FIGURE samples_per_cycle %0d", SLICE_SAMPLES);
    end else begin
      $display("FIGURE samples_per_cycle %0.3f", real'(valid_out_words * SLICE_SAMPLES) / real'(measure_end - measure_start));
    end
  endtask

  // Random words, gaps, frames and coefficients at several periods, with sets in traffic
  task automatic run_datapath();
    int periods [8] = '{128, 1, 2, 3, 7, 64, 100, 128};

    start_run(3);
    progress("random pattern words, extremes included");
    fill_pattern(1'b0);
    valid_percent = 70;
    extreme_percent = 15;
    frame_per_mille = 20;
    for (int p = 0; p < 8; p++) begin
      progress($sformatf("P = %0d: random words with gaps, frames and sets", periods[p]));
      set_last(periods[p] - 1);
      for (int i = 0; i < 12; i++) begin
        coef_setting = random_coefficients(1'b1);
        amplitude = (i % 3 == 0) ? 16 : 128;
        set_random_word(i % 2);
        step(int'($urandom_range(8, 30)));
      end
    end

    progress("full-scale words with a zero pattern and zero coefficients");
    coef_setting = '0;
    valid_percent = 100;
    extreme_percent = 40;
    for (int a = 0; a < 128; a++) begin
      for (int m = 0; m < 2; m++) send(1'b0, m, a, '0);
    end
    step(150);
  endtask

  // Adds at small periods, with saturation, high addresses and the range check
  task automatic run_pattern_add();
    logic [PAT_BITS-1:0] extremes;

    start_run(3);
    fill_pattern(1'b0);
    valid_percent = 100;
    amplitude = 64;
    coef_setting = random_coefficients(1'b0);
    extremes = 64'h01FF_0032_9C64_807F;

    progress("P = 1: every cycle reads word 0, and an add's next two reads return the old word");
    set_last(0);
    send(1'b0, 0, 0, extremes);
    send(1'b0, 1, 0, ~extremes);
    step(8);
    for (int i = 0; i < 8; i++) begin
      send(1'b1, i % 2, 0, i < 4 ? {8{8'h5A}} : {8{8'hA6}});
      wait_quiet(20, "add at P = 1");
      step(int'($urandom_range(0, 4)));
    end
    for (int i = 0; i < 6; i++) begin
      send(1'b1, 0, 0, small_deltas(120));
      send(1'b1, 1, 0, small_deltas(120));
      wait_quiet(20, "adds to both memories at P = 1");
    end

    progress("P = 2 and P = 3: adds to every word");
    for (int last = 1; last <= 2; last++) begin
      set_last(last);
      for (int i = 0; i < 12; i++) begin
        send(1'b1, i % 2, int'($urandom_range(0, last)), small_deltas(127));
        wait_quiet(20, "add at a small period");
      end
    end

    progress("P = 128: adds to random words of both memories, high addresses included");
    set_last(127);
    for (int i = 0; i < 24; i++) begin
      for (int m = 0; m < 2; m++) begin
        if (memory_quiet(m)) send(1'b1, m, int'($urandom_range(0, 127)), small_deltas(127));
      end
      step(int'($urandom_range(20, 90)));
    end
    wait_quiet(300, "adds at P = 128");

    progress("P = 51: adds above PERIOD_LAST are dropped, and one to word 50 is taken");
    set_last(50);
    send(1'b1, 0, 51, small_deltas(20));
    step(3);
    send(1'b1, 1, 127, small_deltas(20));
    step(3);
    send(1'b1, 1, 90, small_deltas(20));
    step(3);
    send(1'b1, 0, 50, small_deltas(20));
    send(1'b1, 1, 50, small_deltas(20));
    wait_quiet(120, "adds at P = 51");
    set_last(127);
    step(140);
  endtask

  // Timeout, a late read, a change of the period and a second add
  task automatic run_pattern_drop();
    longint target;
    logic [PAT_BITS-1:0] deltas;

    start_run(3);
    fill_pattern(1'b0);
    valid_percent = 90;
    coef_setting = random_coefficients(1'b0);

    progress("frames keep the phase below 100, so an add to word 110 times out after 256 cycles");
    phase_limit = 100;
    step(4);
    send(1'b1, 1, 110, small_deltas(50));
    wait_quiet(300, "timeout of the add to word 110");

    progress("an add to word 120 read 244 cycles after its acceptance is written");
    send(1'b1, 0, 120, small_deltas(50));
    wait_accepted(0);
    target = add_accepted[0] + 240 - 120;
    while (cyc < target - 1) step(1);
    frame_request = 1'b1;
    phase_limit = 0;
    wait_quiet(200, "write-back of the add to word 120");
    step(140);

    progress("a change of the period drops the pending add of each memory with one pulse");
    phase_limit = 100;
    step(4);
    send(1'b1, 0, 105, small_deltas(50));
    send(1'b1, 1, 112, small_deltas(50));
    step(10);
    set_last(120);
    wait_quiet(20, "drops by the period change");
    progress("a change of the period drops the pending add of one memory");
    send(1'b1, 1, 115, small_deltas(50));
    step(12);
    set_last(127);
    wait_quiet(20, "drop by the period change");
    phase_limit = 0;
    step(140);

    progress("a second add to a memory with a pending add is dropped, and the other memory takes one");
    phase_limit = 100;
    step(4);
    deltas = small_deltas(50);
    send(1'b1, 1, 108, deltas);
    send(1'b1, 1, 20, small_deltas(50));
    step(6);
    send(1'b1, 1, 30, small_deltas(50));
    step(4);
    send(1'b1, 0, 109, small_deltas(50));
    step(30);
    phase_limit = 0;
    wait_quiet(200, "write-back of the adds to words 108 and 109");
    step(140);
  endtask

  // Resets in mid-traffic, with adds pending, operations in reset and at the edges of the clear
  task automatic run_reset();
    start_run(3);
    progress("nonzero pattern in all 256 words");
    fill_pattern(1'b0);
    valid_percent = 100;
    extreme_percent = 5;
    coef_setting = random_coefficients(1'b0);
    step(20);

    progress("reset in mid-traffic with an add pending in each memory, and operations during the reset");
    phase_limit = 60;
    step(4);
    send(1'b1, 0, 70, small_deltas(50));
    send(1'b1, 1, 71, small_deltas(50));
    step(5);
    reset_left = 6;
    step(2);
    send(1'b0, 0, 5, random_pattern());
    send(1'b1, 1, 6, small_deltas(50));
    while (reset_left > 0) @(cycle_done);
    phase_limit = 0;

    progress("a set at the release of reset, and operations during the clear");
    operations.push_back('{1'b0, 1'b1, 7, random_pattern()});
    @(cycle_done);
    send(1'b0, 0, 8, random_pattern());
    step(60);
    send(1'b1, 1, 9, small_deltas(50));
    step(30);
    send(1'b0, 1, 10, random_pattern());

    progress("a set in the first cycle after the clear, then every word read back");
    hold_for_clear = 1'b1;
    operations.push_back('{1'b0, 1'b1, 11, random_pattern()});
    wait_clear();
    while (operations.size() > 0) @(cycle_done);
    hold_for_clear = 1'b0;
    step(150);
    send(1'b1, 0, int'(previous_phase + 20) % 128, small_deltas(50));
    step(10);

    progress("a one-cycle reset in mid-traffic with an add pending");
    reset_slice(1);
    wait_clear();
    send(1'b1, 0, 3, small_deltas(50));
    step(150);
    wait_quiet(10, "add after the clear");
  endtask

  // Operations during the clear, and a second add that meets a pending one
  task automatic run_pattern_port_slice();
    valid_percent = 50;
    coef_setting = '0;

    progress("a set during the clear is dropped and leaves the cleared word");
    reset_slice(6);
    step(100);
    if (pat_busy !== 2'b11) fail($sformatf("pat_busy %b during the clear", pat_busy));
    send(1'b0, 0, 0, {8{8'h01}});
    wait_clear();
    step(140);

    progress("an add during the clear is dropped and leaves the cleared word");
    reset_slice(6);
    step(100);
    send(1'b1, 1, 0, {8{8'h03}});
    wait_clear();
    step(140);

    progress("a second add while one is pending is dropped, and the first is written");
    reset_slice(6);
    phase_limit = 15;
    wait_clear();
    send(1'b1, 1, 20, {8{8'h04}});
    step(10);
    if (pat_busy !== 2'b10) fail($sformatf("pat_busy %b with one add pending in memory 1", pat_busy));
    send(1'b1, 1, 30, {8{8'h09}});
    step(4);
    if (pat_busy !== 2'b10) fail($sformatf("pat_busy %b after the second add", pat_busy));
    phase_limit = 0;
    wait_quiet(200, "write-back of the first add");
    step(140);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    wait (clock_ready);
    @(cycle_done);
    case (test_name)
      "workload": run_workload();
      "datapath": run_datapath();
      "pattern_add": run_pattern_add();
      "pattern_drop": run_pattern_drop();
      "reset": run_reset();
      "pattern_port_slice": run_pattern_port_slice();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    progress("done");
    finish_run();
  end

endmodule
