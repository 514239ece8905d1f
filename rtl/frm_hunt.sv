// Frame search, in-frame checks and loss of frame for each port
//
// A hunting port compares the FAS with the aligner's window at the
// HUNT_OFFSETS offsets of its current group, which steps on every 1020 words
// of the port. On a match it writes the offset into frm_align and sets its
// frame position, so that its next word is word 1 of row 0. After that only
// word 0 of each frame is checked, to confirm the find and to count errored
// frames, and LOF is timed over runs of in-frame or out-of-frame words.

module frm_hunt
  import frm_pkg::*;
#(
  parameter int HUNT_OFFSETS = 64
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  lin_valid,
  input  logic [PORT_BITS-1:0]  lin_port,
  input  logic [PORTS-1:0]      port_clear,
  input  logic [7:0]            lof_set,
  input  logic [7:0]            lof_clear,

  input  logic [255:81]         align_window,
  input  logic [47:0]           align_head,
  output logic                  offset_write,
  output logic [PORT_BITS-1:0]  offset_port,
  output logic [6:0]            offset_value,

  output logic                  aln_valid,
  output logic [PORT_BITS-1:0]  aln_port,
  output logic                  aln_inframe,
  output logic [1:0]            aln_row,
  output logic [7:0]            aln_word,
  output logic                  aln_fas_error,
  output logic                  aln_oof_entry,

  output logic [PORTS-1:0]      oof,
  output logic [PORTS-1:0]      lof
);

  localparam int GROUPS = 128 / HUNT_OFFSETS;
  localparam int INDEX_BITS = $clog2(HUNT_OFFSETS);
  localparam int SEARCH_BITS = HUNT_OFFSETS + 47;
  localparam int SEARCH_GROUPS = (SEARCH_BITS + 15) / 16;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam logic [7:0] OA1 = FAS[47:40];
  localparam logic [7:0] OA2 = FAS[23:16];
  localparam logic [9:0] LAST_RUN_WORD = 10'(FRAME_WORDS - 1);
  localparam logic [7:0] LAST_ROW_WORD = 8'(ROW_WORDS - 1);

  typedef struct packed {
    logic       oof;
    logic       found;
    logic [2:0] fas_errors;
    logic [1:0] row;
    logic [7:0] word;
    logic [9:0] run_words;
    logic [7:0] run_frames;
    logic       lof;
  } hunt_row_t;

  localparam hunt_row_t ROW_RESET = '{
    oof: 1'b1,
    found: 1'b0,
    fas_errors: 3'd0,
    row: 2'd0,
    word: 8'd0,
    run_words: 10'd0,
    run_frames: 8'd0,
    lof: 1'b0
  };

  // Context rows
  logic [PORTS-1:0] row_enable;
  logic [PORTS-1:0] row_clk;
  hunt_row_t        context_row [PORTS];
  hunt_row_t        next_row;
  logic             write_valid;
  logic [PORT_BITS-1:0] write_port;

  for (genvar p = 0; p < PORTS; p++) begin : g_row
    assign row_enable[p] = (write_valid && write_port == PORT_BITS'(p)) || reset || port_clear[p];

    frm_clock_gate u_gate (
      .clk(clk),
      .enable(row_enable[p]),
      .test_enable(scan_en),
      .gated_clk(row_clk[p])
    );

    hunt_row_t state;

    always_ff @(posedge row_clk[p]) begin
      if (reset || port_clear[p]) begin
        state <= ROW_RESET;
      end else begin
        state <= next_row;
      end
    end

    assign context_row[p] = state;
    assign oof[p] = state.oof;
    assign lof[p] = state.lof;
  end

  // Row read
  hunt_row_t row_read;

  always_comb begin
    row_read = '0;
    for (int p = 0; p < PORTS; p++) begin
      row_read = row_read | (context_row[p] & {$bits(hunt_row_t){lin_port == PORT_BITS'(p)}});
    end
  end

  // Stage 1
  logic                 s1_valid;
  logic [PORT_BITS-1:0] s1_port;
  hunt_row_t            s1_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= lin_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_port <= lin_port;
    s1_row <= row_read;
  end

  // Group select
  // A hunting port's group is its count of run frames, modulo the number of
  // groups, so that it steps every 1020 words. The group is registered in one
  // copy per 16 bits of the search window, like the shifter's selects.
  logic [SEARCH_BITS-1:0] search_window;
  logic [6:0]             s2_group_base;

  if (GROUPS > 1) begin : g_groups
    logic [GROUP_BITS-1:0] group_read;
    logic [GROUP_BITS-1:0] s1_group [SEARCH_GROUPS];
    logic [GROUP_BITS-1:0] s2_group;

    assign group_read = GROUP_BITS'(row_read.run_frames);

    always_ff @(posedge clk) begin
      for (int g = 0; g < SEARCH_GROUPS; g++) begin
        s1_group[g] <= group_read;
      end
      s2_group <= s1_group[0];
    end

    always_comb begin
      search_window = '0;
      for (int k = 0; k < SEARCH_BITS; k++) begin
        for (int g = 0; g < GROUPS; g++) begin
          search_window[SEARCH_BITS - 1 - k] |= align_window[255 - k - HUNT_OFFSETS * g] && (s1_group[k / 16] == GROUP_BITS'(g));
        end
      end
    end

    assign s2_group_base = 7'(HUNT_OFFSETS * int'(s2_group));
  end else begin : g_one_group
    assign search_window = align_window[255 -: SEARCH_BITS];
    assign s2_group_base = '0;
  end

  // FAS compare bank
  // Each byte compare serves every offset that places an OA1 or OA2 byte
  // at its position. Offset i of the group starts at search bit
  // SEARCH_BITS-1-i.
  logic [SEARCH_BITS-1:0]  oa1_at;
  logic [SEARCH_BITS-1:0]  oa2_at;
  logic [HUNT_OFFSETS-1:0] fas_at;

  always_comb begin
    oa1_at = '0;
    oa2_at = '0;
    for (int q = 7; q < SEARCH_BITS; q++) begin
      oa1_at[q] = (search_window[q -: 8] == OA1);
      oa2_at[q] = (search_window[q -: 8] == OA2);
    end
    for (int i = 0; i < HUNT_OFFSETS; i++) begin
      fas_at[i] = oa1_at[SEARCH_BITS - 1 - i]
               && oa1_at[SEARCH_BITS - 9 - i]
               && oa1_at[SEARCH_BITS - 17 - i]
               && oa2_at[SEARCH_BITS - 25 - i]
               && oa2_at[SEARCH_BITS - 33 - i]
               && oa2_at[SEARCH_BITS - 41 - i];
    end
  end

  // Stage 2
  // The fields that the write-back needs travel as one record, with the
  // position and run counts of the next word worked out ahead.
  typedef struct packed {
    logic                 valid;
    logic [PORT_BITS-1:0] port;
    logic                 oof;
    logic                 found;
    logic [2:0]           fas_errors;
    logic                 lof;
    logic [1:0]           row;
    logic [7:0]           word;
    logic [1:0]           row_ahead;
    logic [7:0]           word_ahead;
    logic                 first_word;
    logic [9:0]           run_words_ahead;
    logic [7:0]           run_frames_ahead;
  } carried_t;

  carried_t                carried;
  carried_t                s2;
  logic [HUNT_OFFSETS-1:0] s2_fas_at;
  logic                    run_last;

  assign run_last = (s1_row.run_words == LAST_RUN_WORD);

  always_comb begin
    carried.valid = s1_valid;
    carried.port = s1_port;
    carried.oof = s1_row.oof;
    carried.found = s1_row.found;
    carried.fas_errors = s1_row.fas_errors;
    carried.lof = s1_row.lof;
    carried.row = s1_row.row;
    carried.word = s1_row.word;
    carried.first_word = (s1_row.row == 2'd0) && (s1_row.word == 8'd0);

    if (s1_row.word == LAST_ROW_WORD) begin
      carried.row_ahead = s1_row.row + 2'd1;
      carried.word_ahead = 8'd0;
    end else begin
      carried.row_ahead = s1_row.row;
      carried.word_ahead = s1_row.word + 8'd1;
    end

    if (run_last) begin
      carried.run_words_ahead = 10'd0;
      carried.run_frames_ahead = s1_row.run_frames + 8'd1;
    end else begin
      carried.run_words_ahead = s1_row.run_words + 10'd1;
      carried.run_frames_ahead = s1_row.run_frames;
    end
  end

  // Only the valid bits of stages 2 to 4 are reset
  always_ff @(posedge clk) begin
    s2 <= carried;
    if (reset) begin
      s2.valid <= 1'b0;
    end
  end

  // Match register
  // Only a hunting port's valid word can use a match, so the register keeps
  // the matches of those words alone and is zero after any other word. Its
  // gate then opens on two registered flags, for such a word and the cycle
  // after it, which keeps the compare bank out of the gate's enable.
  // first_found is the OR of the registered bits.
  logic                  hunt_word;
  logic                  s1_hunt_word;
  logic                  match_open;
  logic                  first_found;
  logic [INDEX_BITS-1:0] first_index;
  logic                  match_enable;
  logic                  match_clk;

  assign hunt_word = lin_valid && row_read.oof && !row_read.found;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_hunt_word <= 1'b0;
      match_open <= 1'b0;
    end else begin
      s1_hunt_word <= hunt_word;
      match_open <= hunt_word || s1_hunt_word;
    end
  end

  assign match_enable = match_open;

  frm_clock_gate u_match_gate (
    .clk(clk),
    .enable(match_enable),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk) begin
    s2_fas_at <= fas_at & {HUNT_OFFSETS{s1_hunt_word}};
  end

  // First match
  frm_hunt_first #(
    .WIDTH(HUNT_OFFSETS)
  ) u_first (
    .bits(s2_fas_at),
    .found(first_found),
    .index(first_index)
  );

  // LOF ahead
  // A LOF_SET or LOF_CLEAR of 0 counts as one frame. The frame count wraps
  // after 255, but by then the flag has already been decided.
  logic set_reached;
  logic clear_reached;
  logic lof_ahead;

  assign set_reached = (s2.run_frames_ahead >= lof_set) && (s2.run_frames_ahead != 8'd0);
  assign clear_reached = (s2.run_frames_ahead >= lof_clear) && (s2.run_frames_ahead != 8'd0);
  assign lof_ahead = s2.oof ? (s2.lof || set_reached) : (s2.lof && !clear_reached);

  // Stage 3
  carried_t   s3;
  logic       s3_lof_ahead;
  logic       s3_hunt_found;
  logic [6:0] s3_hunt_offset;

  always_ff @(posedge clk) begin
    s3 <= s2;
    s3_lof_ahead <= lof_ahead;
    s3_hunt_found <= first_found;
    s3_hunt_offset <= s2_group_base | 7'(first_index);
    if (reset) begin
      s3.valid <= 1'b0;
    end
  end

  // Stage 4
  carried_t   s4;
  logic       s4_lof_ahead;
  logic       s4_hunt_found;
  logic [6:0] s4_hunt_offset;
  logic       s4_head_match;

  always_ff @(posedge clk) begin
    s4 <= s3;
    s4_lof_ahead <= s3_lof_ahead;
    s4_hunt_found <= s3_hunt_found;
    s4_hunt_offset <= s3_hunt_offset;
    s4_head_match <= (align_head == FAS);
    if (reset) begin
      s4.valid <= 1'b0;
    end
  end

  // Frame state
  logic hunting;
  logic confirming;
  logic in_frame;
  logic frame_check;
  logic found_now;
  logic confirmed;
  logic fas_errored;
  logic leaving;
  logic run_restart;

  assign hunting = s4.oof && !s4.found;
  assign confirming = s4.oof && s4.found;
  assign in_frame = !s4.oof;
  assign frame_check = s4.first_word && !hunting;
  assign found_now = hunting && s4_hunt_found;
  assign confirmed = confirming && frame_check && s4_head_match;
  assign fas_errored = in_frame && frame_check && !s4_head_match;
  assign leaving = fas_errored && (s4.fas_errors == 3'd4);
  assign run_restart = confirmed || leaving;

  always_comb begin
    next_row.oof = (s4.oof && !confirmed) || leaving;
    next_row.found = found_now || (confirming && !frame_check);

    if (fas_errored && !leaving) begin
      next_row.fas_errors = s4.fas_errors + 3'd1;
    end else if (frame_check) begin
      next_row.fas_errors = 3'd0;
    end else begin
      next_row.fas_errors = s4.fas_errors;
    end

    if (found_now) begin
      next_row.row = 2'd0;
      next_row.word = 8'd1;
    end else if (hunting) begin
      next_row.row = s4.row;
      next_row.word = s4.word;
    end else begin
      next_row.row = s4.row_ahead;
      next_row.word = s4.word_ahead;
    end

    // The word that changes the frame state is the first of the new run.
    if (run_restart) begin
      next_row.run_words = 10'd1;
      next_row.run_frames = 8'd0;
      next_row.lof = s4.lof;
    end else begin
      next_row.run_words = s4.run_words_ahead;
      next_row.run_frames = s4.run_frames_ahead;
      next_row.lof = s4_lof_ahead;
    end
  end

  // Write-back
  assign write_valid = s4.valid;
  assign write_port = s4.port;
  assign offset_write = s4.valid && found_now;
  assign offset_port = s4.port;
  assign offset_value = s4_hunt_offset;

  // Output stream
  logic [15:0] clear_by_port;
  logic        s4_pass;

  assign clear_by_port = 16'(port_clear);
  assign s4_pass = s4.valid && !clear_by_port[s4.port];

  always_ff @(posedge clk) begin
    if (reset) begin
      aln_valid <= 1'b0;
    end else begin
      aln_valid <= s4_pass;
    end
  end

  always_ff @(posedge clk) begin
    aln_port <= s4.port;
    aln_inframe <= s4_pass && !next_row.oof;
    aln_row <= s4.row;
    aln_word <= s4.word;
    aln_fas_error <= s4_pass && fas_errored;
    aln_oof_entry <= s4_pass && leaving;
  end

  // Context loop hazard
  // Every row of a port is read when its word enters and written back four
  // cycles later. A valid word must therefore find no valid word of its own
  // port in stages 1 to 4, which the twelve-slot round robin and the blanking
  // after a slot error guarantee.
  row_written_before_read : assert property (
    @(posedge clk) disable iff (reset)
    lin_valid |-> !((s1_valid && s1_port == lin_port)
                 || (s2.valid && s2.port == lin_port)
                 || (s3.valid && s3.port == lin_port)
                 || (s4.valid && s4.port == lin_port))
  );

endmodule
