// Counter SRAM wrapper
//
// An update reads its word in the request cycle, registers the read data in
// the next one and writes the wrapped 32-bit sum in the cycle after. A host
// access takes one SRAM cycle in which no update starts or is in flight, and
// after reset every word is written with zero before anything else runs.
module frm_pm_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        upd_req,
  input  logic [7:0]  upd_addr,
  input  logic [7:0]  upd_incr,

  input  logic        host_valid,
  input  logic        host_we,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,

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
  logic [7:0]  update_incr;
  logic [31:0] update_data;
  logic [31:0] ram_rdata;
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
    update_incr <= upd_incr;
  end

  frm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (update_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The low byte's carry is taken with the read word, so that the write
  // cycle selects the upper bits from a flop. update_incr holds from the
  // request to the write, since updates come at least three cycles apart.
  logic        low_carry;
  logic [8:0]  read_low_sum;

  assign read_low_sum = {1'b0, ram_rdata[7:0]} + {1'b0, update_incr};

  always_ff @(posedge read_clk) begin
    update_data <= ram_rdata;
    low_carry <= read_low_sum[8];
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

  // Counter sum
  // The registered carry out of the low byte selects the upper 24 bits or
  // their increment, so the upper carry chain runs beside the low byte's
  // adder and leaves the write cycle's path.
  logic [7:0]  low_sum;
  logic [23:0] high_incremented;
  logic [31:0] update_sum;

  assign low_sum = update_data[7:0] + update_incr;
  assign high_incremented = update_data[31:8] + 24'd1;
  assign update_sum = {low_carry ? high_incremented : update_data[31:8], low_sum};

  // SRAM port
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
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
      ram_wdata = update_sum;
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

  fakeram7_256x32 u_ram (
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
