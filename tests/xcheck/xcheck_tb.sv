// Four-state reset run, checking that no output is unknown after reset

`timescale 1ns/1ps

`ifndef FRM_DUT
`define FRM_DUT caracal_frm
`endif

module xcheck_tb;

  localparam realtime RX_PERIOD = 0.941;
  localparam realtime CL_PERIOD = 1.0;
  localparam realtime REG_PERIOD = 4.0;
  localparam int RESET_CYCLES = 8;
  localparam int ACCESS_TIMEOUT = 200;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PORT_ENABLE = 12'h001;
  localparam logic [11:0] ADDR_IRQ_MASK = 12'h008;
  localparam logic [11:0] ADDR_DOMAIN_STATUS = 12'h00A;
  localparam logic [11:0] ADDR_PORT_STATUS = 12'h020;
  localparam logic [11:0] ADDR_COUNTER = 12'h100;
  localparam logic [11:0] ADDR_TTI = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h46524D03;

  logic rx_clk = 1'b0;
  logic cl_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic cl_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         line_valid = 1'b0;
  logic [3:0]   line_slot = '0;
  logic [127:0] line_data = '0;
  logic         client_valid;
  logic [3:0]   client_port;
  logic [127:0] client_data;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [11:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         csr_irq;
  logic [15:0]  scan_out;

  always #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  always #(CL_PERIOD / 2) cl_clk = ~cl_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  `FRM_DUT dut (
    .rx_clk(rx_clk),
    .cl_clk(cl_clk),
    .reg_clk(reg_clk),
    .rx_rst_n(rx_rst_n),
    .cl_rst_n(cl_rst_n),
    .reg_rst_n(reg_rst_n),
    .line_valid(line_valid),
    .line_slot(line_slot),
    .line_data(line_data),
    .client_valid(client_valid),
    .client_port(client_port),
    .client_data(client_data),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_irq(csr_irq),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Unknown outputs
  // Each output is checked in the middle of every cycle of its clock, from
  // the first rising edge after its domain's reset pin first rises to the
  // end of the run, later resets included. client_port, client_data and
  // csr_rdata are zero outside a transfer, so they are checked in every
  // cycle too.
  typedef enum int {
    CLIENT_VALID,
    CLIENT_PORT,
    CLIENT_DATA,
    CSR_ACK,
    CSR_RDATA,
    CSR_IRQ,
    OUTPUTS
  } output_t;

  string output_name [OUTPUTS] = '{"client_valid", "client_port", "client_data", "csr_ack", "csr_rdata", "csr_irq"};
  int    unknown_cycles [OUTPUTS];
  int    checked_cycles [OUTPUTS];
  bit    cl_checked = 1'b0;
  bit    reg_checked = 1'b0;

  function automatic void check_known(output_t which, logic known);
    checked_cycles[which]++;
    if (!known) begin
      if (unknown_cycles[which] == 0) begin
        $display("FAIL %s is unknown at %0.3f ns", output_name[which], $realtime);
      end
      unknown_cycles[which]++;
    end
  endfunction

  always @(posedge cl_clk) begin
    if (cl_rst_n) begin
      cl_checked <= 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      reg_checked <= 1'b1;
    end
  end

  always @(negedge cl_clk) begin
    if (cl_checked) begin
      check_known(CLIENT_VALID, !$isunknown(client_valid));
      check_known(CLIENT_PORT, !$isunknown(client_port));
      check_known(CLIENT_DATA, !$isunknown(client_data));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checked) begin
      check_known(CSR_ACK, !$isunknown(csr_ack));
      check_known(CSR_RDATA, !$isunknown(csr_rdata));
      check_known(CSR_IRQ, !$isunknown(csr_irq));
    end
  end

  // Line traffic
  // Random words in every slot of the round robin from the end of the first
  // reset on. They keep coming through the later resets, so that the
  // dropped-word paths are taken too.
  bit line_on = 1'b0;

  always @(negedge rx_clk) begin
    if (line_on) begin
      line_valid <= 1'b1;
      line_slot <= (line_slot == 4'd11) ? 4'd0 : line_slot + 4'd1;
      line_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
    end
  end

  // Register accesses
  int accesses_passed = 0;
  int accesses_failed = 0;
  bit verbose = $test$plusargs("verbose");

  // The host drives on the falling edge of reg_clk, and drops csr_req in the
  // cycle of the acknowledge.
  task automatic access(input string what, input bit write, input logic [11:0] address,
                        input logic [31:0] write_data, output logic [31:0] read_data, output bit good);
    int cycles;
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = write_data;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (csr_ack !== 1'b1 && cycles < ACCESS_TIMEOUT);
    read_data = csr_rdata;
    good = 1'b0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    if (csr_ack !== 1'b1) begin
      accesses_failed++;
      $display("FAIL %s at 0x%03h: no acknowledge within %0d cycles", what, address, ACCESS_TIMEOUT);
    end else if ($isunknown(read_data)) begin
      accesses_failed++;
      $display("FAIL %s at 0x%03h: read data %h is unknown", what, address, read_data);
    end else begin
      accesses_passed++;
      good = 1'b1;
    end
    if (verbose) begin
      $display("%0.3f ns: %s at 0x%03h %s %h after %0d cycles", $realtime, what, address,
               write ? "wrote" : "read", write ? write_data : read_data, cycles);
    end
  endtask

  task automatic read_expect(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit good;
    access(what, 1'b0, address, '0, value, good);
    if (good && value !== expected) begin
      accesses_passed--;
      accesses_failed++;
      $display("FAIL %s at 0x%03h: read %h, expected %h", what, address, value, expected);
    end
  endtask

  task automatic read(input string what, input logic [11:0] address);
    logic [31:0] value;
    bit good;
    access(what, 1'b0, address, '0, value, good);
  endtask

  task automatic write(input string what, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit good;
    access(what, 1'b1, address, value, ignored, good);
  endtask

  // Waits until the rx domain has left reset and cleared its SRAMs
  task automatic wait_rx_ready();
    logic [31:0] status;
    bit good;
    int polls;
    polls = 0;
    do begin
      access("DOMAIN_STATUS poll", 1'b0, ADDR_DOMAIN_STATUS, '0, status, good);
      polls++;
    end while (status[0] !== 1'b0 && polls < 100);
    if (status[0] !== 1'b0) begin
      accesses_failed++;
      $display("FAIL RX_IN_RESET still set after %0d polls", polls);
    end
  endtask

  task automatic some_accesses(input string after);
    read_expect({"ID after ", after}, ADDR_ID, ID_VALUE);
    read({"DOMAIN_STATUS after ", after}, ADDR_DOMAIN_STATUS);
    read({"PORT_STATUS 0 after ", after}, ADDR_PORT_STATUS);
    read({"COUNTER 0 after ", after}, ADDR_COUNTER);
    read({"TTI 0 after ", after}, ADDR_TTI);
  endtask

  // Resets
  task automatic pulse_rx_reset();
    @(negedge rx_clk) rx_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge rx_clk);
    rx_rst_n = 1'b1;
  endtask

  task automatic pulse_cl_reset();
    @(negedge cl_clk) cl_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge cl_clk);
    cl_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    @(negedge reg_clk) reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  initial begin
    int passed;
    int failed;

    for (int which = 0; which < OUTPUTS; which++) begin
      unknown_cycles[which] = 0;
      checked_cycles[which] = 0;
    end

    // Power-up: every reset from time zero, released one domain at a time
    fork
      begin
        repeat (RESET_CYCLES) @(negedge rx_clk);
        rx_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge cl_clk);
        cl_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    line_on = 1'b1;

    // Idle, then the first accesses
    repeat (50) @(negedge reg_clk);
    read_expect("ID", ADDR_ID, ID_VALUE);
    wait_rx_ready();
    write("IRQ_MASK", ADDR_IRQ_MASK, 32'h0000_1FFF);
    write("PORT_ENABLE", ADDR_PORT_ENABLE, 32'h0000_0FFF);
    write("COUNTER 5", ADDR_COUNTER + 12'd5, 32'h1234_5678);
    read_expect("COUNTER 5", ADDR_COUNTER + 12'd5, 32'h1234_5678);
    some_accesses("power-up");

    // Each reset alone, with traffic running
    pulse_rx_reset();
    read("COUNTER 0 in rx reset", ADDR_COUNTER);
    wait_rx_ready();
    some_accesses("rx reset");

    pulse_cl_reset();
    repeat (20) @(negedge reg_clk);
    some_accesses("cl reset");

    pulse_reg_reset();
    repeat (3) @(negedge reg_clk);
    some_accesses("reg reset");
    write("IRQ_MASK", ADDR_IRQ_MASK, 32'h0000_1FFF);
    repeat (50) @(negedge reg_clk);

    // Verdict
    passed = 0;
    failed = 0;
    for (int which = 0; which < OUTPUTS; which++) begin
      if (checked_cycles[which] == 0) begin
        failed++;
        $display("FAIL %s was never checked", output_name[which]);
      end else if (unknown_cycles[which] != 0) begin
        failed++;
        $display("FAIL %s unknown in %0d of %0d cycles", output_name[which], unknown_cycles[which],
                 checked_cycles[which]);
      end else begin
        passed++;
        $display("PASS %s known in all %0d cycles", output_name[which], checked_cycles[which]);
      end
    end
    if (accesses_failed == 0) begin
      passed++;
      $display("PASS %0d register accesses acknowledged with known data", accesses_passed);
    end else begin
      failed++;
      $display("FAIL %0d register accesses failed", accesses_failed);
    end

    if (failed == 0) begin
      $display("xcheck: %0d passed, %0d failed", passed, failed);
      $finish;
    end else begin
      $fatal(1, "xcheck: %0d passed, %0d failed", passed, failed);
    end
  end

endmodule
