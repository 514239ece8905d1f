// Host access to the counter and TTI SRAMs, rx_clk end
//
// The request from the register domain is synchronized, and its rising edge
// takes the held address and data into rx_clk registers and starts one access
// on the selected SRAM. The read data is held and the acknowledge raised when
// the SRAM is done, and the acknowledge falls once the request has fallen.
// A request that rises while the SRAMs are cleared after reset is ignored and
// must fall and rise again, so that an access cut off by the reset is never
// replayed.
module frm_host_rx (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        host_req,
  input  logic        host_we,
  input  logic        host_sel,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [63:0] host_rdata,

  input  logic        pm_clearing,
  output logic        pm_host_valid,
  output logic        pm_host_we,
  output logic [7:0]  pm_host_addr,
  output logic [31:0] pm_host_wdata,
  input  logic        pm_host_done,
  input  logic [31:0] pm_host_rdata,

  input  logic        tti_clearing,
  output logic        tti_host_valid,
  output logic        tti_host_we,
  output logic [7:0]  tti_host_addr,
  output logic [63:0] tti_host_wdata,
  input  logic        tti_host_done,
  input  logic [63:0] tti_host_rdata
);

  // Request synchronizer
  logic request;
  logic request_last;
  logic request_rise;
  logic clearing;

  frm_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (host_req),
    .q     (request)
  );

  assign clearing = pm_clearing | tti_clearing;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_last <= 1'b0;
    end else begin
      request_last <= request;
    end
  end

  assign request_rise = request & ~request_last & ~clearing;

  // Held access
  logic        busy;
  logic        access_we;
  logic        access_tti;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_clk;

  assign access_done = access_tti ? tti_host_done : pm_host_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (request_rise) begin
      busy <= 1'b1;
    end else if (busy && access_done) begin
      busy <= 1'b0;
    end
  end

  // The access and read data registers load on every edge of their gated
  // clocks, which run only for their load. They are used only while busy
  // or with the acknowledge, so they need no reset.
  frm_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (request_rise),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= host_we;
    access_tti <= host_sel;
    access_addr <= host_addr;
    access_wdata <= host_wdata;
  end

  // TTI words are read-only from the host, so a TTI write becomes a read
  // that returns zero.
  assign pm_host_valid = busy & ~access_tti;
  assign pm_host_we = access_we;
  assign pm_host_addr = access_addr;
  assign pm_host_wdata = access_wdata;
  assign tti_host_valid = busy & access_tti;
  assign tti_host_we = 1'b0;
  assign tti_host_addr = access_addr;
  assign tti_host_wdata = '0;

  // Acknowledge
  logic access_end;
  logic rdata_clk;

  assign access_end = busy & access_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_ack <= 1'b0;
    end else if (!request) begin
      host_ack <= 1'b0;
    end else if (access_end) begin
      host_ack <= 1'b1;
    end
  end

  // Read data
  frm_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access_end),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (access_we) begin
      host_rdata <= '0;
    end else if (access_tti) begin
      host_rdata <= tti_host_rdata;
    end else begin
      host_rdata <= {32'd0, pm_host_rdata};
    end
  end

  // A new request never rises while the last one is still in flight
  assert property (@(posedge clk) disable iff (reset) request_rise |-> !busy);

endmodule
