// Receiving end of a configuration copy, one in rx_clk and one in cl_clk.
// The request from reg_clk is synchronized. When it is seen high and our
// acknowledge is low, we capture the held configuration bus and raise the
// acknowledge, which falls again once the request has fallen. Each port
// whose enable changes with a capture gets a port clear of CLEAR_CYCLES.

module frm_cfg_sink
  import frm_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                cfg_req,
  input  logic [CFG_BITS-1:0] cfg_data,
  output logic                cfg_ack,
  output logic                cfg_reload,

  output logic [PORTS-1:0]    port_enable,
  output logic [7:0]          lof_set,
  output logic [7:0]          lof_clear,
  output logic [4:0]          loop_target,
  output logic [4:0]          kp_shift,
  output logic [4:0]          ki_shift,
  output logic [23:0]         nco_nominal,
  output logic [PORTS-1:0]    port_clear
);

  localparam int CLEAR_COUNT_BITS = $clog2(CLEAR_CYCLES);

  logic req_sync;

  frm_sync u_sync_req (
    .clk(clk),
    .reset(reset),
    .d(cfg_req),
    .q(req_sync)
  );

  // Capture and acknowledge
  // The data has been held since the request rose, two synchronizer
  // stages before we capture it.
  logic                capture;
  logic [CFG_BITS-1:0] config_value;
  logic                config_clk;

  assign capture = req_sync && !cfg_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_reload <= 1'b1;
    end else begin
      if (capture) begin
        cfg_ack <= 1'b1;
        cfg_reload <= 1'b0;
      end else if (!req_sync) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // The gate opens only for reset and capture, so the copy loads on every
  // edge of its clock.
  frm_clock_gate u_config_gate (
    .clk(clk),
    .enable(reset || capture),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      config_value <= CFG_RESET;
    end else begin
      config_value <= cfg_data;
    end
  end

  assign port_enable = config_value[CFG_PORT_ENABLE_LSB +: PORTS];
  assign lof_set = config_value[CFG_LOF_SET_LSB +: 8];
  assign lof_clear = config_value[CFG_LOF_CLEAR_LSB +: 8];
  assign loop_target = config_value[CFG_LOOP_TARGET_LSB +: 5];
  assign kp_shift = config_value[CFG_KP_SHIFT_LSB +: 5];
  assign ki_shift = config_value[CFG_KI_SHIFT_LSB +: 5];
  assign nco_nominal = config_value[CFG_NCO_NOMINAL_LSB +: 24];

  // Port clears
  // One counter serves every port. A capture that changes more enables
  // while a clear runs restarts it, which only lengthens the earlier clear.
  // Their gate opens from a capture until the clears have fallen.
  logic [PORTS-1:0]            enable_change;
  logic [CLEAR_COUNT_BITS-1:0] clear_count;
  logic                        clear_enable;
  logic                        clear_clk;

  assign enable_change = capture ? (cfg_data[CFG_PORT_ENABLE_LSB +: PORTS] ^ port_enable) : '0;
  assign clear_enable = reset || capture || (clear_count != '0) || (port_clear != '0);

  frm_clock_gate u_clear_gate (
    .clk(clk),
    .enable(clear_enable),
    .test_enable(scan_en),
    .gated_clk(clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (reset) begin
      port_clear <= '0;
      clear_count <= '0;
    end else if (|enable_change) begin
      port_clear <= port_clear | enable_change;
      clear_count <= CLEAR_COUNT_BITS'(CLEAR_CYCLES - 1);
    end else if (clear_count != '0) begin
      clear_count <= clear_count - CLEAR_COUNT_BITS'(1);
    end else begin
      port_clear <= '0;
    end
  end

endmodule
