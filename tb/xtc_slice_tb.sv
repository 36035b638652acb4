// Slice pattern port testbench

`timescale 1ns/1ps

module xtc_slice_tb;

  import xtc_pkg::*;

  localparam int WATCHDOG_CYCLES = 4000;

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

  int errors = 0;
  longint cyc = 0;
  int period_ps = 941;
  bit clock_ready = 1'b0;
  int done_toggles [2];
  int timeout_drops = 0;
  int range_drops = 0;
  logic [1:0] done_last = 2'b00;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, message);
  endfunction

  function automatic void progress(string message);
    $display("[slice] cycle %0d: %s", cyc, message);
  endfunction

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

  task automatic cycles(input int count);
    repeat (count) tick();
  endtask

  // Count completion toggles and drop pulses
  initial begin
    wait (clock_ready);
    forever begin
      tick();
      cyc++;
      if (rst_n) begin
        for (int m = 0; m < 2; m++) begin
          if (pat_done[m] !== done_last[m]) done_toggles[m]++;
        end
        if (pat_drop[0] === 1'b1) range_drops++;
        if (pat_drop[1] === 1'b1) timeout_drops++;
      end
      done_last = pat_done;
      if (cyc > WATCHDOG_CYCLES) begin
        fail("watchdog: run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Send one operation for one cycle
  task automatic send(input bit add, input bit macro, input int address, input logic [PAT_BITS-1:0] data);
    pat_valid = 1'b1;
    pat_op = add;
    pat_macro = macro;
    pat_addr = PHASE_BITS'(address);
    pat_data = data;
    tick();
    pat_valid = 1'b0;
  endtask

  // Reset the slice and hold the read address at one phase
  task automatic reset_slice(input int phase);
    rst_n = 1'b0;
    in_phase = PHASE_BITS'(phase);
    in_valid = 1'b1;
    cycles(6);
    rst_n = 1'b1;
    done_last = pat_done;
    done_toggles = '{0, 0};
    timeout_drops = 0;
    range_drops = 0;
  endtask

  task automatic wait_not_busy(input int limit, input string what);
    int waited;
    waited = 0;
    while (pat_busy !== 2'b00 && waited < limit) begin
      tick();
      waited++;
    end
    if (pat_busy !== 2'b00) fail($sformatf("%s: pat_busy %b after %0d cycles", what, pat_busy, limit));
  endtask

  // Read one phase through the data path with zero samples and coefficients, so that each output is -pattern
  task automatic check_pattern(input int phase, input bit macro, input int value, input string what);
    int seen;
    int wanted;
    in_phase = PHASE_BITS'(phase);
    cycles(12);
    wanted = value == -128 ? 127 : -value;
    for (int i = 0; i < PAT_LANES; i++) begin
      seen = int'($signed(out_data[(8 * macro + i) * SAMPLE_BITS +: SAMPLE_BITS]));
      if (out_valid !== 1'b1 || seen != wanted) begin
        fail($sformatf("%s: memory %0d word %0d lane %0d gives output %0d (valid %b), expected %0d", what, macro,
                       phase, i, seen, out_valid, wanted));
        break;
      end
    end
  endtask

  task automatic check_counts(input int toggles_0, input int toggles_1, input int timeouts, input string what);
    if (done_toggles[0] != toggles_0 || done_toggles[1] != toggles_1 || timeout_drops != timeouts ||
        range_drops != 0) begin
      fail($sformatf("%s: pat_done toggles %0d/%0d, pat_drop[1] pulses %0d, pat_drop[0] pulses %0d; expected %0d/%0d, %0d, 0",
                     what, done_toggles[0], done_toggles[1], timeout_drops, range_drops, toggles_0, toggles_1,
                     timeouts));
    end
  endtask

  initial begin
    wait (clock_ready);
    tick();

    // Send a set to a word that the clear has passed
    progress("a set during the clear is dropped and leaves the cleared word");
    reset_slice(5);
    cycles(100);
    if (pat_busy !== 2'b11) fail($sformatf("pat_busy %b during the clear", pat_busy));
    send(1'b0, 1'b0, 0, {8{8'h01}});
    cycles(4);
    check_counts(1, 0, 1, "set during the clear");
    wait_not_busy(60, "clear after reset");
    check_pattern(0, 1'b0, 0, "word after a set during the clear");
    check_counts(1, 0, 1, "set during the clear");

    // Send an add to a word that the clear has passed
    progress("an add during the clear is dropped and leaves the cleared word");
    reset_slice(5);
    cycles(100);
    send(1'b1, 1'b1, 0, {8{8'h03}});
    cycles(4);
    check_counts(0, 1, 1, "add during the clear");
    wait_not_busy(60, "clear after reset, with an add sent during it");
    check_pattern(0, 1'b1, 0, "word after an add during the clear");
    check_counts(0, 1, 1, "add during the clear");

    // Meet a pending add with a second one to the same memory
    progress("a second add while one is pending is dropped, and the first is written");
    reset_slice(5);
    wait_not_busy(200, "clear after reset");
    send(1'b1, 1'b1, 20, {8{8'h04}});
    cycles(10);
    if (pat_busy !== 2'b10) fail($sformatf("pat_busy %b with one add pending in memory 1", pat_busy));
    send(1'b1, 1'b1, 30, {8{8'h09}});
    cycles(4);
    check_counts(0, 1, 1, "second add while one is pending");
    if (pat_busy !== 2'b10) fail($sformatf("pat_busy %b after the second add", pat_busy));
    check_pattern(20, 1'b1, 4, "word of the first add");
    check_pattern(30, 1'b1, 0, "word of the dropped add");
    wait_not_busy(10, "write-back of the first add");
    check_counts(0, 2, 1, "after the write-back");

    progress("done");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
