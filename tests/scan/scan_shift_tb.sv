// Scan shift through every chain of the stitched netlist

`timescale 1ns/1ps

`ifndef FRM_DUT
`define FRM_DUT caracal_frm
`endif

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime HALF_PERIOD = 5.0;
  localparam int EXTRA_CYCLES = 256;
  localparam int CYCLES = LONGEST_CHAIN + EXTRA_CYCLES;

  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         client_valid;
  logic [3:0]   client_port;
  logic [127:0] client_data;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         csr_irq;

  // The functional clocks run and the resets stay asserted, since with
  // scan_mode at 1 neither may reach the chains.
  logic rx_clk = 1'b0;
  logic cl_clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.4705 rx_clk = ~rx_clk;
  always #0.5 cl_clk = ~cl_clk;
  always #2.0 reg_clk = ~reg_clk;

  `FRM_DUT dut (
    .rx_clk(rx_clk),
    .cl_clk(cl_clk),
    .reg_clk(reg_clk),
    .rx_rst_n(1'b0),
    .cl_rst_n(1'b0),
    .reg_rst_n(1'b0),
    .line_valid(1'b0),
    .line_slot(4'd0),
    .line_data('0),
    .client_valid(client_valid),
    .client_port(client_port),
    .client_data(client_data),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr(12'd0),
    .csr_wdata(32'd0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_irq(csr_irq),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // A random pattern for each chain, so that a chain that is too long, too
  // short or joined to another shows up.
  logic pattern [SCAN_CHAINS][CYCLES];
  int   compared [SCAN_CHAINS];
  int   mismatches [SCAN_CHAINS];
  int   first_mismatch [SCAN_CHAINS];

  initial begin
    int passed;
    int failed;
    int seed;

    if (SCAN_CHAINS != $bits(scan_in)) begin
      $display("FAIL the chain plan has %0d chains, the netlist %0d", SCAN_CHAINS, $bits(scan_in));
      $fatal(1, "scan_sim: 0 passed, %0d failed", SCAN_CHAINS);
    end

    seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom());
      end
    end

    // Shift
    // Data enters while scan_clk is low. After rising edge k the last flop
    // of a chain of n flops holds the bit that entered before edge k-n+1,
    // inverted once per flop.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;

      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - CHAIN_FLOPS[chain] + 1;
        if (source >= 0) begin
          expected = pattern[chain][source] ^ 1'(CHAIN_FLOPS[chain] % 2);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
    end

    // Verdict
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        passed++;
        $display("PASS chain %0d: %0d flops, %0d lockup latches, %0d bits out as shifted in",
                 chain, CHAIN_FLOPS[chain], CHAIN_LATCHES[chain], compared[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d lockup latches, %0d of %0d bits wrong, the first after edge %0d",
                 chain, CHAIN_FLOPS[chain], CHAIN_LATCHES[chain], mismatches[chain], compared[chain],
                 first_mismatch[chain]);
      end
    end

    if (failed == 0) begin
      $display("scan_sim: %0d passed, %0d failed", passed, failed);
      $finish;
    end else begin
      $fatal(1, "scan_sim: %0d passed, %0d failed", passed, failed);
    end
  end

endmodule
