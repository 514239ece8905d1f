// Fill probe of the rate FIFO around the top-level testbench
`timescale 1ns/1ps

module rate_fifo_probe;
  import frm_tb_pkg::*;

  caracal_frm_tb bench ();

  // Signals of the block that the probe watches. Every reference into the
  // design stands here.
  wire                 clock = bench.cl_clk;
  wire [5*PORTS-1:0]   fill_seen = bench.dut.cl_fill;
  wire [PORTS-1:0]     row_toggle = bench.dut.u_egress.toggle_seen;
  wire [PORTS-1:0]     out_of_frame = bench.dut.oof;
  wire [PORTS-1:0]     enabled = bench.dut.cl_port_enable;
  wire                 flushing = bench.dut.cl_flushing;

  // A row's fill must stay within these bounds
  localparam int FILL_LOW = 1;
  localparam int FILL_HIGH = FIFO_DEPTH - 1;
  localparam int REPORTS_PER_PORT = 8;

  int failures = 0;
  int row_starts [PORTS];
  logic toggle_last [PORTS];
  int row_low [PORTS];
  int row_high [PORTS];
  realtime row_time [PORTS];
  int rows_checked [PORTS];
  int rows_outside [PORTS];
  int least [PORTS];
  int greatest [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      row_starts[port] = 0;
      toggle_last[port] = 1'b0;
      row_low[port] = FIFO_DEPTH;
      row_high[port] = 0;
      row_time[port] = 0.0;
      rows_checked[port] = 0;
      rows_outside[port] = 0;
      least[port] = FIFO_DEPTH + 1;
      greatest[port] = -1;
    end
  end

  function automatic void check_row(int port);
    rows_checked[port]++;
    least[port] = row_low[port] < least[port] ? row_low[port] : least[port];
    greatest[port] = row_high[port] > greatest[port] ? row_high[port] : greatest[port];
    if (row_low[port] < FILL_LOW || row_high[port] > FILL_HIGH) begin
      rows_outside[port]++;
      failures++;
      if (rows_outside[port] <= REPORTS_PER_PORT) begin
        $display("PROBE FAIL %0.1f ns: port %0d, row %0d in frame from %0.1f ns: fill %0d to %0d, outside %0d to %0d",
                 $realtime, port, row_starts[port], row_time[port], row_low[port], row_high[port], FILL_LOW,
                 FILL_HIGH);
      end
    end
  endfunction

  // Rows as the egress sees them start with a change of its synchronized
  // row toggle. A port's rows are checked from its second row start in
  // frame, and the row that a loss of frame, a disable or a flush cuts
  // short is dropped.
  always @(negedge clock) begin
    for (int port = 0; port < PORTS; port++) begin
      int fill;
      bit in_frame;
      bit row_start;
      fill = int'(fill_seen[5*port +: 5]);
      in_frame = out_of_frame[port] === 1'b0 && enabled[port] === 1'b1 && flushing === 1'b0;
      row_start = row_toggle[port] !== toggle_last[port];
      toggle_last[port] = row_toggle[port];
      if (!in_frame) begin
        row_starts[port] = 0;
      end else if (row_start) begin
        if (row_starts[port] >= 2) begin
          check_row(port);
        end
        row_starts[port]++;
        row_low[port] = fill;
        row_high[port] = fill;
        row_time[port] = $realtime;
      end else if (row_starts[port] >= 2) begin
        if ($isunknown(fill_seen[5*port +: 5])) begin
          failures++;
          $display("PROBE FAIL %0.1f ns: port %0d, fill unknown", $realtime, port);
        end
        row_low[port] = fill < row_low[port] ? fill : row_low[port];
        row_high[port] = fill > row_high[port] ? fill : row_high[port];
      end
    end
  end

  // Summary when the bench finishes. A port with no row checked fails,
  // because every run of the probe keeps all twelve ports in frame.
  final begin
    for (int port = 0; port < PORTS; port++) begin
      if (rows_checked[port] == 0) begin
        failures++;
        $display("PROBE FAIL port %0d: no row checked", port);
      end else begin
        $display("probe port %0d: %0d rows checked, fill %0d to %0d, %0d rows outside %0d to %0d", port,
                 rows_checked[port], least[port], greatest[port], rows_outside[port], FILL_LOW, FILL_HIGH);
      end
    end
    $display("probe: %0.1f us simulated", $realtime / 1000.0);
    if (failures == 0) begin
      $display("PROBE PASS");
    end else begin
      $display("PROBE FAIL %0d rows or samples outside the bounds", failures);
    end
  end

endmodule
