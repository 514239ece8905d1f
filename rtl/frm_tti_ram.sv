// TTI SRAM wrapper
//
// The macro has no byte mask, so an update reads its word in the request
// cycle, registers it in the next one and writes it back with one byte lane
// replaced in the cycle after. A host access takes one SRAM cycle in which no
// update starts or is in flight, and after reset every word is written with
// zero before anything else runs.
module frm_tti_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        upd_req,
  input  logic [7:0]  upd_addr,
  input  logic [2:0]  upd_lane,
  input  logic [7:0]  upd_byte,

  input  logic        host_valid,
  input  logic        host_we,
  input  logic [7:0]  host_addr,
  input  logic [63:0] host_wdata,
  output logic        host_done,
  output logic [63:0] host_rdata,

  output logic        clearing
);

  // Clearing after reset
  // The registers behind each clock gate here load without a condition of
  // their own, because their gate opens only for their load. The clearing
  // registers are the only ones with a reset, and their gate opens for it.
  logic [7:0] clear_addr;
  logic       clear_clk;

  frm_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (reset | clearing),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF) clearing <= 1'b0;
    end
  end

  // Update pipeline
  logic        update_start;
  logic        update_read;
  logic        update_write;
  logic [7:0]  update_addr;
  logic [2:0]  update_lane;
  logic [7:0]  update_byte;
  logic [63:0] update_data;
  logic [63:0] merged_data;
  logic [63:0] ram_rdata;
  logic        request_clk;
  logic        read_clk;

  assign update_start = upd_req & ~clearing;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_read <= 1'b0;
      update_write <= 1'b0;
    end else begin
      update_read <= update_start;
      update_write <= update_read;
    end
  end

  // Request and read word registers
  frm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (update_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    update_addr <= upd_addr;
    update_lane <= upd_lane;
    update_byte <= upd_byte;
  end

  frm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (update_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    update_data <= ram_rdata;
  end

  // Lane 0 is the most significant byte
  always_comb begin
    merged_data = update_data;
    for (int lane = 0; lane < 8; lane++) begin
      if (update_lane == 3'(lane)) merged_data[63-8*lane -: 8] = update_byte;
    end
  end

  // Host access
  logic host_start;
  logic host_busy;
  logic host_read;
  logic host_clk;

  assign host_start = host_valid & ~host_busy & ~host_done & ~clearing
                    & ~upd_req & ~update_read & ~update_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_busy <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_busy <= host_start;
      host_done <= host_busy;
    end
  end

  assign host_read = host_busy & ~host_we;

  frm_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_read),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_rdata <= ram_rdata;
  end

  // SRAM port
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic        ram_clk;

  always_comb begin
    ram_enable = ~reset & (clearing | update_start | update_write | host_start);
    ram_write = clearing | update_write | (host_start & host_we);
    if (clearing) begin
      ram_addr = clear_addr;
    end else if (update_write) begin
      ram_addr = update_addr;
    end else if (update_start) begin
      ram_addr = upd_addr;
    end else begin
      ram_addr = host_addr;
    end
    if (clearing) begin
      ram_wdata = '0;
    end else if (update_write) begin
      ram_wdata = merged_data;
    end else begin
      ram_wdata = host_wdata;
    end
  end

  // The kit charges its clock energy on every edge, so the SRAM clock only
  // runs in the cycles that use it.
  frm_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ram_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // Updates come at least three cycles apart
  assert property (@(posedge clk) disable iff (reset) upd_req |-> !update_read && !update_write);

endmodule
