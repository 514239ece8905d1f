// Line port registers, slot check against the round robin and the slot error handshake

module frm_line_in
  import frm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  line_valid,
  input  logic [PORT_BITS-1:0]  line_slot,
  input  logic [WORD_BITS-1:0]  line_data,
  input  logic [PORTS-1:0]      port_enable,

  output logic                  lin_valid,
  output logic [PORT_BITS-1:0]  lin_port,
  output logic [WORD_BITS-1:0]  lin_data,
  output logic                  slot_error_req,
  input  logic                  slot_error_ack
);

  localparam logic [PORT_BITS-1:0] LAST_SLOT = PORT_BITS'(PORTS - 1);
  localparam logic [3:0] BLANK_CYCLES = 4'(PORTS);

  // Pin registers
  logic                 pin_live;
  logic                 pin_valid;
  logic [PORT_BITS-1:0] pin_slot;
  logic [WORD_BITS-1:0] pin_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_live <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      pin_live <= 1'b1;
      pin_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_slot <= line_slot;
    pin_data <= line_data;
  end

  // Slot check
  // The count is the slot expected of the word in the pin registers. It
  // holds at 0 until those registers carry the first cycle after reset.
  logic [PORT_BITS-1:0] slot_count;
  logic [3:0]           blank_count;
  logic                 slot_mismatch;
  logic [PORT_BITS-1:0] slot_after_error;
  logic                 blanked;
  logic [15:0]          enable_by_slot;

  assign slot_mismatch = pin_live && (pin_slot != slot_count);
  assign blanked = (blank_count != 4'd0);
  assign enable_by_slot = 16'(port_enable);

  // Slot plus one, modulo 12, also for the illegal slots 12 to 15
  always_comb begin
    if (pin_slot >= LAST_SLOT) begin
      slot_after_error = pin_slot - LAST_SLOT;
    end else begin
      slot_after_error = pin_slot + PORT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= '0;
      blank_count <= 4'd0;
    end else if (slot_mismatch) begin
      slot_count <= slot_after_error;
      blank_count <= BLANK_CYCLES;
    end else if (pin_live) begin
      slot_count <= (slot_count == LAST_SLOT) ? '0 : slot_count + PORT_BITS'(1);
      blank_count <= blanked ? blank_count - 4'd1 : 4'd0;
    end
  end

  // Slot error handshake
  // The request stays high until the register domain acknowledges it, so
  // an error is kept however slow reg_clk is or however late its reset
  // ends. Errors while a handshake runs leave one more event pending.
  // After our reset the acknowledge is trusted only once its synchronizer
  // has settled, because a short rx reset can leave it high on the reg side.
  logic slot_error_ack_sync;
  logic slot_error_ack_ready;
  logic slot_error_release;
  logic slot_error_pending;
  logic slot_error_start;
  logic slot_error_done;

  frm_sync u_slot_error_ack_sync (
    .clk(clk),
    .reset(reset),
    .d(slot_error_ack),
    .q(slot_error_ack_sync)
  );

  assign slot_error_start = (slot_mismatch || slot_error_pending) && !slot_error_req && !slot_error_release;
  assign slot_error_done = slot_error_req && slot_error_ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_error_ack_ready <= 1'b0;
      slot_error_req <= 1'b0;
      slot_error_release <= 1'b1;
      slot_error_pending <= 1'b0;
    end else begin
      slot_error_ack_ready <= pin_live;

      if (slot_error_start) begin
        slot_error_req <= 1'b1;
      end else if (slot_error_done) begin
        slot_error_req <= 1'b0;
      end

      if (slot_error_done) begin
        slot_error_release <= 1'b1;
      end else if (slot_error_ack_ready && !slot_error_ack_sync) begin
        slot_error_release <= 1'b0;
      end

      slot_error_pending <= (slot_error_pending || slot_mismatch) && !slot_error_start;
    end
  end

  // Stream registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lin_valid <= 1'b0;
    end else begin
      lin_valid <= pin_valid && !slot_mismatch && !blanked && enable_by_slot[slot_count];
    end
  end

  always_ff @(posedge clk) begin
    lin_port <= slot_count;
    lin_data <= pin_data;
  end

endmodule
