--- a/rtl/xtc_register_file.sv
+++ b/rtl/xtc_register_file.sv
@@ -61,7 +61,8 @@
   localparam logic [AXI_ADDR_BITS-1:0] ADDR_PAT_DATA_HI = 12'h034;
   localparam logic [AXI_ADDR_BITS-1:0] ADDR_PAT_SET = 12'h038;
 
-  localparam logic [31:0] ID_VALUE = 32'h5854_0100 + 32'(KERNELS);
+  // Release 1.1 reads 0x02 in ID[15:8]
+  localparam logic [31:0] ID_VALUE = 32'h5854_0200 + 32'(KERNELS);
 
   logic                      request_seen;
   logic                      request;
@@ -74,6 +75,7 @@
   logic                      range_drop_flag;
   logic                      timeout_drop_flag;
   logic                      sweep_error_flag;
+  logic                      pass_done_flag;
   logic                      pass_refused;
   logic                      coef_refused;
   logic                      set_refused;
@@ -85,6 +87,7 @@
   logic                      clear_range_drop;
   logic                      clear_timeout_drop;
   logic                      clear_sweep_error;
+  logic                      clear_pass_done;
 
   // Follow the AXI request toggle
   always_ff @(posedge clk) begin
@@ -242,6 +245,7 @@
   assign clear_range_drop = write && request_addr == ADDR_STATUS && request_wstrb[2] && request_wdata[17];
   assign clear_timeout_drop = write && request_addr == ADDR_STATUS && request_wstrb[2] && request_wdata[18];
   assign clear_sweep_error = write && request_addr == ADDR_STATUS && request_wstrb[2] && request_wdata[19];
+  assign clear_pass_done = write && request_addr == ADDR_STATUS && request_wstrb[2] && request_wdata[20];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -257,8 +261,19 @@
     end
   end
 
+  // Release 1.1: PASS_DONE is set at the edge at which PASS_BUSY clears
+  // PASS_BUSY clears only on pass_done while it is set (a PASS write is refused
+  // while it is set), so the set term is the clear term of PASS_BUSY.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pass_done_flag <= 1'b0;
+    end else begin
+      pass_done_flag <= (pass_busy && pass_done) || (pass_done_flag && !clear_pass_done);
+    end
+  end
+
   // Select the read word
-  assign status_word = {12'h0, sweep_error_flag, timeout_drop_flag, range_drop_flag, misalign_flag, pat_busy, 6'h0, estimator_busy, pass_busy};
+  assign status_word = {11'h0, pass_done_flag, sweep_error_flag, timeout_drop_flag, range_drop_flag, misalign_flag, pat_busy, 6'h0, estimator_busy, pass_busy};
 
   always_comb begin
     read_word = '0;
