// Payload demapper. Each in-frame word gives up 0, 1, 15 or 16 payload bytes,
// chosen from its place in the row and the justification vote, and we append
// them to the port's residue of up to 15 bytes. Whenever 16 bytes are
// complete they leave as one FIFO word, earliest byte in bits 127:120.
module frm_demap
  import frm_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 oh_valid,
  input  logic [PORT_BITS-1:0] oh_port,
  input  logic [WORD_BITS-1:0] oh_data,
  input  logic                 oh_inframe,
  input  logic [1:0]           oh_row,
  input  logic [7:0]           oh_word,
  input  logic [1:0]           oh_just,

  input  logic [PORTS-1:0]     port_clear,

  output logic                 dm_valid,
  output logic [PORT_BITS-1:0] dm_port,
  output logic [PORTS-1:0]     dm_port_onehot,
  output logic [WORD_BITS-1:0] dm_data,
  output logic [PORTS-1:0]     row_toggle
);

  localparam int RESIDUE_BITS = WORD_BITS - 8;
  localparam int MERGE_BITS = RESIDUE_BITS + WORD_BITS;

  // Residue context rows
  logic [RESIDUE_BITS-1:0] residue_row [PORTS];
  logic [3:0]              count_row [PORTS];

  // Word classification
  logic word_first;
  logic word_second;
  logic word_skipped;
  logic justify_negative;
  logic justify_positive;

  assign word_first = (oh_word == 8'd0);
  assign word_second = (oh_word == 8'd1);
  assign word_skipped = (oh_word == 8'(STUFF_WORD)) || (oh_word >= 8'(FEC_FIRST_WORD));
  assign justify_negative = (oh_row == 2'd3) && (oh_just == 2'b01);
  assign justify_positive = (oh_row == 2'd3) && (oh_just == 2'b11);

  // Bytes taken, left-aligned
  logic [WORD_BITS-1:0] take_data;
  logic [4:0]           take_count;

  always_comb begin
    take_data = oh_data;
    take_count = 5'd16;
    if (!oh_inframe || word_skipped || (word_first && !justify_negative)) begin
      take_data = '0;
      take_count = 5'd0;
    end else if (word_first) begin
      take_data = {oh_data[7:0], {RESIDUE_BITS{1'b0}}};
      take_count = 5'd1;
    end else if (word_second && justify_positive) begin
      take_data = {oh_data[WORD_BITS-9:0], 8'd0};
      take_count = 5'd15;
    end
  end

  // Stage 1: word and residue row
  logic                    s1_valid;
  logic [PORT_BITS-1:0]    s1_port;
  logic                    s1_row_start;
  logic [WORD_BITS-1:0]    s1_take_data;
  logic [4:0]              s1_take_count;
  logic [RESIDUE_BITS-1:0] s1_residue;
  logic [3:0]              s1_count;

  // An out-of-frame word empties the residue, so a port that regains the
  // frame starts from whole bytes of the new alignment.
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= oh_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_port <= oh_port;
    s1_row_start <= oh_valid && oh_inframe && word_first;
    s1_take_data <= take_data;
    s1_take_count <= take_count;
    s1_residue <= oh_inframe ? residue_row[oh_port] : '0;
    s1_count <= oh_inframe ? count_row[oh_port] : 4'd0;
  end

  // Stage 2: append behind the residue
  logic [MERGE_BITS-1:0] appended;

  assign appended = {s1_take_data, {RESIDUE_BITS{1'b0}}} >> {s1_count, 3'b000};

  logic                  s2_valid;
  logic [PORT_BITS-1:0]  s2_port;
  logic                  s2_row_start;
  logic [MERGE_BITS-1:0] s2_merged;
  logic [4:0]            s2_total;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_port <= s1_port;
    s2_row_start <= s1_row_start;
    s2_merged <= {s1_residue, {WORD_BITS{1'b0}}} | appended;
    s2_total <= {1'b0, s1_count} + s1_take_count;
  end

  // Write-back and output word
  logic [RESIDUE_BITS-1:0] residue_next;
  logic [3:0]              count_next;
  logic [PORTS-1:0]        row_enable;
  logic [PORTS-1:0]        row_clk;
  logic [PORTS-1:0]        toggle_mask;

  assign residue_next = s2_total[4] ? s2_merged[RESIDUE_BITS-1:0] : s2_merged[MERGE_BITS-1 -: RESIDUE_BITS];
  assign count_next = s2_total[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      dm_valid <= 1'b0;
    end else begin
      dm_valid <= s2_valid && s2_total[4] && !port_clear[s2_port];
    end
  end

  always_ff @(posedge clk) begin
    dm_port <= s2_port;
    dm_data <= s2_merged[MERGE_BITS-1 -: WORD_BITS];
  end

  // One-hot copy of dm_port, so the FIFO picks the port's row with AND-OR
  // terms of registers instead of a decode of dm_port
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      dm_port_onehot[p] <= (s2_port == PORT_BITS'(p));
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_row
    logic [RESIDUE_BITS-1:0] residue;
    logic [3:0]              count;

    assign row_enable[p] = (s2_valid && (s2_port == PORT_BITS'(p))) || port_clear[p];
    assign toggle_mask[p] = s2_valid && s2_row_start && (s2_port == PORT_BITS'(p));

    frm_clock_gate u_gate (
      .clk        (clk),
      .enable     (row_enable[p]),
      .test_enable(scan_en),
      .gated_clk  (row_clk[p])
    );

    // The rows need no reset. The rx reset disables every port, and the
    // port clear that comes with enabling a port empties its row.
    always_ff @(posedge row_clk[p]) begin
      if (port_clear[p]) begin
        residue <= '0;
        count <= '0;
      end else begin
        residue <= residue_next;
        count <= count_next;
      end
    end

    assign residue_row[p] = residue;
    assign count_row[p] = count;
  end

  // Row toggles, one plain register per port
  always_ff @(posedge clk) begin
    if (reset) begin
      row_toggle <= '0;
    end else begin
      row_toggle <= row_toggle ^ toggle_mask;
    end
  end

  // The round robin keeps a port's words twelve cycles apart, so a row is
  // never read while its own write-back is still in the pipeline.
  assert property (@(posedge clk) disable iff (reset)
    oh_valid |-> (oh_port < PORT_BITS'(PORTS)));
  assert property (@(posedge clk) disable iff (reset)
    (oh_valid && s1_valid) |-> (oh_port != s1_port));
  assert property (@(posedge clk) disable iff (reset)
    (oh_valid && s2_valid) |-> (oh_port != s2_port));

  // Bytes above the residue count stay zero
  assert property (@(posedge clk) disable iff (reset)
    s1_valid |-> ((s1_residue << {s1_count, 3'b000}) == '0));

endmodule
