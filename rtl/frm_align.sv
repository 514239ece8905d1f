// Per-port bit alignment of the line stream
//
// Each port keeps its previous word and its bit offset in context rows. A
// word reads both when it enters, and the aligned word at offset o is bits
// 255-o down to 128-o of the window {previous, current}. The shifter moves by
// 16-bit steps in its first stage and by single bits in its second, with the
// selects registered in one copy per 16-bit group to limit their fan-out. The
// window also goes to frm_hunt, which writes the offset row when it finds the
// frame.

module frm_align
  import frm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  lin_valid,
  input  logic [PORT_BITS-1:0]  lin_port,
  input  logic [WORD_BITS-1:0]  lin_data,
  input  logic [PORTS-1:0]      port_clear,

  input  logic                  offset_write,
  input  logic [PORT_BITS-1:0]  offset_port,
  input  logic [6:0]            offset_value,

  output logic [255:81]         align_window,
  output logic [47:0]           align_head,
  output logic [WORD_BITS-1:0]  aln_data
);

  localparam int COARSE_BITS = WORD_BITS + 15;
  localparam int COARSE_GROUPS = (COARSE_BITS + 15) / 16;
  localparam int FINE_GROUPS = WORD_BITS / 16;

  // Previous word rows
  logic [PORTS-1:0]     prev_enable;
  logic [PORTS-1:0]     prev_clk;
  logic [WORD_BITS-1:0] prev_row [PORTS];

  // Offset rows, written by the hunt
  logic [PORTS-1:0]     offset_enable;
  logic [PORTS-1:0]     offset_clk;
  logic [6:0]           offset_row [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_row
    assign prev_enable[p] = (lin_valid && lin_port == PORT_BITS'(p)) || port_clear[p];
    assign offset_enable[p] = (offset_write && offset_port == PORT_BITS'(p)) || port_clear[p];

    frm_clock_gate u_prev_gate (
      .clk(clk),
      .enable(prev_enable[p]),
      .test_enable(scan_en),
      .gated_clk(prev_clk[p])
    );

    frm_clock_gate u_offset_gate (
      .clk(clk),
      .enable(offset_enable[p]),
      .test_enable(scan_en),
      .gated_clk(offset_clk[p])
    );

    logic [WORD_BITS-1:0] prev_word;
    logic [6:0]           offset;

    // The rows need no reset. The rx reset disables every port, and the
    // port clear that comes with enabling a port empties both rows before
    // its first word is read.
    always_ff @(posedge prev_clk[p]) begin
      if (port_clear[p]) begin
        prev_word <= '0;
      end else begin
        prev_word <= lin_data;
      end
    end

    always_ff @(posedge offset_clk[p]) begin
      if (port_clear[p]) begin
        offset <= '0;
      end else begin
        offset <= offset_value;
      end
    end

    assign prev_row[p] = prev_word;
    assign offset_row[p] = offset;
  end

  // Row read
  logic [PORTS-1:0]     read_select;
  logic [WORD_BITS-1:0] prev_read;
  logic [6:0]           offset_read;

  always_comb begin
    prev_read = '0;
    offset_read = '0;
    for (int p = 0; p < PORTS; p++) begin
      read_select[p] = (lin_port == PORT_BITS'(p));
      prev_read = prev_read | (prev_row[p] & {WORD_BITS{read_select[p]}});
      offset_read = offset_read | (offset_row[p] & {7{read_select[p]}});
    end
  end

  // Window and select copies
  logic [255:0] s1_window;
  logic [2:0]   s1_coarse_select [COARSE_GROUPS];
  logic [3:0]   s1_fine_offset;

  always_ff @(posedge clk) begin
    s1_window <= {prev_read, lin_data};
    s1_fine_offset <= offset_read[3:0];
    for (int g = 0; g < COARSE_GROUPS; g++) begin
      s1_coarse_select[g] <= offset_read[6:4];
    end
  end

  // The FAS at offset 127 ends at window bit 81, so the hunt needs no lower
  // bits.
  assign align_window = s1_window[255:81];

  // Coarse shift by 16-bit steps
  // Output bit 142 is window bit 255 at a coarse select of zero. Group g
  // covers output bits 142-16g downwards with its own select copy, and each
  // group is a multiplexer of eight constant slices of the window.
  logic [COARSE_BITS-1:0] coarse_shifted;

  for (genvar g = 0; g < COARSE_GROUPS; g++) begin : g_coarse
    localparam int HIGH = COARSE_BITS - 1 - 16 * g;
    localparam int WIDTH = HIGH >= 15 ? 16 : HIGH + 1;

    always_comb begin
      case (s1_coarse_select[g])
        3'd0: coarse_shifted[HIGH -: WIDTH] = s1_window[HIGH + 113 -: WIDTH];
        3'd1: coarse_shifted[HIGH -: WIDTH] = s1_window[HIGH + 97 -: WIDTH];
        3'd2: coarse_shifted[HIGH -: WIDTH] = s1_window[HIGH + 81 -: WIDTH];
        3'd3: coarse_shifted[HIGH -: WIDTH] = s1_window[HIGH + 65 -: WIDTH];
        3'd4: coarse_shifted[HIGH -: WIDTH] = s1_window[HIGH + 49 -: WIDTH];
        3'd5: coarse_shifted[HIGH -: WIDTH] = s1_window[HIGH + 33 -: WIDTH];
        3'd6: coarse_shifted[HIGH -: WIDTH] = s1_window[HIGH + 17 -: WIDTH];
        3'd7: coarse_shifted[HIGH -: WIDTH] = s1_window[HIGH + 1 -: WIDTH];
      endcase
    end
  end

  // Stage 2
  logic [COARSE_BITS-1:0] s2_coarse;
  logic [3:0]             s2_fine_select [FINE_GROUPS];

  always_ff @(posedge clk) begin
    s2_coarse <= coarse_shifted;
    for (int g = 0; g < FINE_GROUPS; g++) begin
      s2_fine_select[g] <= s1_fine_offset;
    end
  end

  // Fine shift by single bits
  // Group g covers output bits 127-16g downwards, a multiplexer of sixteen
  // constant slices of the coarse result.
  logic [WORD_BITS-1:0] fine_shifted;

  for (genvar g = 0; g < FINE_GROUPS; g++) begin : g_fine
    localparam int HIGH = WORD_BITS - 1 - 16 * g;

    always_comb begin
      case (s2_fine_select[g])
        4'd0:  fine_shifted[HIGH -: 16] = s2_coarse[HIGH + 15 -: 16];
        4'd1:  fine_shifted[HIGH -: 16] = s2_coarse[HIGH + 14 -: 16];
        4'd2:  fine_shifted[HIGH -: 16] = s2_coarse[HIGH + 13 -: 16];
        4'd3:  fine_shifted[HIGH -: 16] = s2_coarse[HIGH + 12 -: 16];
        4'd4:  fine_shifted[HIGH -: 16] = s2_coarse[HIGH + 11 -: 16];
        4'd5:  fine_shifted[HIGH -: 16] = s2_coarse[HIGH + 10 -: 16];
        4'd6:  fine_shifted[HIGH -: 16] = s2_coarse[HIGH + 9 -: 16];
        4'd7:  fine_shifted[HIGH -: 16] = s2_coarse[HIGH + 8 -: 16];
        4'd8:  fine_shifted[HIGH -: 16] = s2_coarse[HIGH + 7 -: 16];
        4'd9:  fine_shifted[HIGH -: 16] = s2_coarse[HIGH + 6 -: 16];
        4'd10: fine_shifted[HIGH -: 16] = s2_coarse[HIGH + 5 -: 16];
        4'd11: fine_shifted[HIGH -: 16] = s2_coarse[HIGH + 4 -: 16];
        4'd12: fine_shifted[HIGH -: 16] = s2_coarse[HIGH + 3 -: 16];
        4'd13: fine_shifted[HIGH -: 16] = s2_coarse[HIGH + 2 -: 16];
        4'd14: fine_shifted[HIGH -: 16] = s2_coarse[HIGH + 1 -: 16];
        4'd15: fine_shifted[HIGH -: 16] = s2_coarse[HIGH -: 16];
      endcase
    end
  end

  // Stages 3 and 4
  logic [WORD_BITS-1:0] s3_aligned;
  logic [WORD_BITS-1:0] s4_aligned;

  always_ff @(posedge clk) begin
    s3_aligned <= fine_shifted;
    s4_aligned <= s3_aligned;
    aln_data <= s4_aligned;
  end

  assign align_head = s3_aligned[WORD_BITS-1 -: 48];

  // Context loop hazard
  // The hunt writes an offset four cycles after the port's word read it, and
  // the next word of a port comes twelve or more cycles after the one before.
  // An offset write must never meet a read of its own port.
  offset_write_before_read : assert property (
    @(posedge clk) disable iff (reset)
    offset_write |-> !(lin_valid && lin_port == offset_port)
  );

endmodule
