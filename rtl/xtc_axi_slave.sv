// AXI4-Lite slave

module xtc_axi_slave
  import xtc_pkg::*;
(
  input  logic                     axi_clk,
  input  logic                     axi_rst_n,
  input  logic                     core_reset_seen_n,
  input  logic                     core_reset_now_n,
  input  logic                     handshake_clear,

  input  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [AXI_DATA_BITS-1:0] s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  output logic [1:0]               s_axi_bresp,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_araddr,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  output logic [AXI_DATA_BITS-1:0] s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,

  output logic                     request_toggle,
  output logic                     request_write,
  output logic [AXI_ADDR_BITS-1:0] request_addr,
  output logic [AXI_DATA_BITS-1:0] request_wdata,
  output logic [3:0]               request_wstrb,
  input  logic                     response_toggle,
  input  logic                     response_error,
  input  logic [AXI_DATA_BITS-1:0] response_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic write_ready;
  logic read_ready;
  logic request_pending;
  logic response_seen;
  logic idle;
  logic offer;
  logic write_waiting;
  logic write_accept;
  logic read_accept;
  logic response_arrived;
  logic core_live;
  logic [1:0] core_resp;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  // Decode the handshakes
  assign idle = !request_pending && !s_axi_bvalid && !s_axi_rvalid;
  assign write_waiting = s_axi_awvalid && s_axi_wvalid;
  assign write_accept = write_ready && write_waiting;
  assign read_accept = read_ready && s_axi_arvalid;
  assign response_arrived = request_pending && response_seen == request_toggle;
  assign core_resp = response_error ? SLVERR : OKAY;

  // See the core reset from the first axi_clk edge after rst_n is sampled low until the registered copy ends
  // One view decides both ready and SLVERR, so no answer from the core can arrive between the two.
  assign core_live = core_reset_now_n && core_reset_seen_n;

  // Offer ready only outside both resets
  // The clear holds both toggle ends at 0 on every edge, so they are already 0 when it ends.
  assign offer = idle && !handshake_clear && core_live && !write_ready && !read_ready;

  // Offer one transfer at a time, writes first
  // The slave's own state takes axi_rst_n straight from the pin, so bvalid and rvalid are low from the first edge of the reset.
  // Ready is high for one cycle only, because the handshake that ends it is known only after the edge.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= offer && write_waiting;
      read_ready <= offer && !write_waiting && s_axi_arvalid;
    end
  end

  // Hold the request for the core
  always_ff @(posedge axi_clk) begin
    if (write_ready) begin
      request_addr <= s_axi_awaddr;
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
      request_write <= 1'b1;
    end else if (read_ready) begin
      request_addr <= s_axi_araddr;
      request_write <= 1'b0;
    end
  end

  // Toggle the request, and follow the core's answer
  always_ff @(posedge axi_clk) begin
    if (handshake_clear) begin
      request_toggle <= 1'b0;
      response_seen <= 1'b0;
    end else begin
      response_seen <= response_toggle;
      if (write_accept || read_accept) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  // Wait for the core
  // A transfer that meets a core reset gets SLVERR at once, since the core drops it.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request_pending <= 1'b0;
    end else if ((write_accept || read_accept) && core_live) begin
      request_pending <= 1'b1;
    end else if (response_arrived || !core_live) begin
      request_pending <= 1'b0;
    end
  end

  // Answer a write
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else if (write_accept && !core_live) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= SLVERR;
    end else if (request_pending && request_write && !core_live) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= SLVERR;
    end else if (response_arrived && request_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= core_resp;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Answer a read
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else if (read_accept && !core_live) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= SLVERR;
    end else if (request_pending && !request_write && !core_live) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= SLVERR;
    end else if (response_arrived && !request_write) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= core_resp;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // Load the read data with its answer
  always_ff @(posedge axi_clk) begin
    if (read_accept && !core_live) begin
      s_axi_rdata <= '0;
    end else if (request_pending && !request_write && !core_live) begin
      s_axi_rdata <= '0;
    end else if (response_arrived && !request_write) begin
      s_axi_rdata <= response_rdata;
    end
  end

endmodule
