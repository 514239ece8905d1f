// Client egress: per-port NCO and loop filter, read scheduler, client port.
// The ports take turns in a twelve-cycle round robin on cl_clk. In its turn a
// port steps its NCO phase and asks the FIFO for a word on a carry. The step
// follows the row: 1/32 above the increment while the row's payload arrives
// and about 0.61 of it in the gap that follows, which halves the fill's swing
// over a row. Once a row, on a changed row toggle from the demapper, the loop
// filter steers the increment from the fill so that the FIFO holds near
// LOOP_TARGET words at every row start.
module frm_egress
  import frm_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic [PORTS-1:0]     cl_port_enable,
  input  logic [4:0]           loop_target,
  input  logic [4:0]           kp_shift,
  input  logic [4:0]           ki_shift,
  input  logic [23:0]          nco_nominal,
  input  logic [PORTS-1:0]     port_clear,

  input  logic [PORTS-1:0]     row_toggle,
  input  logic [PORTS-1:0]     port_oof,

  input  logic [5*PORTS-1:0]   cl_fill,
  input  logic                 cl_flushing,
  output logic                 rd_req,
  output logic [PORT_BITS-1:0] rd_port,
  input  logic                 rd_valid,
  input  logic [PORT_BITS-1:0] rd_port_q,
  input  logic [WORD_BITS-1:0] rd_data,

  output logic                 client_valid,
  output logic [PORT_BITS-1:0] client_port,
  output logic [WORD_BITS-1:0] client_data,
  output logic [PORTS-1:0]     underflow,
  output logic [PORTS-1:0]     port_running
);

  localparam int PHASE_BITS = 24;
  localparam int FRACTION_BITS = 8;
  localparam int ERROR_BITS = 7 + FRACTION_BITS;
  localparam int SHIFT_BITS = ERROR_BITS + 31;
  localparam int ERROR_KI_BITS = PHASE_BITS + 1;
  localparam int ERROR_KP_BITS = PHASE_BITS + 2;
  localparam int INTEGRAL_SUM_BITS = PHASE_BITS + 2;
  localparam int INC_SUM_BITS = PHASE_BITS + 3;
  localparam logic [PHASE_BITS-1:0] NOMINAL_RESET = NCO_NOMINAL_RESET[PHASE_BITS-1:0];

  // A row is 245.1 turns at 1 GHz, and its payload words 1 to 238 arrive in
  // the first 228.8. With 227 fast turns at 33/32 and the rest at 39/64 the
  // row's mean step is the increment within 40 ppm.
  localparam int COUNT_BITS = 8;
  localparam logic [COUNT_BITS-1:0] FAST_TURNS = COUNT_BITS'(227);

  // Payload that a long pause of the hub pushes into the gap would pile up
  // at the slow step, so the step stays fast from this fill on.
  localparam logic [4:0] FAST_FILL = 5'(FIFO_DEPTH - 3);

  function automatic logic [PHASE_BITS-1:0] fast_step(input logic [PHASE_BITS-1:0] inc);
    logic [PHASE_BITS:0] sum;
    sum = {1'b0, inc} + {6'b0, inc[PHASE_BITS-1:5]};
    return sum[PHASE_BITS] ? '1 : sum[PHASE_BITS-1:0];
  endfunction

  function automatic logic [PHASE_BITS-1:0] slow_step(input logic [PHASE_BITS-1:0] inc);
    return {1'b0, inc[PHASE_BITS-1:1]} + {4'b0, inc[PHASE_BITS-1:4]}
           + {5'b0, inc[PHASE_BITS-1:5]} + {6'b0, inc[PHASE_BITS-1:6]};
  endfunction

  function automatic logic signed [ERROR_KI_BITS-1:0] saturate_ki(input logic signed [SHIFT_BITS-1:0] value);
    if (value > SHIFT_BITS'(2 ** (ERROR_KI_BITS - 1) - 1)) begin
      return {1'b0, {(ERROR_KI_BITS - 1){1'b1}}};
    end
    if (value < -SHIFT_BITS'(2 ** (ERROR_KI_BITS - 1))) begin
      return {1'b1, {(ERROR_KI_BITS - 1){1'b0}}};
    end
    return value[ERROR_KI_BITS-1:0];
  endfunction

  function automatic logic signed [ERROR_KP_BITS-1:0] saturate_kp(input logic signed [SHIFT_BITS-1:0] value);
    if (value > SHIFT_BITS'(2 ** (ERROR_KP_BITS - 1) - 1)) begin
      return {1'b0, {(ERROR_KP_BITS - 1){1'b1}}};
    end
    if (value < -SHIFT_BITS'(2 ** (ERROR_KP_BITS - 1))) begin
      return {1'b1, {(ERROR_KP_BITS - 1){1'b0}}};
    end
    return value[ERROR_KP_BITS-1:0];
  endfunction

  // Row toggles into cl_clk
  logic [PORTS-1:0] toggle_seen;

  frm_sync #(.WIDTH(PORTS)) u_toggle_sync (
    .clk  (clk),
    .reset(reset),
    .d    (row_toggle),
    .q    (toggle_seen)
  );

  // Out-of-frame levels into cl_clk
  logic [PORTS-1:0] oof_seen;

  frm_sync #(.WIDTH(PORTS)) u_oof_sync (
    .clk  (clk),
    .reset(reset),
    .d    (port_oof),
    .q    (oof_seen)
  );

  // Round robin
  logic [PORT_BITS-1:0] turn;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= '0;
    end else begin
      turn <= (turn == PORT_BITS'(PORTS - 1)) ? '0 : turn + 1'b1;
    end
  end

  // Context rows: NCO row and loop row of each port
  logic [PHASE_BITS-1:0] phase_row [PORTS];
  logic [PHASE_BITS-1:0] inc_row [PORTS];
  logic [PHASE_BITS-1:0] integral_row [PORTS];
  logic [PORTS-1:0]      running_row;
  logic [PORTS-1:0]      started_row;
  logic [PORTS-1:0]      toggle_row;
  logic [COUNT_BITS-1:0] count_row [PORTS];

  // The step of this turn: fast from the row start for FAST_TURNS turns
  logic [PHASE_BITS-1:0] turn_inc;
  logic                  turn_fast;

  assign turn_inc = inc_row[turn];
  assign turn_fast = (toggle_seen[turn] != toggle_row[turn]) || (count_row[turn] < FAST_TURNS)
                     || (cl_fill[5*turn +: 5] >= FAST_FILL);

  // Stage 1: the port's rows and samples
  logic                  e1_enabled;
  logic [PORT_BITS-1:0]  e1_port;
  logic [PHASE_BITS-1:0] e1_phase;
  logic [PHASE_BITS-1:0] e1_step;
  logic [COUNT_BITS-1:0] e1_count;
  logic                  e1_oof;
  logic                  e1_running;
  logic                  e1_started;
  logic                  e1_toggle_last;
  logic                  e1_toggle;
  logic [4:0]            e1_fill;

  always_ff @(posedge clk) begin
    if (reset) begin
      e1_enabled <= 1'b0;
      e1_port <= '0;
      e1_phase <= '0;
      e1_step <= '0;
      e1_count <= '0;
      e1_oof <= 1'b0;
      e1_running <= 1'b0;
      e1_started <= 1'b0;
      e1_toggle_last <= 1'b0;
      e1_toggle <= 1'b0;
      e1_fill <= '0;
    end else begin
      e1_enabled <= cl_port_enable[turn];
      e1_port <= turn;
      e1_phase <= phase_row[turn];
      e1_step <= turn_fast ? fast_step(turn_inc) : slow_step(turn_inc);
      e1_count <= count_row[turn];
      e1_oof <= oof_seen[turn];
      e1_running <= running_row[turn];
      e1_started <= started_row[turn];
      e1_toggle_last <= toggle_row[turn];
      e1_toggle <= toggle_seen[turn];
      e1_fill <= cl_fill[5*turn +: 5];
    end
  end

  // NCO step and read request
  logic [PHASE_BITS:0]   phase_sum;
  logic                  row_started;
  logic                  fill_empty;
  logic                  running_next;
  logic                  started_next;
  logic [PHASE_BITS-1:0] phase_next;
  logic [COUNT_BITS-1:0] count_next;
  logic                  word_due;
  logic                  stopping;

  assign phase_sum = {1'b0, e1_phase} + {1'b0, e1_step};
  assign row_started = (e1_toggle != e1_toggle_last);
  assign fill_empty = (e1_fill == '0);

  // A port that has lost frame sends what its FIFO holds and stops at the
  // first word that it finds missing. Its next row start in frame starts it
  // again, as after a clear.
  assign stopping = e1_oof && word_due && fill_empty;
  assign running_next = (e1_running && !stopping) || row_started;

  // A starting port runs its NCO only once LOOP_TARGET words are in the
  // FIFO, so that its first row starts near the target.
  assign started_next = running_next && !stopping
                        && (e1_started || (!fill_empty && (e1_fill >= loop_target)));
  assign phase_next = (e1_started && !stopping) ? phase_sum[PHASE_BITS-1:0] : '0;
  // A turn that finds no word due in the FIFO does not count, so a pause of
  // the hub moves the end of the fast turns with the payload.
  assign count_next = row_started ? COUNT_BITS'(1)
                      : ((e1_count == '1) || (word_due && fill_empty)) ? e1_count : e1_count + 1'b1;
  assign word_due = e1_enabled && e1_started && phase_sum[PHASE_BITS] && !cl_flushing;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_req <= 1'b0;
      rd_port <= '0;
    end else begin
      rd_req <= word_due && !fill_empty;
      rd_port <= e1_port;
    end
  end

  // Underflow status
  logic [PORTS-1:0] underflow_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      underflow <= '0;
    end else begin
      underflow <= (underflow | underflow_set) & ~port_clear;
    end
  end

  // Loop stage 2: fill error
  logic                       e2_update;
  logic                       e2_start;
  logic [PORT_BITS-1:0]       e2_port;
  logic signed [ERROR_BITS-1:0] e2_error;

  always_ff @(posedge clk) begin
    if (reset || cl_flushing) begin
      e2_update <= 1'b0;
      e2_start <= 1'b0;
      e2_port <= '0;
      e2_error <= '0;
    end else begin
      e2_update <= e1_enabled && e1_started && row_started;
      e2_start <= e1_enabled && !e1_running && row_started;
      e2_port <= e1_port;
      // The fill less the NCO phase, in words with eight fraction bits
      e2_error <= ($signed(ERROR_BITS'({1'b0, e1_fill})) <<< FRACTION_BITS)
                  - ($signed(ERROR_BITS'({1'b0, loop_target})) <<< FRACTION_BITS)
                  - $signed(ERROR_BITS'({1'b0, e1_phase[PHASE_BITS-1 -: FRACTION_BITS]}));
    end
  end

  // Loop stage 3: scaled errors
  logic                          e3_update;
  logic                          e3_start;
  logic [PORT_BITS-1:0]          e3_port;
  logic signed [SHIFT_BITS-1:0]  e3_error_ki;
  logic signed [SHIFT_BITS-1:0]  e3_error_kp;

  always_ff @(posedge clk) begin
    if (reset || cl_flushing) begin
      e3_update <= 1'b0;
      e3_start <= 1'b0;
      e3_port <= '0;
      e3_error_ki <= '0;
      e3_error_kp <= '0;
    end else begin
      e3_update <= e2_update;
      e3_start <= e2_start;
      e3_port <= e2_port;
      e3_error_ki <= (SHIFT_BITS'(e2_error) <<< ki_shift) >>> FRACTION_BITS;
      e3_error_kp <= (SHIFT_BITS'(e2_error) <<< kp_shift) >>> FRACTION_BITS;
    end
  end

  // Loop stage 4: saturate, read the integrator
  logic                              e4_update;
  logic                              e4_start;
  logic [PORT_BITS-1:0]              e4_port;
  logic signed [ERROR_KI_BITS-1:0]   e4_error_ki;
  logic signed [ERROR_KP_BITS-1:0]   e4_error_kp;
  logic signed [PHASE_BITS-1:0]      e4_integral;

  always_ff @(posedge clk) begin
    if (reset || cl_flushing) begin
      e4_update <= 1'b0;
      e4_start <= 1'b0;
      e4_port <= '0;
      e4_error_ki <= '0;
      e4_error_kp <= '0;
      e4_integral <= '0;
    end else begin
      e4_update <= e3_update;
      e4_start <= e3_start;
      e4_port <= e3_port;
      e4_error_ki <= saturate_ki(e3_error_ki);
      e4_error_kp <= saturate_kp(e3_error_kp);
      e4_integral <= integral_row[e3_port];
    end
  end

  // Loop stage 5: integrator sum, nominal plus proportional term
  logic                                e5_update;
  logic                                e5_start;
  logic [PORT_BITS-1:0]                e5_port;
  logic signed [INTEGRAL_SUM_BITS-1:0] e5_integral_sum;
  logic signed [INC_SUM_BITS-1:0]      e5_base;

  always_ff @(posedge clk) begin
    if (reset || cl_flushing) begin
      e5_update <= 1'b0;
      e5_start <= 1'b0;
      e5_port <= '0;
      e5_integral_sum <= '0;
      e5_base <= '0;
    end else begin
      e5_update <= e4_update;
      e5_start <= e4_start;
      e5_port <= e4_port;
      e5_integral_sum <= INTEGRAL_SUM_BITS'(e4_integral) + INTEGRAL_SUM_BITS'(e4_error_ki);
      e5_base <= $signed({3'b000, nco_nominal}) + INC_SUM_BITS'(e4_error_kp);
    end
  end

  // Loop stage 6: saturate the integrator
  localparam logic signed [INTEGRAL_SUM_BITS-1:0] INTEGRAL_MAX = INTEGRAL_SUM_BITS'(2 ** (PHASE_BITS - 1) - 1);
  localparam logic signed [INTEGRAL_SUM_BITS-1:0] INTEGRAL_MIN = -INTEGRAL_SUM_BITS'(2 ** (PHASE_BITS - 1));

  logic                           e6_update;
  logic                           e6_start;
  logic [PORT_BITS-1:0]           e6_port;
  logic signed [PHASE_BITS-1:0]   e6_integral;
  logic signed [INC_SUM_BITS-1:0] e6_base;
  logic signed [PHASE_BITS-1:0]   integral_limited;

  always_comb begin
    integral_limited = e5_integral_sum[PHASE_BITS-1:0];
    if (e5_integral_sum > INTEGRAL_MAX) begin
      integral_limited = {1'b0, {(PHASE_BITS - 1){1'b1}}};
    end else if (e5_integral_sum < INTEGRAL_MIN) begin
      integral_limited = {1'b1, {(PHASE_BITS - 1){1'b0}}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cl_flushing) begin
      e6_update <= 1'b0;
      e6_start <= 1'b0;
      e6_port <= '0;
      e6_integral <= '0;
      e6_base <= '0;
    end else begin
      e6_update <= e5_update;
      e6_start <= e5_start;
      e6_port <= e5_port;
      e6_integral <= integral_limited;
      e6_base <= e5_base;
    end
  end

  // Loop stage 7: increment sum
  logic                           e7_update;
  logic                           e7_start;
  logic [PORT_BITS-1:0]           e7_port;
  logic signed [PHASE_BITS-1:0]   e7_integral;
  logic signed [INC_SUM_BITS-1:0] e7_inc_sum;

  always_ff @(posedge clk) begin
    if (reset || cl_flushing) begin
      e7_update <= 1'b0;
      e7_start <= 1'b0;
      e7_port <= '0;
      e7_integral <= '0;
      e7_inc_sum <= '0;
    end else begin
      e7_update <= e6_update;
      e7_start <= e6_start;
      e7_port <= e6_port;
      e7_integral <= e6_integral;
      e7_inc_sum <= e6_base + INC_SUM_BITS'(e6_integral);
    end
  end

  // Write-back of the loop row: the increment, limited to 0 .. 2^24 - 1
  logic [PHASE_BITS-1:0] inc_limited;
  logic [PHASE_BITS-1:0] inc_write;
  logic [PHASE_BITS-1:0] integral_write;

  always_comb begin
    inc_limited = e7_inc_sum[PHASE_BITS-1:0];
    if (e7_inc_sum < 0) begin
      inc_limited = '0;
    end else if (e7_inc_sum[INC_SUM_BITS-2:PHASE_BITS] != '0) begin
      inc_limited = '1;
    end
  end

  assign inc_write = e7_start ? nco_nominal : inc_limited;
  assign integral_write = e7_start ? '0 : e7_integral;

  for (genvar p = 0; p < PORTS; p++) begin : g_row
    localparam logic [PORT_BITS-1:0] PORT = PORT_BITS'(p);

    // NCO row, written in stage 1
    logic                  nco_enable;
    logic                  nco_clk;
    logic [PHASE_BITS-1:0] phase;
    logic                  running;
    logic                  started;
    logic                  toggle_last;
    logic [COUNT_BITS-1:0] count;

    assign nco_enable = (e1_enabled && (e1_port == PORT)) || reset || port_clear[p] || cl_flushing;

    frm_clock_gate u_nco_gate (
      .clk        (clk),
      .enable     (nco_enable),
      .test_enable(scan_en),
      .gated_clk  (nco_clk)
    );

    // A cleared or flushed port keeps following the row toggle, so that
    // only a row start that comes later can start it.
    always_ff @(posedge nco_clk) begin
      if (reset) begin
        phase <= '0;
        running <= 1'b0;
        started <= 1'b0;
        toggle_last <= 1'b0;
        count <= '1;
      end else if (port_clear[p] || cl_flushing) begin
        phase <= '0;
        running <= 1'b0;
        started <= 1'b0;
        toggle_last <= toggle_seen[p];
        count <= '1;
      end else begin
        phase <= phase_next;
        running <= running_next;
        started <= started_next;
        toggle_last <= e1_toggle;
        count <= count_next;
      end
    end

    assign phase_row[p] = phase;
    assign running_row[p] = running;
    assign started_row[p] = started;
    assign toggle_row[p] = toggle_last;
    assign count_row[p] = count;
    assign underflow_set[p] = word_due && fill_empty && (e1_port == PORT);

    // The FIFO drains a port that is not running. A row start that has
    // come through the synchronizer but waits for the port's turn counts as
    // running already, so that the drain stops before the row's first word
    // can cross, even when the toggle's synchronizer takes a cycle longer.
    assign port_running[p] = running
                             || (cl_port_enable[p] && !port_clear[p] && (toggle_seen[p] != toggle_last));

    // Loop row, written in stage 7
    logic                  loop_enable;
    logic                  loop_clk;
    logic [PHASE_BITS-1:0] inc;
    logic [PHASE_BITS-1:0] integral;

    assign loop_enable = ((e7_update || e7_start) && (e7_port == PORT)) || reset || port_clear[p] || cl_flushing;

    frm_clock_gate u_loop_gate (
      .clk        (clk),
      .enable     (loop_enable),
      .test_enable(scan_en),
      .gated_clk  (loop_clk)
    );

    always_ff @(posedge loop_clk) begin
      if (reset) begin
        inc <= NOMINAL_RESET;
        integral <= '0;
      end else if (port_clear[p] || cl_flushing) begin
        inc <= nco_nominal;
        integral <= '0;
      end else begin
        inc <= inc_write;
        integral <= integral_write;
      end
    end

    assign inc_row[p] = inc;
    assign integral_row[p] = integral;
  end

  // Client port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      client_valid <= 1'b0;
      client_port <= '0;
      client_data <= '0;
    end else begin
      client_valid <= rd_valid;
      client_port <= rd_valid ? rd_port_q : '0;
      client_data <= rd_valid ? rd_data : '0;
    end
  end

  // The loop row is written seven cycles after its turn and read again in
  // the next turn, twelve cycles later.
  assert property (@(posedge clk) disable iff (reset)
    (e7_update || e7_start) |-> (e7_port != turn));

endmodule
