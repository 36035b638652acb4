diff -ruN a/tb/xtc_tb_pkg.sv b/tb/xtc_tb_pkg.sv
--- a/tb/xtc_tb_pkg.sv
+++ b/tb/xtc_tb_pkg.sv
@@ -28,6 +28,10 @@
   localparam logic [31:0] STATUS_RANGE_DROP = 32'h0002_0000;
   localparam logic [31:0] STATUS_TIMEOUT_DROP = 32'h0004_0000;
   localparam logic [31:0] STATUS_SWEEP_ERROR = 32'h0008_0000;
+  localparam logic [31:0] STATUS_PASS_DONE = 32'h0010_0000;
+
+  // Release 1.1 in ID[15:8]
+  localparam logic [31:0] ID_VALUE = 32'h5854_0200 + 32'(KERNELS);
 
   localparam logic [31:0] COEF_MASK = (32'd1 << (8 * KERNELS)) - 32'd1;
 
diff -ruN a/tb/xtc_top_tb.sv b/tb/xtc_top_tb.sv
--- a/tb/xtc_top_tb.sv
+++ b/tb/xtc_top_tb.sv
@@ -195,6 +195,14 @@
   logic [31:0] rg_config [2];
   logic [50:0] rg_access [128];
 
+  // Pass completion reads and clears
+  localparam int TRAIN_READS = 12;
+  localparam int OFFSETS = 12;
+  localparam int CLEAR_WRITES = 5;
+  localparam int CLEAR_OFFSETS = 36;
+  int train_ids [TRAIN_READS];
+  int train_length = 0;
+
   // AXI master state
   typedef struct {
     int id;
@@ -960,6 +968,7 @@
     logic [31:0] status;
     wait_status(STATUS_PASS_BUSY, 32'h0, limit, "pass did not end", status);
     if (status[15:8] !== 8'h00) fail($sformatf("PAT_BUSY set in the STATUS read where PASS_BUSY fell (%h)", status));
+    if (status[20] !== 1'b1) fail($sformatf("PASS_DONE clear in the STATUS read where PASS_BUSY fell (%h)", status));
     wait_status(STATUS_PAT_BUSY, 32'h0, limit, "adds of the pass did not complete", status);
     read_status(status);
     if (status[1] !== 1'b0) fail($sformatf("ESTIMATOR_BUSY still set after the pass ended (STATUS %h)", status));
@@ -1597,7 +1606,7 @@
     start_run();
 
     progress("reset values");
-    read_expect(ADDR_ID, 32'h5854_0100 + KERNELS, 32'hFFFF_FFFF, "ID");
+    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
     read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS");
     read_expect(ADDR_PAT_SET, 32'h0, 32'hFFFF_FFFF, "PAT_SET");
     check_registers("at reset");
@@ -1619,7 +1628,7 @@
 
     progress("read-only and command registers, and addresses that are not a multiple of four");
     write_expect(ADDR_ID, 32'h1234_5678, 4'hF, RESP_OKAY, "write to ID");
-    read_expect(ADDR_ID, 32'h5854_0100 + KERNELS, 32'hFFFF_FFFF, "ID after a write");
+    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
     read_expect(ADDR_PAT_SET, 32'h0, 32'hFFFF_FFFF, "PAT_SET reads 0");
     read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS idle");
     read_refused(12'h00B, "STATUS at byte address 0x00B");
@@ -2215,6 +2224,22 @@
     stop_traffic();
   endtask
 
+  // Accept the coefficients of a pass as a second set until it has ended, then read them back
+  task automatic expect_coef_load(input logic [31:0] new_a, input logic [31:0] new_b);
+    coef_a_cand[1] = new_a;
+    coef_b_cand[1] = new_b;
+    coef_count = 2;
+  endtask
+
+  task automatic check_coef_load(input logic [31:0] new_a, input logic [31:0] new_b);
+    cycles(SETTLE_CYCLES);
+    read_expect(ADDR_COEF_A, new_a, 32'hFFFF_FFFF, "COEF_A after the coefficient pass");
+    read_expect(ADDR_COEF_B, new_b, 32'hFFFF_FFFF, "COEF_B after the coefficient pass");
+    coef_a_cand[0] = new_a;
+    coef_b_cand[0] = new_b;
+    coef_count = 1;
+  endtask
+
   // Run a coefficient pass on the sweeps of the vector file, the channel model or the training words, and check
   // its result
   typedef enum int {MONITOR_FILE, MONITOR_CHANNEL, MONITOR_TRAINING} monitor_source_t;
@@ -2250,16 +2275,9 @@
       fail($sformatf("bench mirror and model disagree on the coefficients: %h %h and %h %h", new_a, new_b,
                      cp_config[8], cp_config[9]));
     end
-    coef_a_cand[1] = new_a;
-    coef_b_cand[1] = new_b;
-    coef_count = 2;
+    expect_coef_load(new_a, new_b);
     wait_pass_end(8000);
-    cycles(SETTLE_CYCLES);
-    read_expect(ADDR_COEF_A, new_a, 32'hFFFF_FFFF, "COEF_A after the coefficient pass");
-    read_expect(ADDR_COEF_B, new_b, 32'hFFFF_FFFF, "COEF_B after the coefficient pass");
-    coef_a_cand[0] = new_a;
-    coef_b_cand[0] = new_b;
-    coef_count = 1;
+    check_coef_load(new_a, new_b);
   endtask
 
   task automatic run_coef_pass();
@@ -2420,6 +2438,245 @@
     stop_traffic();
   endtask
 
+  // Pass completion flag
+
+  // Write PASS and start the estimator mirror, without the wait of start_pass
+  task automatic begin_pass(input bit op, input int window);
+    logic [31:0] command;
+    command = 32'(window) | (32'(op) << 16);
+    write_expect(ADDR_PASS, command, 4'hF, RESP_OKAY, "PASS");
+    shadow_pass = command;
+    mirror_start(window, 0);
+  endtask
+
+  // Clear PASS_DONE as firmware does before a PASS write
+  task automatic clear_pass_done(input string what);
+    write_expect(ADDR_STATUS, STATUS_PASS_DONE, 4'b0100, RESP_OKAY, {what, ": PASS_DONE clear"});
+    read_expect(ADDR_STATUS, 32'h0, STATUS_PASS_DONE | STATUS_PASS_BUSY, {what, ": STATUS after the PASS_DONE clear"});
+  endtask
+
+  task automatic expect_pass_done(input bit value, input string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[20] !== value) fail($sformatf("%s: PASS_DONE %b, expected %b (STATUS %h)", what, status[20], value, status));
+  endtask
+
+  // Queue STATUS reads back to back, so that they run on while the monitor is fed
+  task automatic queue_status_reads(input int count);
+    train_length = count;
+    for (int i = 0; i < count; i++) train_ids[i] = queue_read(ADDR_STATUS, 0);
+  endtask
+
+  // Judge one STATUS read taken between an accepted PASS write and the next clear of PASS_DONE
+  function automatic void check_done_read(logic [31:0] status, logic [1:0] resp, string what, inout bit ended);
+    if (resp !== RESP_OKAY) begin
+      fail($sformatf("%s: STATUS read answered %b", what, resp));
+    end else if (status[0] !== 1'b1 && status[20] !== 1'b1) begin
+      fail($sformatf("%s: STATUS %h shows neither PASS_BUSY nor PASS_DONE", what, status));
+    end else if (status[0] === 1'b1 && status[20] === 1'b1) begin
+      fail($sformatf("%s: STATUS %h shows PASS_DONE while PASS_BUSY is still set", what, status));
+    end else if (ended && status[0] !== 1'b0) begin
+      fail($sformatf("%s: STATUS %h shows PASS_BUSY again after the pass ended", what, status));
+    end
+    if (status[0] === 1'b0) ended = 1'b1;
+  endfunction
+
+  // Take the queued reads, then read on back to back until the pass has ended
+  task automatic finish_status_reads(input string what, input int limit);
+    logic [31:0] status;
+    logic [1:0] resp;
+    bit ended;
+    int busy_reads;
+    int reads;
+    longint start;
+    ended = 1'b0;
+    busy_reads = 0;
+    reads = 0;
+    for (int i = 0; i < train_length; i++) begin
+      axi_wait(train_ids[i]);
+      check_done_read(result_data[train_ids[i] % 256], result_resp[train_ids[i] % 256], what, ended);
+      reads++;
+      if (!ended) busy_reads++;
+    end
+    start = cyc;
+    while (!ended && cyc - start < limit) begin
+      axi_read(ADDR_STATUS, status, resp);
+      check_done_read(status, resp, what, ended);
+      reads++;
+      if (!ended) busy_reads++;
+    end
+    train_length = 0;
+    if (!ended) fail($sformatf("%s: pass did not end within %0d cycles", what, limit));
+    if (busy_reads == 0) fail($sformatf("%s: no STATUS read saw the pass busy", what));
+    progress($sformatf("%s: %0d STATUS reads, PASS_BUSY in the first %0d", what, reads, busy_reads));
+  endtask
+
+  // Pattern pass of one sweep, with STATUS read back to back from the PASS write on
+  task automatic pattern_pass_reads(input int window, input int delay);
+    begin_pass(1'b0, window);
+    queue_status_reads(TRAIN_READS);
+    cycles(8 + delay);
+    feed_random_sweep(200, SWEEP_CLEAN, 0);
+    mirror_pattern_adds();
+    finish_status_reads($sformatf("pattern pass, sweep %0d cycles later", delay), 3000);
+    mirror_pattern_commit();
+  endtask
+
+  // Coefficient pass of one sweep on the training words, read in the same way
+  task automatic coef_pass_reads(input int window, input int delay);
+    logic [31:0] new_a;
+    logic [31:0] new_b;
+    begin_pass(1'b1, window);
+    queue_status_reads(TRAIN_READS);
+    cycles(8 + delay);
+    feed_model_sweep(1'b1, 2);
+    mirror_lms(mirror_gain, mirror_shift, new_a, new_b);
+    expect_coef_load(new_a, new_b);
+    finish_status_reads($sformatf("coefficient pass, sweep %0d cycles later", delay), 3000);
+    check_coef_load(new_a, new_b);
+  endtask
+
+  // Sweep-error pass with PASS_DONE clears queued back to back around its end
+  // The clears go first and the faulty sweep follows a given number of core cycles later. AXI writes are performed
+  // on every other core cycle only, so a delay counted in core cycles is what moves the pass end across them.
+  task automatic clears_around_end(input int window, input int delay);
+    int ids [CLEAR_WRITES];
+    logic [31:0] status;
+    begin_pass(1'b0, window);
+    cycles(8);
+    for (int i = 0; i < CLEAR_WRITES; i++) ids[i] = queue_write(ADDR_STATUS, STATUS_PASS_DONE, 4'b0100, 0, 0);
+    cycles(delay);
+    feed_random_sweep(100, SWEEP_REOPEN, 4);
+    for (int i = 0; i < CLEAR_WRITES; i++) begin
+      axi_wait(ids[i]);
+      if (result_resp[ids[i] % 256] !== RESP_OKAY) fail($sformatf("PASS_DONE clear answered %b", result_resp[ids[i] % 256]));
+    end
+    wait_monitor_empty();
+    wait_status(STATUS_PASS_BUSY, 32'h0, 500, "sweep-error pass did not end", status);
+    if (!status[19]) fail($sformatf("SWEEP_ERROR not set after a reopened sweep (STATUS %h)", status));
+    clear_status();
+  endtask
+
+  task automatic run_pass_done();
+    logic [31:0] status;
+    start_run();
+
+    progress("ID and STATUS after reset");
+    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
+    // Run every pass at P = 1, so that the datapath reads the window word in every cycle and the pass end moves
+    // with the sweep by exactly the delay given, against the every-other-cycle grid of the AXI transfers
+    random_traffic(100, 64);
+    set_period(0);
+    cycles(20);
+
+    progress("a PASS refused for its WINDOW leaves PASS_DONE clear");
+    write_refused(ADDR_PASS, 32'd1, "PASS with WINDOW above PERIOD_LAST");
+    cycles(100);
+    read_expect(ADDR_STATUS, 32'h0, STATUS_PASS_DONE | STATUS_PASS_BUSY, "STATUS after a PASS refused for its WINDOW");
+
+    progress("a PASS refused while busy leaves PASS_DONE clear, and the pass sets it when it ends");
+    begin_pass(1'b0, 0);
+    write_refused(ADDR_PASS, 32'd0, "PASS while busy");
+    read_expect(ADDR_STATUS, STATUS_PASS_BUSY, STATUS_PASS_DONE | STATUS_PASS_BUSY, "STATUS after a PASS refused while busy");
+    cycles(8);
+    feed_random_sweep(200, SWEEP_CLEAN, 0);
+    mirror_pattern_adds();
+    wait_pass_end(3000);
+    mirror_pattern_commit();
+
+    progress("PASS_DONE kept by a refused PASS, by writes without the strobe of byte 2 and by zeros");
+    write_refused(ADDR_PASS, 32'd1, "PASS with WINDOW above PERIOD_LAST");
+    expect_pass_done(1'b1, "after a refused PASS");
+    write_expect(ADDR_STATUS, STATUS_PASS_DONE, 4'b1011, RESP_OKAY, "PASS_DONE write without the strobe of byte 2");
+    expect_pass_done(1'b1, "after a write of 1 with wstrb 1011");
+    write_expect(ADDR_STATUS, 32'h0, 4'hF, RESP_OKAY, "STATUS write of zeros");
+    expect_pass_done(1'b1, "after a write of zeros");
+    clear_status();
+    expect_pass_done(1'b1, "after the clear of the other sticky bits");
+    write_expect(ADDR_STATUS, STATUS_PASS_DONE, 4'b0100, RESP_OKAY, "PASS_DONE clear with wstrb 0100");
+    expect_pass_done(1'b0, "after a write of 1 with wstrb 0100");
+
+    progress($sformatf("pattern passes with STATUS read back to back, sweeps 0 to %0d cycles after the start", OFFSETS - 1));
+    for (int delay = 0; delay < OFFSETS; delay++) begin
+      clear_pass_done("pattern pass");
+      pattern_pass_reads(0, delay);
+    end
+
+    progress($sformatf("coefficient passes on training words, read in the same way"));
+    set_training(1, 80);
+    traffic = TRAFFIC_TRAINING;
+    set_setting(ADDR_MON_GAIN, 32'h10);
+    set_setting(ADDR_COEF_SHIFT, 32'd9);
+    cycles(40);
+    for (int delay = 0; delay < OFFSETS; delay++) begin
+      clear_pass_done("coefficient pass");
+      coef_pass_reads(0, delay);
+    end
+    progress($sformatf("coefficients after the passes: COEF_A %h, COEF_B %h", coef_a_cand[0], coef_b_cand[0]));
+
+    progress("a pass that ends on a sweep error sets PASS_DONE with SWEEP_ERROR");
+    random_traffic(100, 64);
+    cycles(20);
+    clear_pass_done("sweep-error pass");
+    begin_pass(1'b0, 0);
+    queue_status_reads(TRAIN_READS);
+    cycles(8);
+    feed_random_sweep(100, SWEEP_MISS, 20);
+    finish_status_reads("sweep-error pass", 3000);
+    read_expect(ADDR_STATUS, STATUS_SWEEP_ERROR | STATUS_PASS_DONE, STATUS_SWEEP_ERROR | STATUS_PASS_DONE,
+                "STATUS after a sweep-error pass");
+    clear_status();
+
+    progress($sformatf("PASS_DONE clears queued around the ends of sweep-error passes, sweeps 0 to %0d cycles later",
+                       CLEAR_OFFSETS - 1));
+    for (int delay = 0; delay < CLEAR_OFFSETS; delay++) clears_around_end(0, delay);
+
+    progress("axi_rst_n alone keeps PASS_DONE, also when the pass ends during it");
+    clear_pass_done("pass across axi_rst_n");
+    begin_pass(1'b0, 0);
+    cycles(8);
+    feed_random_sweep(200, SWEEP_CLEAN, 0);
+    mirror_pattern_adds();
+    axi_reset_alone(60);
+    read_status(status);
+    if (status[0]) fail("bench: the pass was still busy after axi_rst_n, so it did not end during the reset");
+    wait_pass_end(3000);
+    mirror_pattern_commit();
+    axi_reset_alone(5);
+    expect_pass_done(1'b1, "after axi_rst_n alone");
+
+    progress("rst_n alone clears PASS_DONE");
+    core_reset_pulse(4);
+    cycles(8);
+    read_status(status);
+    if (status[20] !== 1'b0 || status[0] !== 1'b0) fail($sformatf("STATUS %h after rst_n, expected PASS_DONE clear", status));
+    write_refused(ADDR_PASS, 32'd0, "PASS during the pattern clear");
+    wait_clear();
+    expect_pass_done(1'b0, "after a PASS refused during the pattern clear");
+
+    progress("a pass abandoned by rst_n never sets PASS_DONE");
+    set_period(0);
+    cycles(20);
+    begin_pass(1'b0, 0);
+    cycles(20);
+    core_reset_pulse(4);
+    cycles(8);
+    read_expect(ADDR_STATUS, 32'h0, STATUS_PASS_DONE | STATUS_PASS_BUSY, "STATUS after rst_n in a pass");
+    wait_clear();
+    cycles(200);
+    read_expect(ADDR_STATUS, 32'h0, STATUS_PASS_DONE | STATUS_PASS_BUSY | STATUS_PAT_BUSY, "STATUS well after rst_n in a pass");
+
+`ifdef XTC_WHITE_BOX
+    progress($sformatf("register file probe: %0d pass ends, %0d with a PASS_DONE clear in the same cycle", probe_ends,
+                       probe_hits));
+    if (probe_hits == 0) fail("no PASS_DONE clear landed in the cycle of a pass end, so set against clear was not tested");
+`else
+    progress("set against clear in the pass-end cycle is judged only in the build with XTC_WHITE_BOX");
+`endif
+    stop_traffic();
+  endtask
+
   task automatic run_pass_through();
     start_run();
     progress("random pass_in for 1500 cycles, with and without traffic");
@@ -2430,6 +2687,51 @@
     if (pass_checked < 1400) fail($sformatf("only %0d pass-through words checked", pass_checked));
   endtask
 
+`ifdef XTC_WHITE_BOX
+  // Register file probe
+  // Look at PASS_DONE in the register file cycle by cycle, because the ports cannot place a clear in the cycle in
+  // which a pass ends. The probe samples on the bench grid, between edges, like every other check here.
+  int probe_ends = 0;
+  int probe_hits = 0;
+
+  initial begin
+    bit known;
+    bit live_before;
+    bit busy_before;
+    bit done_before;
+    bit clear_before;
+    bit done_now;
+    wait (clock_ready);
+    known = 1'b0;
+    forever begin
+      core_tick();
+      done_now = dut.u_register_file.status_word[20];
+      if (known && live_before) begin
+        if (busy_before && !dut.u_register_file.pass_busy) begin
+          probe_ends++;
+          if (clear_before) probe_hits++;
+          if (done_now !== 1'b1) begin
+            fail($sformatf("probe: PASS_DONE %b after the edge at which PASS_BUSY fell (clear in that cycle %b)",
+                           done_now, clear_before));
+          end
+        end else if (!done_before && done_now !== 1'b0) begin
+          fail("probe: PASS_DONE set at an edge at which PASS_BUSY did not fall");
+        end else if (done_before && clear_before && done_now !== 1'b0) begin
+          fail("probe: PASS_DONE kept after a clear with the strobe of byte 2");
+        end else if (done_before && !clear_before && done_now !== 1'b1) begin
+          fail("probe: PASS_DONE cleared without a clear or a core reset");
+        end
+      end
+      live_before = dut.u_register_file.rst_n;
+      busy_before = dut.u_register_file.pass_busy;
+      done_before = done_now;
+      clear_before = dut.u_register_file.write && dut.u_register_file.request_addr == ADDR_STATUS &&
+                     dut.u_register_file.request_wstrb[2] && dut.u_register_file.request_wdata[20];
+      known = 1'b1;
+    end
+  end
+`endif
+
   // Vectors and run selection
 
   task automatic load_vectors();
@@ -2444,8 +2746,8 @@
     $readmemh("tests/cases/coef_pass_config.hex", cp_config);
     $readmemh("tests/cases/coef_pass_training.hex", cp_training);
     $readmemh("tests/cases/coef_pass_monitor.hex", cp_monitor);
-    $readmemh("tests/cases/registers_config.hex", rg_config);
-    $readmemh("tests/cases/registers_access.hex", rg_access);
+    $readmemh("tests/cases/eco1/registers_config.hex", rg_config);
+    $readmemh("tests/cases/eco1/registers_access.hex", rg_access);
     if (dp_config[0] !== 32'(KERNELS) || pp_config[0] !== 32'(KERNELS) || cp_config[0] !== 32'(KERNELS) ||
         rg_config[0] !== 32'(KERNELS)) begin
       fail("vectors in tests/cases were made for another KERNELS, or are missing; run model/gen_cases.py");
@@ -2487,6 +2789,7 @@
       "pattern_pass": run_pattern_pass();
       "coef_pass": run_coef_pass();
       "sweep_error": run_sweep_error();
+      "pass_done": run_pass_done();
       "pass_through": run_pass_through();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
