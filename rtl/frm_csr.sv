// Register block of the management port, on reg_clk.
// A host access is taken into access registers, decoded in the next cycle
// and acknowledged in the one after, unless it goes to the counter or TTI
// SRAMs, which we reach in rx_clk through a four-phase handshake. The
// configuration is copied into rx_clk and cl_clk by a four-phase handshake
// each, with the data held in our own registers while the request is high.
// Status levels of the other domains arrive through synchronizers and feed
// the event, sticky and interrupt bits, and the end of each configuration
// copy sets a sticky bit of its own. A slot error comes as a four-phase
// request, which we acknowledge when we record it.

module frm_csr
  import frm_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // Register port
  input  logic                csr_req,
  input  logic                csr_we,
  input  logic [11:0]         csr_addr,
  input  logic [31:0]         csr_wdata,
  output logic                csr_ack,
  output logic [31:0]         csr_rdata,
  output logic                csr_irq,

  // Configuration copies
  output logic                rx_cfg_req,
  output logic [CFG_BITS-1:0] rx_cfg_data,
  input  logic                rx_cfg_ack,
  input  logic                rx_cfg_reload,
  output logic                cl_cfg_req,
  output logic [CFG_BITS-1:0] cl_cfg_data,
  input  logic                cl_cfg_ack,
  input  logic                cl_cfg_reload,

  // Counter and TTI SRAM access
  output logic                host_req,
  output logic                host_we,
  output logic                host_sel,
  output logic [7:0]          host_addr,
  output logic [31:0]         host_wdata,
  input  logic                host_ack,
  input  logic [63:0]         host_rdata,

  // Status levels of rx_clk
  input  logic [PORTS-1:0]    oof,
  input  logic [PORTS-1:0]    lof,
  input  logic [PORTS-1:0]    sm_bdi,
  input  logic [PORTS-1:0]    pm_bdi,
  input  logic [PORTS-1:0]    oom,
  input  logic [PORTS-1:0]    overflow,
  input  logic                slot_error_req,
  output logic                slot_error_ack,
  input  logic                rx_in_reset,

  // Status levels of cl_clk
  input  logic [PORTS-1:0]    underflow,
  input  logic                cl_in_reset
);

  localparam int STATUS_BITS = 6;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PORT_ENABLE = 12'h001;
  localparam logic [11:0] ADDR_LOF_CONFIG = 12'h002;
  localparam logic [11:0] ADDR_LOOP_CONFIG = 12'h003;
  localparam logic [11:0] ADDR_NCO_NOMINAL = 12'h004;
  localparam logic [11:0] ADDR_CONFIG_STATUS = 12'h005;
  localparam logic [11:0] ADDR_IRQ_MASK = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h009;
  localparam logic [11:0] ADDR_DOMAIN_STATUS = 12'h00A;
  localparam logic [7:0] PAGE_PORT_STATUS = 8'h02;
  localparam logic [7:0] PAGE_PORT_EVENT = 8'h03;

  // Synchronizers
  logic [PORTS-1:0] oof_sync;
  logic [PORTS-1:0] lof_sync;
  logic [PORTS-1:0] sm_bdi_sync;
  logic [PORTS-1:0] pm_bdi_sync;
  logic [PORTS-1:0] oom_sync;
  logic [PORTS-1:0] overflow_sync;
  logic             slot_error_req_sync;
  logic             rx_down;
  logic [PORTS-1:0] underflow_sync;
  logic             cl_down;
  logic             host_ack_sync;
  logic [1:0]       cfg_ack_sync;
  logic [1:0]       cfg_reload_sync;

  frm_sync #(.WIDTH(6 * PORTS + 2)) u_sync_rx (
    .clk(clk),
    .reset(reset),
    .d({oom, rx_in_reset, slot_error_req, overflow, pm_bdi, sm_bdi, lof, oof}),
    .q({oom_sync, rx_down, slot_error_req_sync, overflow_sync, pm_bdi_sync, sm_bdi_sync, lof_sync, oof_sync})
  );

  frm_sync #(.WIDTH(PORTS + 1)) u_sync_cl (
    .clk(clk),
    .reset(reset),
    .d({cl_in_reset, underflow}),
    .q({cl_down, underflow_sync})
  );

  frm_sync #(.WIDTH(5)) u_sync_handshake (
    .clk(clk),
    .reset(reset),
    .d({host_ack, cl_cfg_reload, rx_cfg_reload, cl_cfg_ack, rx_cfg_ack}),
    .q({host_ack_sync, cfg_reload_sync, cfg_ack_sync})
  );

  // Settling after reset
  // The synchronizers hold their reset value for two cycles after reset.
  // Until they carry real levels we start no handshake and record no
  // status change.
  logic [1:0] settle_count;
  logic       ready;

  assign ready = (settle_count == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= 2'd3;
    end else if (!ready) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  // Access registers
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_SRAM
  } access_state_t;

  access_state_t access_state;
  logic          ack_reg;
  logic [31:0]   rdata_reg;
  logic          irq_reg;
  logic          access_we;
  logic [11:0]   access_addr;
  logic [31:0]   access_wdata;
  logic          access_start;
  logic          access_clk;

  assign access_start = (access_state == ACCESS_IDLE) && !ack_reg && csr_req;

  // Registers behind a clock gate in this block load on every edge of the
  // gated clock, which runs only for reset and for their load.
  frm_clock_gate u_access_gate (
    .clk(clk),
    .enable(reset || access_start),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (reset) begin
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_we <= csr_we;
      access_addr <= csr_addr;
      access_wdata <= csr_wdata;
    end
  end

  // Address decode
  logic                 counter_access;
  logic                 tti_access;
  logic                 sram_access;
  logic                 local_write;
  logic [PORT_BITS-1:0] port_index;
  logic                 port_in_range;
  logic                 port_status_access;
  logic                 port_event_access;

  assign counter_access = (access_addr[11:8] == 4'h1);
  assign tti_access = (access_addr[11:9] == 3'b001);
  assign sram_access = counter_access || (tti_access && !access_we);
  assign local_write = (access_state == ACCESS_DECODE) && access_we;
  assign port_index = access_addr[PORT_BITS-1:0];
  assign port_in_range = (port_index < PORT_BITS'(PORTS));
  assign port_status_access = (access_addr[11:4] == PAGE_PORT_STATUS) && port_in_range;
  assign port_event_access = (access_addr[11:4] == PAGE_PORT_EVENT) && port_in_range;

  // Configuration registers
  logic [PORTS-1:0] port_enable;
  logic [7:0]       lof_set;
  logic [7:0]       lof_clear;
  logic [4:0]       loop_target;
  logic [4:0]       kp_shift;
  logic [4:0]       ki_shift;
  logic [23:0]      nco_nominal;
  logic [PORTS:0]   irq_mask;
  logic             config_write;
  logic             config_clk;

  assign config_write = local_write && (access_addr == ADDR_PORT_ENABLE
                                        || access_addr == ADDR_LOF_CONFIG
                                        || access_addr == ADDR_LOOP_CONFIG
                                        || access_addr == ADDR_NCO_NOMINAL);

  frm_clock_gate u_config_gate (
    .clk(clk),
    .enable(reset || local_write),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      port_enable <= '0;
      lof_set <= LOF_CONFIG_RESET[7:0];
      lof_clear <= LOF_CONFIG_RESET[15:8];
      loop_target <= LOOP_CONFIG_RESET[4:0];
      kp_shift <= LOOP_CONFIG_RESET[12:8];
      ki_shift <= LOOP_CONFIG_RESET[20:16];
      nco_nominal <= NCO_NOMINAL_RESET[23:0];
      irq_mask <= '0;
    end else begin
      case (access_addr)
        ADDR_PORT_ENABLE: begin
          port_enable <= access_wdata[PORTS-1:0];
        end
        ADDR_LOF_CONFIG: begin
          lof_set <= access_wdata[7:0];
          lof_clear <= access_wdata[15:8];
        end
        ADDR_LOOP_CONFIG: begin
          loop_target <= access_wdata[4:0];
          kp_shift <= access_wdata[12:8];
          ki_shift <= access_wdata[20:16];
        end
        ADDR_NCO_NOMINAL: begin
          nco_nominal <= access_wdata[23:0];
        end
        ADDR_IRQ_MASK: begin
          irq_mask <= access_wdata[PORTS:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Configuration copies, index 0 to rx_clk and 1 to cl_clk
  // A copy owed to a domain waits while that domain is in reset. A sink
  // keeps its reload level up from its reset until it captures a copy, so
  // a reset too short for us to see still brings a copy.
  logic [CFG_BITS-1:0]      config_value;
  logic [1:0]               domain_down;
  logic [1:0]               cfg_req;
  logic [1:0]               cfg_release;
  logic [1:0]               cfg_pending;
  logic [1:0][CFG_BITS-1:0] cfg_held;
  logic [1:0]               cfg_start;
  logic [1:0]               cfg_abandon;
  logic [1:0]               cfg_done;
  logic                     config_busy;
  logic                     held_clk;

  assign config_value = {nco_nominal, ki_shift, kp_shift, loop_target, lof_clear, lof_set, port_enable};
  assign domain_down = {cl_down, rx_down};

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      cfg_start[d] = ready && !cfg_req[d] && !cfg_release[d] && !cfg_ack_sync[d] && !domain_down[d]
                     && (cfg_pending[d] || cfg_reload_sync[d]);
      cfg_abandon[d] = cfg_req[d] && domain_down[d];
      cfg_done[d] = cfg_req[d] && cfg_ack_sync[d];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_req <= '0;
      cfg_release <= '1;
      cfg_pending <= '1;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (cfg_start[d]) begin
          cfg_req[d] <= 1'b1;
        end else if (cfg_abandon[d] || cfg_done[d]) begin
          cfg_req[d] <= 1'b0;
        end

        if (cfg_abandon[d] || cfg_done[d]) begin
          cfg_release[d] <= 1'b1;
        end else if (ready && !cfg_ack_sync[d]) begin
          cfg_release[d] <= 1'b0;
        end

        cfg_pending[d] <= (cfg_pending[d] && !cfg_start[d]) || config_write || cfg_abandon[d];
      end
    end
  end

  // Held copies
  frm_clock_gate u_held_gate (
    .clk(clk),
    .enable(reset || (cfg_start != '0)),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (reset) begin
      cfg_held <= {2{CFG_RESET}};
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (cfg_start[d]) cfg_held[d] <= config_value;
      end
    end
  end

  assign rx_cfg_req = cfg_req[0];
  assign rx_cfg_data = cfg_held[0];
  assign cl_cfg_req = cfg_req[1];
  assign cl_cfg_data = cfg_held[1];
  assign config_busy = |{cfg_req, cfg_release, cfg_pending, cfg_reload_sync};

  // SRAM access handshake
  // After the acknowledge, or after an abort, the handshake must be back at
  // zero before the next access may raise the request.
  logic host_release;
  logic host_start;
  logic host_done;
  logic sram_abort;
  logic host_clk;

  assign host_start = (access_state == ACCESS_SRAM) && !rx_down && !host_req && !host_release
                      && !host_ack_sync && ready;
  assign host_done = (access_state == ACCESS_SRAM) && !rx_down && host_req && host_ack_sync;
  assign sram_abort = rx_down && ((access_state == ACCESS_SRAM)
                                  || (access_state == ACCESS_DECODE && (counter_access || tti_access)));

  always_ff @(posedge clk) begin
    if (reset) begin
      host_req <= 1'b0;
      host_release <= 1'b1;
    end else begin
      if (host_start) begin
        host_req <= 1'b1;
      end else if (host_done || sram_abort) begin
        host_req <= 1'b0;
      end

      if (host_req && (host_done || sram_abort)) begin
        host_release <= 1'b1;
      end else if (ready && !host_ack_sync) begin
        host_release <= 1'b0;
      end
    end
  end

  // Held access
  frm_clock_gate u_host_gate (
    .clk(clk),
    .enable(reset || host_start),
    .test_enable(scan_en),
    .gated_clk(host_clk)
  );

  always_ff @(posedge host_clk) begin
    if (reset) begin
      host_we <= 1'b0;
      host_sel <= 1'b0;
      host_addr <= '0;
      host_wdata <= '0;
    end else begin
      host_we <= access_we;
      host_sel <= tti_access;
      host_addr <= tti_access ? access_addr[8:1] : access_addr[7:0];
      host_wdata <= access_wdata;
    end
  end

  // Status with change detection. Bit 6, OOM, has registers of its own
  // beside the arrays of bits 5 to 0, whose register names the layout's
  // change of function keeps.
  logic [PORTS-1:0][STATUS_BITS-1:0] port_status;
  logic [PORTS-1:0][STATUS_BITS-1:0] status_previous;
  logic [PORTS-1:0][STATUS_BITS-1:0] port_event;
  logic [PORTS-1:0][STATUS_BITS-1:0] event_set;
  logic [PORTS-1:0][STATUS_BITS-1:0] event_clear;
  logic [PORTS-1:0]                  port_event_any;
  logic [PORTS-1:0]                  oom_status;
  logic [PORTS-1:0]                  oom_previous;
  logic [PORTS-1:0]                  oom_event;
  logic [PORTS-1:0]                  oom_event_set;
  logic [PORTS-1:0]                  oom_event_clear;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_status[p] = {underflow_sync[p], overflow_sync[p], pm_bdi_sync[p], sm_bdi_sync[p],
                        lof_sync[p], oof_sync[p] || !port_enable[p]};
      oom_status[p] = oom_sync[p] || !port_enable[p];
      event_set[p] = ready ? (port_status[p] ^ status_previous[p]) : '0;
      oom_event_set[p] = ready && (oom_status[p] != oom_previous[p]);
      event_clear[p] = '0;
      oom_event_clear[p] = 1'b0;
      if (local_write && port_event_access && port_index == PORT_BITS'(p)) begin
        event_clear[p] = access_wdata[STATUS_BITS-1:0];
        oom_event_clear[p] = access_wdata[STATUS_BITS];
      end
      port_event_any[p] = |port_event[p] || oom_event[p];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_previous <= '0;
      port_event <= '0;
      oom_previous <= '0;
      oom_event <= '0;
    end else begin
      status_previous <= port_status;
      oom_previous <= oom_status;
      for (int p = 0; p < PORTS; p++) begin
        port_event[p] <= (port_event[p] & ~event_clear[p]) | event_set[p];
      end
      oom_event <= (oom_event & ~oom_event_clear) | oom_event_set;
    end
  end

  // Domain status
  logic slot_error_take;
  logic rx_down_previous;
  logic cl_down_previous;
  logic cl_reload_previous;
  logic cl_down_rise;
  logic cl_reload_rise;
  logic rx_reset_access;
  logic slot_error_seen;
  logic rx_reset_seen;
  logic cl_reset_seen;
  logic [3:0] sticky_clear;
  logic [3:0] sticky_set;
  logic config_busy_previous;
  logic config_done;
  logic config_done_clear;

  assign sticky_clear = (local_write && access_addr == ADDR_DOMAIN_STATUS) ? access_wdata[11:8] : 4'h0;
  assign sticky_set[0] = sram_abort;
  assign config_done_clear = local_write && access_addr == ADDR_DOMAIN_STATUS && access_wdata[12];

  // The acknowledge follows the synchronized slot error request, and the
  // request's rising edge records the error. The request is held until our
  // acknowledge, so a 1 out of its synchronizer is a real error even right
  // after our reset and needs no settle count.
  assign slot_error_take = slot_error_req_sync && !slot_error_ack;
  assign sticky_set[1] = slot_error_take;

  // Each reset of a domain sets its bit once. rx_in_reset holds through
  // the SRAM clear, so every rx reset shows in rx_down. cl_in_reset can be
  // too short for its synchronizer, and then the cl sink's reload level
  // stands in. That level rises one cl_clk edge after cl_in_reset and can
  // reach us a cycle later, so it counts only when cl_down was low in this
  // cycle and the one before.
  assign cl_down_rise = cl_down && !cl_down_previous;
  assign cl_reload_rise = cfg_reload_sync[1] && !cl_reload_previous;
  assign sticky_set[2] = ready && rx_down && !rx_down_previous;
  assign sticky_set[3] = ready && (cl_down_rise || (cl_reload_rise && !cl_down && !cl_down_previous));

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_error_ack <= 1'b0;
      rx_down_previous <= 1'b0;
      cl_down_previous <= 1'b0;
      cl_reload_previous <= 1'b0;
      rx_reset_access <= 1'b0;
      slot_error_seen <= 1'b0;
      rx_reset_seen <= 1'b0;
      cl_reset_seen <= 1'b0;
      config_busy_previous <= 1'b0;
      config_done <= 1'b0;
    end else begin
      slot_error_ack <= slot_error_req_sync;
      rx_down_previous <= rx_down;
      cl_down_previous <= cl_down;
      cl_reload_previous <= cfg_reload_sync[1];
      rx_reset_access <= (rx_reset_access && !sticky_clear[0]) || sticky_set[0];
      slot_error_seen <= (slot_error_seen && !sticky_clear[1]) || sticky_set[1];
      rx_reset_seen <= (rx_reset_seen && !sticky_clear[2]) || sticky_set[2];
      cl_reset_seen <= (cl_reset_seen && !sticky_clear[3]) || sticky_set[3];
      config_busy_previous <= config_busy;
      config_done <= (config_done && !config_done_clear) || (config_busy_previous && !config_busy);
    end
  end

  // Interrupt
  logic [PORTS:0] irq_status;

  assign irq_status = {rx_reset_access || slot_error_seen || rx_reset_seen || cl_reset_seen || config_done,
                       port_event_any};

  // Read data
  logic [31:0] local_rdata;
  logic [31:0] sram_rdata;

  always_comb begin
    local_rdata = '0;
    if (port_status_access || port_event_access) begin
      for (int p = 0; p < PORTS; p++) begin
        if (port_index == PORT_BITS'(p)) begin
          local_rdata[STATUS_BITS:0] = port_status_access ? {oom_status[p], port_status[p]}
                                                          : {oom_event[p], port_event[p]};
        end
      end
    end else begin
      case (access_addr)
        ADDR_ID: local_rdata = ID_VALUE;
        ADDR_PORT_ENABLE: local_rdata[PORTS-1:0] = port_enable;
        ADDR_LOF_CONFIG: local_rdata[15:0] = {lof_clear, lof_set};
        ADDR_LOOP_CONFIG: local_rdata[20:0] = {ki_shift, 3'b000, kp_shift, 3'b000, loop_target};
        ADDR_NCO_NOMINAL: local_rdata[23:0] = nco_nominal;
        ADDR_CONFIG_STATUS: local_rdata[0] = config_busy;
        ADDR_IRQ_MASK: local_rdata[PORTS:0] = irq_mask;
        ADDR_IRQ_STATUS: local_rdata[PORTS:0] = irq_status;
        ADDR_DOMAIN_STATUS: local_rdata[12:0] = {config_done, cl_reset_seen, rx_reset_seen, slot_error_seen,
                                                 rx_reset_access, 6'b000000, cl_down, rx_down};
        default: local_rdata = '0;
      endcase
    end
  end

  always_comb begin
    if (!host_sel) begin
      sram_rdata = host_rdata[31:0];
    end else if (access_addr[0]) begin
      sram_rdata = host_rdata[31:0];
    end else begin
      sram_rdata = host_rdata[63:32];
    end
  end

  // Access sequence
  logic        ack_next;
  logic [31:0] rdata_next;

  always_comb begin
    ack_next = 1'b0;
    rdata_next = '0;
    if (access_state == ACCESS_DECODE) begin
      if (sram_abort) begin
        ack_next = 1'b1;
      end else if (tti_access && access_we) begin
        ack_next = 1'b1;
      end else if (!sram_access) begin
        ack_next = 1'b1;
        rdata_next = access_we ? '0 : local_rdata;
      end
    end else if (access_state == ACCESS_SRAM) begin
      if (sram_abort) begin
        ack_next = 1'b1;
      end else if (host_done) begin
        ack_next = 1'b1;
        rdata_next = access_we ? '0 : sram_rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      ack_reg <= 1'b0;
      rdata_reg <= '0;
      irq_reg <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          access_state <= ack_next ? ACCESS_IDLE : ACCESS_SRAM;
        end
        ACCESS_SRAM: begin
          if (ack_next) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
      ack_reg <= ack_next;
      rdata_reg <= rdata_next;
      irq_reg <= |(irq_status & irq_mask);
    end
  end

  // The reset reaches the outputs at once, not at the next clock edge,
  // because the port must read idle from the moment reg_rst_n falls.
  assign csr_ack = ack_reg && !reset;
  assign csr_rdata = reset ? '0 : rdata_reg;
  assign csr_irq = irq_reg && !reset;

endmodule
