// Rate FIFO between the demapper on rx_clk and the egress on cl_clk.
// Twelve 21-word FIFOs share two banks of two-clock SRAMs. Each side keeps its
// own pointers in context rows and sees the other side's pointers through a
// Gray code and a synchronizer. A reset of either domain flushes both sides
// through two four-phase handshakes, so that the pointers restart together.
module frm_fifo
  import frm_pkg::*;
(
  input  logic                 rx_clk,
  input  logic                 rx_reset,
  input  logic                 cl_clk,
  input  logic                 cl_reset,
  input  logic                 scan_en,

  input  logic                 dm_valid,
  input  logic [PORT_BITS-1:0] dm_port,
  input  logic [PORTS-1:0]     dm_port_onehot,
  input  logic [WORD_BITS-1:0] dm_data,
  input  logic [PORTS-1:0]     row_toggle,
  input  logic [PORTS-1:0]     rx_port_clear,
  output logic [PORTS-1:0]     overflow,

  input  logic [PORTS-1:0]     cl_port_running,
  input  logic                 rd_req,
  input  logic [PORT_BITS-1:0] rd_port,
  output logic                 rd_valid,
  output logic [PORT_BITS-1:0] rd_port_q,
  output logic [WORD_BITS-1:0] rd_data,
  output logic [5*PORTS-1:0]   cl_fill,
  output logic                 cl_flushing
);

  localparam int PTR_BITS = 6;
  localparam int ADDR_BITS = 7;
  localparam int FILL_BITS = 5;

  // Pointers count from 11 to 52 rather than 0 to 41, so that the crossing
  // code is the plain reflected Gray code of the pointer and steps one bit
  // from 52 back to 11. Word count i is pointer i + 11.
  localparam logic [PTR_BITS-1:0] PTR_FIRST = PTR_BITS'(FIFO_GRAY_OFFSET);
  localparam logic [PTR_BITS-1:0] PTR_HALF = PTR_BITS'(FIFO_GRAY_OFFSET + FIFO_DEPTH - 1);
  localparam logic [PTR_BITS-1:0] PTR_LAST = PTR_BITS'(FIFO_GRAY_OFFSET + FIFO_PTR_MOD - 1);

  function automatic logic [PTR_BITS-1:0] gray_of(input logic [PTR_BITS-1:0] pointer);
    return pointer ^ (pointer >> 1);
  endfunction

  // All zeros is no code word. It is what a synchronizer holds during the
  // flush, and it reads as the first pointer.
  function automatic logic [PTR_BITS-1:0] pointer_of(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] pointer;
    pointer[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      pointer[i] = pointer[i+1] ^ gray[i];
    end
    return (gray == '0) ? PTR_FIRST : pointer;
  endfunction

  function automatic logic [PTR_BITS-1:0] pointer_next(input logic [PTR_BITS-1:0] pointer);
    return (pointer == PTR_LAST) ? PTR_FIRST : pointer + 1'b1;
  endfunction

  function automatic logic [PTR_BITS-1:0] words_between(input logic [PTR_BITS-1:0] first,
                                                        input logic [PTR_BITS-1:0] last);
    return (last >= first) ? last - first : last + PTR_BITS'(FIFO_PTR_MOD) - first;
  endfunction

  function automatic logic [ADDR_BITS-1:0] base_of(input logic [PORT_BITS-1:0] port);
    logic [PORT_BITS-1:0] slot;
    slot = (port >= PORT_BITS'(FIFO_PORTS_PER_BANK)) ? port - PORT_BITS'(FIFO_PORTS_PER_BANK) : port;
    return ADDR_BITS'(slot) * ADDR_BITS'(FIFO_DEPTH);
  endfunction

  function automatic logic [ADDR_BITS-1:0] address_next(input logic [PTR_BITS-1:0] pointer,
                                                        input logic [ADDR_BITS-1:0] address,
                                                        input logic [PORT_BITS-1:0] port);
    return ((pointer == PTR_HALF) || (pointer == PTR_LAST)) ? base_of(port) : address + 1'b1;
  endfunction

  // Flush handshakes
  logic rx_flush_req;
  logic rx_flush_ack;
  logic cl_flush_req;
  logic cl_flush_ack;
  logic cl_req_seen;
  logic cl_ack_seen;
  logic rx_req_seen;
  logic rx_ack_seen;
  logic rx_flushing;

  frm_sync #(.WIDTH(2)) u_cl_handshake_sync (
    .clk  (rx_clk),
    .reset(rx_reset),
    .d    ({cl_flush_req, cl_flush_ack}),
    .q    ({cl_req_seen, cl_ack_seen})
  );

  frm_sync #(.WIDTH(2)) u_rx_handshake_sync (
    .clk  (cl_clk),
    .reset(cl_reset),
    .d    ({rx_flush_req, rx_flush_ack}),
    .q    ({rx_req_seen, rx_ack_seen})
  );

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      rx_flush_req <= 1'b1;
      rx_flush_ack <= 1'b0;
    end else begin
      if (cl_ack_seen) begin
        rx_flush_req <= 1'b0;
      end
      rx_flush_ack <= cl_req_seen;
    end
  end

  always_ff @(posedge cl_clk) begin
    if (cl_reset) begin
      cl_flush_req <= 1'b1;
      cl_flush_ack <= 1'b0;
    end else begin
      if (rx_ack_seen) begin
        cl_flush_req <= 1'b0;
      end
      cl_flush_ack <= rx_req_seen;
    end
  end

  // A side flushes while in reset, while its own request or the acknowledge
  // that it receives is up, and while the other side requests.
  assign rx_flushing = rx_reset || rx_flush_req || cl_ack_seen || cl_req_seen;
  assign cl_flushing = cl_reset || cl_flush_req || rx_ack_seen || rx_req_seen;

`ifndef SYNTHESIS
  // Assertion enables
  // The assertions wait for a clock edge in reset. A simulation that starts
  // from random values sees no falling edge on a reset pin that is already
  // low at time 0, and rx_reset and cl_reset then keep their random value
  // until the first clock edge. Assertions that always pass set the flags,
  // because only assertions may differ between synthesis and simulation.
  bit rx_reset_seen = 1'b0;
  bit cl_reset_seen = 1'b0;

  assert property (@(posedge rx_clk) 1'b1) if ($sampled(rx_reset)) rx_reset_seen = 1'b1;
  assert property (@(posedge cl_clk) 1'b1) if ($sampled(cl_reset)) cl_reset_seen = 1'b1;
`endif

  // Pointer rows and the other side's pointers
  logic [PTR_BITS-1:0]  write_pointer [PORTS];
  logic [PTR_BITS-1:0]  write_gray [PORTS];
  logic [ADDR_BITS-1:0] write_address [PORTS];
  logic [PTR_BITS-1:0]  read_pointer [PORTS];
  logic [PTR_BITS-1:0]  read_gray [PORTS];
  logic [ADDR_BITS-1:0] read_address [PORTS];

  // rx: write admission
  logic [PORTS-1:0] full;
  logic [PORTS-1:0] write_hold;
  logic [PORTS-1:0] toggle_last;
  logic [3:0]       settle_count;
  logic             write_allowed;
  logic             write;

  assign write_allowed = dm_valid && !rx_flushing && !(|(write_hold & dm_port_onehot));
  assign write = write_allowed && !(|(full & dm_port_onehot));

  // After a flush, a port's writes resume at its next row start, the same
  // row start at which the egress starts reading it again. The settle count
  // keeps rx from taking a row start that comes before cl has left its own
  // flush, which can end a few cycles after ours.
  always_ff @(posedge rx_clk) begin
    if (rx_flushing) begin
      settle_count <= '0;
      write_hold <= '1;
    end else if (settle_count != '1) begin
      settle_count <= settle_count + 1'b1;
    end else begin
      write_hold <= write_hold & ~(row_toggle ^ toggle_last);
    end
  end

  always_ff @(posedge rx_clk) begin
    toggle_last <= row_toggle;
  end

  // rx: SRAM write
  logic [PORTS-1:0]     write_wrap;
  logic [ADDR_BITS-1:0] write_address_now;
  logic [ADDR_BITS-1:0] write_base;
  logic                 write_wrap_now;
  logic [ADDR_BITS-1:0] write_address_next;
  logic                 write_bank;

  always_comb begin
    write_address_now = '0;
    write_base = '0;
    for (int p = 0; p < PORTS; p++) begin
      write_address_now |= write_address[p] & {ADDR_BITS{dm_port_onehot[p]}};
      write_base |= ADDR_BITS'((p % FIFO_PORTS_PER_BANK) * FIFO_DEPTH) & {ADDR_BITS{dm_port_onehot[p]}};
    end
  end

  assign write_wrap_now = |(write_wrap & dm_port_onehot);
  assign write_address_next = write_wrap_now ? write_base : write_address_now + 1'b1;
  assign write_bank = |dm_port_onehot[PORTS-1:FIFO_PORTS_PER_BANK];

  // rx: overflow status
  logic [PORTS-1:0] overflow_set;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      overflow <= '0;
    end else begin
      overflow <= (overflow | overflow_set) & ~rx_port_clear;
    end
  end

  // cl: read and drain
  logic [FILL_BITS-1:0] read_fill;
  logic                 read;
  logic                 drain;
  logic                 read_step;
  logic [PTR_BITS-1:0]  read_pointer_now;
  logic [ADDR_BITS-1:0] read_address_now;
  logic [PTR_BITS-1:0]  read_pointer_next;
  logic [PTR_BITS-1:0]  read_gray_next;
  logic [ADDR_BITS-1:0] read_address_next;
  logic                 read_bank;

  // rd_port follows the cl round robin in every cycle. The read pointer of
  // a port that is not running steps one word in its turn until the FIFO is
  // empty, so the write pointer never has to move back and the crossing
  // stays Gray coded. It also drops the words that rx writes while the
  // egress waits for the port's first row start, as after a cl reset until
  // the configuration copy enables the port.
  assign read_fill = cl_fill[FILL_BITS*rd_port +: FILL_BITS];
  assign read = rd_req && !cl_flushing;
  assign drain = !cl_port_running[rd_port] && (read_fill != '0) && !cl_flushing;
  assign read_step = read || drain;

  assign read_pointer_now = read_pointer[rd_port];
  assign read_address_now = read_address[rd_port];
  assign read_pointer_next = pointer_next(read_pointer_now);
  assign read_gray_next = gray_of(read_pointer_next);
  assign read_address_next = address_next(read_pointer_now, read_address_now, rd_port);
  assign read_bank = (rd_port >= PORT_BITS'(FIFO_PORTS_PER_BANK));

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam logic [PORT_BITS-1:0] PORT = PORT_BITS'(p);
    localparam logic [ADDR_BITS-1:0] BASE = ADDR_BITS'((p % FIFO_PORTS_PER_BANK) * FIFO_DEPTH);

    // rx: write pointer row
    // Each row steps its own pointer and Gray code, so no port select lies
    // in front of the increment. The address steps from the selected row.
    logic                 write_enable;
    logic                 write_clk;
    logic [PTR_BITS-1:0]  wp;
    logic [PTR_BITS-1:0]  wp_gray;
    logic [ADDR_BITS-1:0] wp_address;
    logic [PTR_BITS-1:0]  wp_next;

    assign wp_next = pointer_next(wp);
    assign write_wrap[p] = (wp == PTR_HALF) || (wp == PTR_LAST);

    assign write_enable = (write && dm_port_onehot[p]) || rx_flushing;

    frm_clock_gate u_write_gate (
      .clk        (rx_clk),
      .enable     (write_enable),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
    );

    // rx_flushing covers rx_reset
    always_ff @(posedge write_clk) begin
      if (rx_flushing) begin
        wp <= PTR_FIRST;
        wp_gray <= gray_of(PTR_FIRST);
        wp_address <= BASE;
      end else begin
        wp <= wp_next;
        wp_gray <= gray_of(wp_next);
        wp_address <= write_address_next;
      end
    end

    assign write_pointer[p] = wp;
    assign write_gray[p] = wp_gray;
    assign write_address[p] = wp_address;

    // rx: read pointer from cl
    logic [PTR_BITS-1:0] rp_gray_seen;
    logic [PTR_BITS-1:0] rp_seen;
    logic [PTR_BITS-1:0] rp_full_mark;
    logic                is_full;

    frm_sync #(.WIDTH(PTR_BITS)) u_read_sync (
      .clk  (rx_clk),
      .reset(rx_flushing),
      .d    (read_gray[p]),
      .q    (rp_gray_seen)
    );

    assign rp_full_mark = (rp_seen <= PTR_HALF) ? rp_seen + PTR_BITS'(FIFO_DEPTH) : rp_seen - PTR_BITS'(FIFO_DEPTH);

    always_ff @(posedge rx_clk) begin
      if (rx_flushing) begin
        rp_seen <= PTR_FIRST;
        is_full <= 1'b0;
      end else begin
        rp_seen <= pointer_of(rp_gray_seen);
        is_full <= (wp == rp_full_mark);
      end
    end

    assign full[p] = is_full;

    assign overflow_set[p] = write_allowed && full[p] && dm_port_onehot[p];

    // cl: read pointer row
    logic                 read_enable;
    logic                 read_clk;
    logic [PTR_BITS-1:0]  rp;
    logic [PTR_BITS-1:0]  rp_gray;
    logic [ADDR_BITS-1:0] rp_address;

    assign read_enable = (read_step && (rd_port == PORT)) || cl_flushing;

    frm_clock_gate u_read_gate (
      .clk        (cl_clk),
      .enable     (read_enable),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (cl_reset) begin
        rp <= PTR_FIRST;
        rp_gray <= gray_of(PTR_FIRST);
        rp_address <= BASE;
      end else if (cl_flushing) begin
        rp <= PTR_FIRST;
        rp_gray <= gray_of(PTR_FIRST);
        rp_address <= BASE;
      end else begin
        rp <= read_pointer_next;
        rp_gray <= read_gray_next;
        rp_address <= read_address_next;
      end
    end

    assign read_pointer[p] = rp;
    assign read_gray[p] = rp_gray;
    assign read_address[p] = rp_address;

    // cl: write pointer from rx, and the fill
    logic [PTR_BITS-1:0]  wp_gray_seen;
    logic [PTR_BITS-1:0]  wp_seen;
    logic [PTR_BITS:0]    fill_sum;
    logic [FILL_BITS-1:0] fill;

    frm_sync #(.WIDTH(PTR_BITS)) u_write_sync (
      .clk  (cl_clk),
      .reset(cl_flushing),
      .d    (write_gray[p]),
      .q    (wp_gray_seen)
    );

    assign fill_sum = (wp_seen >= rp) ? {1'b0, wp_seen} - {1'b0, rp}
                                      : {1'b0, wp_seen} + (PTR_BITS + 1)'(FIFO_PTR_MOD) - {1'b0, rp};

    always_ff @(posedge cl_clk) begin
      if (cl_reset) begin
        wp_seen <= PTR_FIRST;
        fill <= '0;
      end else if (cl_flushing) begin
        wp_seen <= PTR_FIRST;
        fill <= '0;
      end else begin
        wp_seen <= pointer_of(wp_gray_seen);
        fill <= fill_sum[FILL_BITS-1:0];
      end
    end

    assign cl_fill[FILL_BITS*p +: FILL_BITS] = fill;

`ifndef SYNTHESIS
    // Fill within the depth, as seen from either side
    assert property (@(posedge cl_clk) disable iff (!cl_reset_seen || cl_flushing)
      fill_sum <= (PTR_BITS + 1)'(FIFO_DEPTH));
    assert property (@(posedge rx_clk) disable iff (!rx_reset_seen || rx_flushing)
      ((wp >= rp_seen) ? wp - rp_seen : wp + PTR_BITS'(FIFO_PTR_MOD) - rp_seen) <= PTR_BITS'(FIFO_DEPTH));
`endif
  end

  // SRAM pins are driven from registers, because the macros sit far from
  // the pointer rows. A write reaches its SRAM one cycle after the pointer
  // moved, long before the pointer can cross into cl_clk. A read is issued
  // one cycle after its request, and its word is registered the cycle after
  // the SRAM returns it.
  logic                 bank0_write;
  logic                 bank1_write;
  logic [ADDR_BITS-1:0] write_address_q;
  logic [WORD_BITS-1:0] write_data_q;
  logic                 write_data_enable;
  logic                 write_data_clk;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      bank0_write <= 1'b0;
      bank1_write <= 1'b0;
    end else begin
      bank0_write <= write && !write_bank;
      bank1_write <= write && write_bank;
    end
  end

  always_ff @(posedge rx_clk) begin
    write_address_q <= write_address_now;
  end

  assign write_data_enable = write;

  frm_clock_gate u_write_data_gate (
    .clk        (rx_clk),
    .enable     (write_data_enable),
    .test_enable(scan_en),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= dm_data;
  end

  logic                 bank0_read;
  logic                 bank1_read;
  logic [ADDR_BITS-1:0] read_address_q;
  logic [PORT_BITS-1:0] read_port_issued;
  logic                 read_returned;
  logic                 read_bank_returned;
  logic [PORT_BITS-1:0] read_port_returned;
  logic [WORD_BITS-1:0] bank0_rdata;
  logic [WORD_BITS-1:0] bank1_rdata;

  always_ff @(posedge cl_clk) begin
    if (cl_reset) begin
      bank0_read <= 1'b0;
      bank1_read <= 1'b0;
      read_address_q <= '0;
      read_port_issued <= '0;
      read_returned <= 1'b0;
      read_bank_returned <= 1'b0;
      read_port_returned <= '0;
      rd_valid <= 1'b0;
      rd_port_q <= '0;
    end else begin
      bank0_read <= read && !read_bank;
      bank1_read <= read && read_bank;
      read_address_q <= read_address_now;
      read_port_issued <= rd_port;
      read_returned <= bank0_read || bank1_read;
      read_bank_returned <= bank1_read;
      read_port_returned <= read_port_issued;
      rd_valid <= read_returned && !cl_flushing;
      rd_port_q <= read_port_returned;
    end
  end

  // SRAM banks: ports 0 to 5 in bank 0, 6 to 11 in bank 1
  frm_fifo_bank u_bank0 (
    .wclk (rx_clk),
    .we   (bank0_write),
    .waddr(write_address_q),
    .wdata(write_data_q),
    .rclk (cl_clk),
    .re   (bank0_read),
    .raddr(read_address_q),
    .rdata(bank0_rdata)
  );

  frm_fifo_bank u_bank1 (
    .wclk (rx_clk),
    .we   (bank1_write),
    .waddr(write_address_q),
    .wdata(write_data_q),
    .rclk (cl_clk),
    .re   (bank1_read),
    .raddr(read_address_q),
    .rdata(bank1_rdata)
  );

  // cl: read data
  logic data_enable;
  logic data_clk;

  assign data_enable = read_returned || cl_reset;

  frm_clock_gate u_data_gate (
    .clk        (cl_clk),
    .enable     (data_enable),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (cl_reset) begin
      rd_data <= '0;
    end else begin
      rd_data <= read_bank_returned ? bank1_rdata : bank0_rdata;
    end
  end

`ifndef SYNTHESIS
  // Crossing codes step at most one bit per source cycle outside the flush.
  // Entering a flush may jump, and the receiver is then held flushing by the
  // request, which reaches it no later than the jumped pointer.
  function automatic logic single_steps(input logic [PTR_BITS*PORTS-1:0] current,
                                        input logic [PTR_BITS*PORTS-1:0] previous);
    for (int p = 0; p < PORTS; p++) begin
      if ($countones(current[PTR_BITS*p +: PTR_BITS] ^ previous[PTR_BITS*p +: PTR_BITS]) > 1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  logic [PTR_BITS*PORTS-1:0] write_gray_all;
  logic [PTR_BITS*PORTS-1:0] read_gray_all;

  for (genvar p = 0; p < PORTS; p++) begin : g_gray_all
    assign write_gray_all[PTR_BITS*p +: PTR_BITS] = write_gray[p];
    assign read_gray_all[PTR_BITS*p +: PTR_BITS] = read_gray[p];
  end

  assert property (@(posedge rx_clk) disable iff (!rx_reset_seen || rx_reset)
    !$past(rx_flushing) |-> single_steps(write_gray_all, $past(write_gray_all)));
  assert property (@(posedge cl_clk) disable iff (!cl_reset_seen || cl_reset)
    !$past(cl_flushing) |-> single_steps(read_gray_all, $past(read_gray_all)));

  // No word written after the row start that starts the port is drained.
  // 36 cycles after each row toggle of a port that has started since, the
  // read pointer must not have passed the write pointer of the toggle's
  // cycle. By then a drain that stopped late would have taken the row's
  // first word, while a read can reach it only about 44 cycles after the
  // toggle. The check samples cl_clk registers on rx_clk, which only a
  // simulation can do, and stays outside the port loop because one
  // simulator mixes up $past in generate blocks.
  function automatic logic row_words_kept(input logic [PORTS-1:0] toggled,
                                          input logic [PORTS-1:0] started,
                                          input logic [PTR_BITS*PORTS-1:0] write_now,
                                          input logic [PTR_BITS*PORTS-1:0] write_then,
                                          input logic [PTR_BITS*PORTS-1:0] read_now);
    for (int p = 0; p < PORTS; p++) begin
      if (toggled[p] && started[p]
          && (words_between(read_now[PTR_BITS*p +: PTR_BITS], write_now[PTR_BITS*p +: PTR_BITS])
              < words_between(write_then[PTR_BITS*p +: PTR_BITS], write_now[PTR_BITS*p +: PTR_BITS]))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  logic [PTR_BITS*PORTS-1:0] write_pointer_all;
  logic [PTR_BITS*PORTS-1:0] read_pointer_all;

  for (genvar p = 0; p < PORTS; p++) begin : g_pointer_all
    assign write_pointer_all[PTR_BITS*p +: PTR_BITS] = write_pointer[p];
    assign read_pointer_all[PTR_BITS*p +: PTR_BITS] = read_pointer[p];
  end

  /* verilator lint_off TICKCOUNT */
  assert property (@(posedge rx_clk)
    disable iff (!rx_reset_seen || !cl_reset_seen || rx_flushing || cl_flushing)
    row_words_kept($past(row_toggle ^ toggle_last, 36), cl_port_running & ~$past(cl_port_running, 36),
                   write_pointer_all, $past(write_pointer_all, 36), read_pointer_all));
  /* verilator lint_on TICKCOUNT */

  // The egress asks only for a word that its fill sample showed
  assert property (@(posedge cl_clk) disable iff (!cl_reset_seen || cl_flushing)
    rd_req |-> (read_fill != '0));
  assert property (@(posedge rx_clk) disable iff (!rx_reset_seen || rx_reset)
    dm_valid |-> (dm_port < PORT_BITS'(PORTS)));
  assert property (@(posedge rx_clk) disable iff (!rx_reset_seen || rx_reset)
    dm_valid |-> (dm_port_onehot == PORTS'(1) << dm_port));
`endif

endmodule
