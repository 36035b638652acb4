// Reset bridge

module xtc_reset_bridge (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic core_reset_n,
  output logic core_handshake_clear,
  output logic core_reset_seen_n,
  output logic core_reset_now_n,
  output logic axi_handshake_clear
);

  logic       rst_sample_n;
  logic [3:0] stretch;
  logic       axi_reset_n;
  logic       axi_reset_seen_n;

  // Sample the core reset
  always_ff @(posedge clk) begin
    rst_sample_n <= rst_n;
  end

  // Stretch the core reset
  // Hold it four cycles past rst_n, so that the AXI side, which samples every other edge, sees even a one-cycle
  // reset and has cleared its request toggle before the core samples the toggle again.
  always_ff @(posedge clk) begin
    if (!rst_sample_n) begin
      stretch <= '0;
    end else begin
      stretch <= {stretch[2:0], 1'b1};
    end
  end

  assign core_reset_n = stretch[3];

  // Sample the AXI reset
  always_ff @(posedge axi_clk) begin
    axi_reset_n <= axi_rst_n;
  end

  // Register each reset into the other domain
  always_ff @(posedge clk) begin
    axi_reset_seen_n <= axi_reset_n;
  end

  always_ff @(posedge axi_clk) begin
    core_reset_seen_n <= core_reset_n;
  end

  // Show the core reset to the AXI slave without the extra register
  // The registered copy comes one axi_clk cycle too late, both to hold ready low for an access that starts right after a
  // short reset and to turn an answer that the core gives in that cycle into SLVERR.
  assign core_reset_now_n = rst_sample_n && core_reset_n;

  // Clear both toggle ends while either reset is seen
  assign core_handshake_clear = !core_reset_n || !axi_reset_seen_n;
  assign axi_handshake_clear = !axi_reset_n || !core_reset_seen_n;

endmodule
