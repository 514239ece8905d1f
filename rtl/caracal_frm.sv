// Caracal-FRM top: twelve-port OTU2e receive framer and 10GBASE-R demapper

module caracal_frm
  import frm_pkg::*;
#(
  parameter int HUNT_OFFSETS = 128
) (
  input  logic                 rx_clk,
  input  logic                 cl_clk,
  input  logic                 reg_clk,
  input  logic                 rx_rst_n,
  input  logic                 cl_rst_n,
  input  logic                 reg_rst_n,

  input  logic                 line_valid,
  input  logic [PORT_BITS-1:0] line_slot,
  input  logic [WORD_BITS-1:0] line_data,

  output logic                 client_valid,
  output logic [PORT_BITS-1:0] client_port,
  output logic [WORD_BITS-1:0] client_data,

  input  logic                 csr_req,
  input  logic                 csr_we,
  input  logic [11:0]          csr_addr,
  input  logic [31:0]          csr_wdata,
  output logic                 csr_ack,
  output logic [31:0]          csr_rdata,
  output logic                 csr_irq,

  input  logic                 scan_clk,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  // Chains are stitched after synthesis, so the RTL leaves scan_in open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out
);

  assign scan_out = '0;

  // Domain clocks
  logic rx_domain_clk;
  logic cl_domain_clk;
  logic reg_domain_clk;

  frm_clock_mux u_clkmux_rx (
    .func_clk(rx_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(rx_domain_clk)
  );

  frm_clock_mux u_clkmux_cl (
    .func_clk(cl_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(cl_domain_clk)
  );

  frm_clock_mux u_clkmux_reg (
    .func_clk(reg_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(reg_domain_clk)
  );

  // Domain resets
  logic rx_reset;
  logic cl_reset;
  logic reg_reset;

  frm_reset_sync u_rst_rx (
    .clk(rx_domain_clk),
    .rst_n(rx_rst_n),
    .reset(rx_reset)
  );

  // rx reset copies
  // Every rx unit takes its reset from a register of its own, placed among
  // the unit's registers, so that the synchronizer drives only these flops
  // and each unit's reset tree has a whole cycle. The copies are equal, and
  // synthesis must keep them apart.
  logic rx_reset_line_in;
  logic rx_reset_hunt;
  logic rx_reset_oh;
  logic rx_reset_tti_ram;
  logic rx_reset_pm_ram;
  logic rx_reset_host_rx;
  logic rx_reset_demap;
  logic rx_reset_fifo;
  logic rx_reset_cfg;

  always_ff @(posedge rx_domain_clk) begin
    rx_reset_line_in <= rx_reset;
    rx_reset_hunt <= rx_reset;
    rx_reset_oh <= rx_reset;
    rx_reset_tti_ram <= rx_reset;
    rx_reset_pm_ram <= rx_reset;
    rx_reset_host_rx <= rx_reset;
    rx_reset_demap <= rx_reset;
    rx_reset_fifo <= rx_reset;
    rx_reset_cfg <= rx_reset;
  end

  frm_reset_sync u_rst_cl (
    .clk(cl_domain_clk),
    .rst_n(cl_rst_n),
    .reset(cl_reset)
  );

  frm_reset_sync u_rst_reg (
    .clk(reg_domain_clk),
    .rst_n(reg_rst_n),
    .reset(reg_reset)
  );

  // Configuration in rx_clk and cl_clk
  logic                rx_cfg_req;
  logic [CFG_BITS-1:0] rx_cfg_data;
  logic                rx_cfg_ack;
  logic                rx_cfg_reload;
  logic [PORTS-1:0]    rx_port_enable;
  logic [PORTS-1:0]    rx_port_clear;
  logic [7:0]          lof_set;
  logic [7:0]          lof_clear;

  logic                cl_cfg_req;
  logic [CFG_BITS-1:0] cl_cfg_data;
  logic                cl_cfg_ack;
  logic                cl_cfg_reload;
  logic [PORTS-1:0]    cl_port_enable;
  logic [PORTS-1:0]    cl_port_clear;
  logic [4:0]          loop_target;
  logic [4:0]          kp_shift;
  logic [4:0]          ki_shift;
  logic [23:0]         nco_nominal;

  // Each domain takes only its own fields of the configuration bus.
  /* verilator lint_off PINCONNECTEMPTY */
  frm_cfg_sink u_cfg_rx (
    .clk(rx_domain_clk),
    .reset(rx_reset_cfg),
    .scan_en(scan_en),
    .cfg_req(rx_cfg_req),
    .cfg_data(rx_cfg_data),
    .cfg_ack(rx_cfg_ack),
    .cfg_reload(rx_cfg_reload),
    .port_enable(rx_port_enable),
    .lof_set(lof_set),
    .lof_clear(lof_clear),
    .loop_target(),
    .kp_shift(),
    .ki_shift(),
    .nco_nominal(),
    .port_clear(rx_port_clear)
  );

  frm_cfg_sink u_cfg_cl (
    .clk(cl_domain_clk),
    .reset(cl_reset),
    .scan_en(scan_en),
    .cfg_req(cl_cfg_req),
    .cfg_data(cl_cfg_data),
    .cfg_ack(cl_cfg_ack),
    .cfg_reload(cl_cfg_reload),
    .port_enable(cl_port_enable),
    .lof_set(),
    .lof_clear(),
    .loop_target(loop_target),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .nco_nominal(nco_nominal),
    .port_clear(cl_port_clear)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Line input
  logic                 lin_valid;
  logic [PORT_BITS-1:0] lin_port;
  logic [WORD_BITS-1:0] lin_data;
  logic                 slot_error_req;
  logic                 slot_error_ack;

  frm_line_in u_line_in (
    .clk(rx_domain_clk),
    .reset(rx_reset_line_in),
    .line_valid(line_valid),
    .line_slot(line_slot),
    .line_data(line_data),
    .port_enable(rx_port_enable),
    .lin_valid(lin_valid),
    .lin_port(lin_port),
    .lin_data(lin_data),
    .slot_error_req(slot_error_req),
    .slot_error_ack(slot_error_ack)
  );

  // Aligner and hunter
  logic                 offset_write;
  logic [PORT_BITS-1:0] offset_port;
  logic [6:0]           offset_value;
  logic [255:0]         align_window;
  logic [47:0]          align_head;
  logic                 aln_valid;
  logic [PORT_BITS-1:0] aln_port;
  logic [WORD_BITS-1:0] aln_data;
  logic                 aln_inframe;
  logic [1:0]           aln_row;
  logic [7:0]           aln_word;
  logic                 aln_fas_error;
  logic                 aln_oof_entry;
  logic [PORTS-1:0]     oof;
  logic [PORTS-1:0]     lof;

  // The aligner has no reset register, and its assertion takes the hunt's
  // copy.
  frm_align u_align (
    .clk(rx_domain_clk),
    .reset(rx_reset_hunt),
    .scan_en(scan_en),
    .lin_valid(lin_valid),
    .lin_port(lin_port),
    .lin_data(lin_data),
    .port_clear(rx_port_clear),
    .offset_write(offset_write),
    .offset_port(offset_port),
    .offset_value(offset_value),
    .align_window(align_window),
    .align_head(align_head),
    .aln_data(aln_data)
  );

  frm_hunt #(
    .HUNT_OFFSETS(HUNT_OFFSETS)
  ) u_hunt (
    .clk(rx_domain_clk),
    .reset(rx_reset_hunt),
    .scan_en(scan_en),
    .lin_valid(lin_valid),
    .lin_port(lin_port),
    .port_clear(rx_port_clear),
    .lof_set(lof_set),
    .lof_clear(lof_clear),
    .align_window(align_window),
    .align_head(align_head),
    .offset_write(offset_write),
    .offset_port(offset_port),
    .offset_value(offset_value),
    .aln_valid(aln_valid),
    .aln_port(aln_port),
    .aln_inframe(aln_inframe),
    .aln_row(aln_row),
    .aln_word(aln_word),
    .aln_fas_error(aln_fas_error),
    .aln_oof_entry(aln_oof_entry),
    .oof(oof),
    .lof(lof)
  );

  // Overhead
  logic                 oh_valid;
  logic [PORT_BITS-1:0] oh_port;
  logic [WORD_BITS-1:0] oh_data;
  logic                 oh_inframe;
  logic [1:0]           oh_row;
  logic [7:0]           oh_word;
  logic [1:0]           oh_just;
  logic [PORTS-1:0]     sm_bdi;
  logic [PORTS-1:0]     pm_bdi;
  logic [PORTS-1:0]     oom;
  logic                 pm_upd_req;
  logic [7:0]           pm_upd_addr;
  logic [7:0]           pm_upd_incr;
  logic                 tti_upd_req;
  logic [7:0]           tti_upd_addr;
  logic [2:0]           tti_upd_lane;
  logic [7:0]           tti_upd_byte;

  frm_oh u_oh (
    .clk(rx_domain_clk),
    .reset(rx_reset_oh),
    .scan_en(scan_en),
    .port_clear(rx_port_clear),
    .aln_valid(aln_valid),
    .aln_port(aln_port),
    .aln_data(aln_data),
    .aln_inframe(aln_inframe),
    .aln_row(aln_row),
    .aln_word(aln_word),
    .aln_fas_error(aln_fas_error),
    .aln_oof_entry(aln_oof_entry),
    .oh_valid(oh_valid),
    .oh_port(oh_port),
    .oh_data(oh_data),
    .oh_inframe(oh_inframe),
    .oh_row(oh_row),
    .oh_word(oh_word),
    .oh_just(oh_just),
    .sm_bdi(sm_bdi),
    .pm_bdi(pm_bdi),
    .oom(oom),
    .pm_upd_req(pm_upd_req),
    .pm_upd_addr(pm_upd_addr),
    .pm_upd_incr(pm_upd_incr),
    .tti_upd_req(tti_upd_req),
    .tti_upd_addr(tti_upd_addr),
    .tti_upd_lane(tti_upd_lane),
    .tti_upd_byte(tti_upd_byte)
  );

  // Trail trace and counter SRAMs, host access
  logic        host_req;
  logic        host_we;
  logic        host_sel;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [63:0] host_rdata;

  logic        tti_host_valid;
  logic        tti_host_we;
  logic [7:0]  tti_host_addr;
  logic [63:0] tti_host_wdata;
  logic        tti_host_done;
  logic [63:0] tti_host_rdata;
  logic        tti_clearing;

  logic        pm_host_valid;
  logic        pm_host_we;
  logic [7:0]  pm_host_addr;
  logic [31:0] pm_host_wdata;
  logic        pm_host_done;
  logic [31:0] pm_host_rdata;
  logic        pm_clearing;

  frm_tti_ram u_tti_ram (
    .clk(rx_domain_clk),
    .reset(rx_reset_tti_ram),
    .scan_en(scan_en),
    .upd_req(tti_upd_req),
    .upd_addr(tti_upd_addr),
    .upd_lane(tti_upd_lane),
    .upd_byte(tti_upd_byte),
    .host_valid(tti_host_valid),
    .host_we(tti_host_we),
    .host_addr(tti_host_addr),
    .host_wdata(tti_host_wdata),
    .host_done(tti_host_done),
    .host_rdata(tti_host_rdata),
    .clearing(tti_clearing)
  );

  frm_pm_ram u_pm_ram (
    .clk(rx_domain_clk),
    .reset(rx_reset_pm_ram),
    .scan_en(scan_en),
    .upd_req(pm_upd_req),
    .upd_addr(pm_upd_addr),
    .upd_incr(pm_upd_incr),
    .host_valid(pm_host_valid),
    .host_we(pm_host_we),
    .host_addr(pm_host_addr),
    .host_wdata(pm_host_wdata),
    .host_done(pm_host_done),
    .host_rdata(pm_host_rdata),
    .clearing(pm_clearing)
  );

  frm_host_rx u_host_rx (
    .clk(rx_domain_clk),
    .reset(rx_reset_host_rx),
    .scan_en(scan_en),
    .host_req(host_req),
    .host_we(host_we),
    .host_sel(host_sel),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .pm_clearing(pm_clearing),
    .pm_host_valid(pm_host_valid),
    .pm_host_we(pm_host_we),
    .pm_host_addr(pm_host_addr),
    .pm_host_wdata(pm_host_wdata),
    .pm_host_done(pm_host_done),
    .pm_host_rdata(pm_host_rdata),
    .tti_clearing(tti_clearing),
    .tti_host_valid(tti_host_valid),
    .tti_host_we(tti_host_we),
    .tti_host_addr(tti_host_addr),
    .tti_host_wdata(tti_host_wdata),
    .tti_host_done(tti_host_done),
    .tti_host_rdata(tti_host_rdata)
  );

  // rx reset state for the register domain
  // It is registered here so that the synchronizer in reg_clk sees one
  // flop and no logic behind it. It shares the copy of the host access
  // unit, which also faces the register domain.
  logic rx_in_reset;

  always_ff @(posedge rx_domain_clk) begin
    if (rx_reset_host_rx) begin
      rx_in_reset <= 1'b1;
    end else begin
      rx_in_reset <= tti_clearing || pm_clearing;
    end
  end

  // Demapper
  logic                 dm_valid;
  logic [PORT_BITS-1:0] dm_port;
  logic [PORTS-1:0]     dm_port_onehot;
  logic [WORD_BITS-1:0] dm_data;
  logic [PORTS-1:0]     row_toggle;

  frm_demap u_demap (
    .clk(rx_domain_clk),
    .reset(rx_reset_demap),
    .scan_en(scan_en),
    .port_clear(rx_port_clear),
    .oh_valid(oh_valid),
    .oh_port(oh_port),
    .oh_data(oh_data),
    .oh_inframe(oh_inframe),
    .oh_row(oh_row),
    .oh_word(oh_word),
    .oh_just(oh_just),
    .dm_valid(dm_valid),
    .dm_port(dm_port),
    .dm_port_onehot(dm_port_onehot),
    .dm_data(dm_data),
    .row_toggle(row_toggle)
  );

  // Rate FIFO
  logic [PORTS-1:0]       overflow;
  logic                   rd_req;
  logic [PORT_BITS-1:0]   rd_port;
  logic                   rd_valid;
  logic [PORT_BITS-1:0]   rd_port_q;
  logic [WORD_BITS-1:0]   rd_data;
  logic [5*PORTS-1:0]     cl_fill;
  logic                   cl_flushing;
  logic [PORTS-1:0]       cl_port_running;

  frm_fifo u_fifo (
    .rx_clk(rx_domain_clk),
    .rx_reset(rx_reset_fifo),
    .cl_clk(cl_domain_clk),
    .cl_reset(cl_reset),
    .scan_en(scan_en),
    .dm_valid(dm_valid),
    .dm_port(dm_port),
    .dm_port_onehot(dm_port_onehot),
    .dm_data(dm_data),
    .row_toggle(row_toggle),
    .rx_port_clear(rx_port_clear),
    .overflow(overflow),
    .cl_port_running(cl_port_running),
    .rd_req(rd_req),
    .rd_port(rd_port),
    .rd_valid(rd_valid),
    .rd_port_q(rd_port_q),
    .rd_data(rd_data),
    .cl_fill(cl_fill),
    .cl_flushing(cl_flushing)
  );

  // Egress
  logic [PORTS-1:0] underflow;

  frm_egress u_egress (
    .clk(cl_domain_clk),
    .reset(cl_reset),
    .scan_en(scan_en),
    .cl_port_enable(cl_port_enable),
    .loop_target(loop_target),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .nco_nominal(nco_nominal),
    .port_clear(cl_port_clear),
    .row_toggle(row_toggle),
    .port_oof(oof),
    .cl_fill(cl_fill),
    .cl_flushing(cl_flushing),
    .rd_req(rd_req),
    .rd_port(rd_port),
    .rd_valid(rd_valid),
    .rd_port_q(rd_port_q),
    .rd_data(rd_data),
    .client_valid(client_valid),
    .client_port(client_port),
    .client_data(client_data),
    .underflow(underflow),
    .port_running(cl_port_running)
  );

  // Registers
  frm_csr u_csr (
    .clk(reg_domain_clk),
    .reset(reg_reset),
    .scan_en(scan_en),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_irq(csr_irq),
    .rx_cfg_req(rx_cfg_req),
    .rx_cfg_data(rx_cfg_data),
    .rx_cfg_ack(rx_cfg_ack),
    .rx_cfg_reload(rx_cfg_reload),
    .cl_cfg_req(cl_cfg_req),
    .cl_cfg_data(cl_cfg_data),
    .cl_cfg_ack(cl_cfg_ack),
    .cl_cfg_reload(cl_cfg_reload),
    .host_req(host_req),
    .host_we(host_we),
    .host_sel(host_sel),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .oof(oof),
    .lof(lof),
    .sm_bdi(sm_bdi),
    .pm_bdi(pm_bdi),
    .oom(oom),
    .overflow(overflow),
    .slot_error_req(slot_error_req),
    .slot_error_ack(slot_error_ack),
    .rx_in_reset(rx_in_reset),
    .underflow(underflow),
    .cl_in_reset(cl_reset)
  );

endmodule
