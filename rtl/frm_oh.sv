// Overhead unit
//
// Every in-frame word is descrambled with its port's keystream and folded
// into the running BIP-8, and MFAS, the SM and PM overhead and JC are picked
// out of word 0. The MFAS sequence of each port is supervised for multiframe
// alignment (G.798's multiframe alignment process), and a port that is out
// of multiframe raises its oom level.
// Errors and events become 4-bit pending increments and pending TTI bytes in
// the port's context row, and each port drains at most one counter and one
// TTI byte to the SRAMs in its own slot on every fourth visit. The row is read
// when the word enters (t) and written back at the end of t+3, its BIP-8
// pending counts at the end of t+4, and oh_* leave in t+2.
module frm_oh
  import frm_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [PORTS-1:0]     port_clear,

  input  logic                 aln_valid,
  input  logic [PORT_BITS-1:0] aln_port,
  input  logic [WORD_BITS-1:0] aln_data,
  input  logic                 aln_inframe,
  input  logic [1:0]           aln_row,
  input  logic [7:0]           aln_word,
  input  logic                 aln_fas_error,
  input  logic                 aln_oof_entry,

  output logic                 oh_valid,
  output logic [PORT_BITS-1:0] oh_port,
  output logic [WORD_BITS-1:0] oh_data,
  output logic                 oh_inframe,
  output logic [1:0]           oh_row,
  output logic [7:0]           oh_word,
  output logic [1:0]           oh_just,
  output logic [PORTS-1:0]     sm_bdi,
  output logic [PORTS-1:0]     pm_bdi,
  output logic [PORTS-1:0]     oom,

  output logic                 pm_upd_req,
  output logic [7:0]           pm_upd_addr,
  output logic [7:0]           pm_upd_incr,
  output logic                 tti_upd_req,
  output logic [7:0]           tti_upd_addr,
  output logic [2:0]           tti_upd_lane,
  output logic [7:0]           tti_upd_byte
);

  // Counter words of a port
  localparam int COUNTERS = 8;
  localparam int SM_BIP_COUNTER = 0;
  localparam int SM_BEI_COUNTER = 1;
  localparam int PM_BIP_COUNTER = 2;
  localparam int PM_BEI_COUNTER = 3;
  localparam int FAS_ERROR_COUNTER = 4;
  localparam int OOF_ENTRY_COUNTER = 5;
  localparam int JC_NEGATIVE_COUNTER = 6;
  localparam int JC_POSITIVE_COUNTER = 7;

  // BIP checks start with the third frame in frame
  localparam logic [1:0] FRAMES_CHECKED = 2'd3;

  // An in-multiframe port goes out of multiframe at this many frames in a
  // row whose MFAS is not the expected one
  localparam logic [2:0] MF_ERRORS_OUT = 3'd5;

  // The multiframe fields lead the context, so that the older fields keep
  // their bit positions in the rows and in the stage copies. mf_value is the
  // last received MFAS while the port is out of multiframe (valid when
  // mf_have_last is set), and the last expected MFAS while it is in
  // multiframe (mf_im), with mf_errors mismatches in a row.
  typedef struct packed {
    logic                     mf_im;
    logic                     mf_have_last;
    logic [2:0]               mf_errors;
    logic [7:0]               mf_value;
    logic [15:0]              lfsr;
    logic [7:0]               bip_running;
    logic [7:0]               bip_last;
    logic [7:0]               bip_second_last;
    logic [1:0]               frames;
    logic [5:0]               mfas;
    logic [1:0]               jc_row0;
    logic [1:0]               jc_row1;
    logic [1:0]               just;
    logic                     sm_bdi;
    logic                     pm_bdi;
    logic                     sm_tti_valid;
    logic [5:0]               sm_tti_index;
    logic [7:0]               sm_tti_byte;
    logic                     pm_tti_valid;
    logic [5:0]               pm_tti_index;
    logic [7:0]               pm_tti_byte;
    logic [COUNTERS-1:0][3:0] pending;
  } context_t;

  localparam int CONTEXT_BITS = $bits(context_t);

  function automatic logic [7:0] byte_of(logic [WORD_BITS-1:0] word, int index);
    return word[WORD_BITS-1-8*index -: 8];
  endfunction

  // BEI and BDI, bits 7:3 of the status byte
  function automatic logic [4:0] bei_bdi_of(logic [WORD_BITS-1:0] word, int index);
    return word[WORD_BITS-1-8*index -: 5];
  endfunction

  function automatic logic [3:0] ones_count(logic [7:0] value);
    logic [1:0] pairs [4];
    logic [2:0] quads [2];
    for (int i = 0; i < 4; i++) pairs[i] = {1'b0, value[2*i]} + {1'b0, value[2*i+1]};
    for (int i = 0; i < 2; i++) quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    return {1'b0, quads[0]} + {1'b0, quads[1]};
  endfunction

  function automatic logic [3:0] saturating_sum(logic [3:0] left, logic [3:0] right);
    logic [4:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return sum[4] ? 4'hF : sum[3:0];
  endfunction

  function automatic logic [1:0] majority(logic [1:0] first, logic [1:0] second, logic [1:0] third);
    return (first & second) | (first & third) | (second & third);
  endfunction

  context_t row_state [PORTS];
  context_t write_row;

  logic                 s3_write;
  logic [PORT_BITS-1:0] s3_port;
  logic                 s4_write;
  logic [PORT_BITS-1:0] s4_port;
  logic [3:0]           s4_sm_bip_pending;
  logic [3:0]           s4_pm_bip_pending;

  // Context rows
  // The two BIP-8 pending counts of a row have a clock gate of their own and
  // are written back one cycle after the rest of the row, so that counting
  // the ones of the BIP-8 difference has a cycle to itself. Their copies in
  // state_q are never read.
  for (genvar p = 0; p < PORTS; p++) begin : g_row
    logic row_enable;
    logic row_clk;
    logic bip_enable;
    logic bip_clk;
    context_t state_q;
    logic [3:0] sm_bip_pending;
    logic [3:0] pm_bip_pending;
    context_t row_value;

    assign row_enable = reset | port_clear[p] | (s3_write & (s3_port == PORT_BITS'(p)));
    assign bip_enable = reset | port_clear[p] | (s4_write & (s4_port == PORT_BITS'(p)));

    frm_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    frm_clock_gate u_bip_gate (
      .clk         (clk),
      .enable      (bip_enable),
      .test_enable (scan_en),
      .gated_clk   (bip_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset || port_clear[p]) begin
        state_q <= '0;
      end else begin
        state_q <= write_row;
      end
    end

    always_ff @(posedge bip_clk) begin
      if (reset || port_clear[p]) begin
        sm_bip_pending <= '0;
        pm_bip_pending <= '0;
      end else begin
        sm_bip_pending <= s4_sm_bip_pending;
        pm_bip_pending <= s4_pm_bip_pending;
      end
    end

    always_comb begin
      row_value = state_q;
      row_value.pending[SM_BIP_COUNTER] = sm_bip_pending;
      row_value.pending[PM_BIP_COUNTER] = pm_bip_pending;
    end

    assign row_state[p] = row_value;

    assign sm_bdi[p] = state_q.sm_bdi;
    assign pm_bdi[p] = state_q.pm_bdi;
    assign oom[p] = ~state_q.mf_im;
  end

  // Row read
  logic [CONTEXT_BITS-1:0] read_bits;

  always_comb begin
    read_bits = '0;
    for (int p = 0; p < PORTS; p++) begin
      read_bits = read_bits | (row_state[p] & {CONTEXT_BITS{aln_port == PORT_BITS'(p)}});
    end
  end

  // SRAM turns
  logic [1:0]           round;
  logic [PORT_BITS-1:0] next_port;
  logic                 port_jump;
  logic [3:0]           quiet_cycles;
  logic                 turn;

  always_ff @(posedge clk) begin
    if (reset) begin
      round <= '0;
      next_port <= '0;
    end else begin
      if (aln_port == PORT_BITS'(PORTS - 1)) begin
        round <= round + 2'd1;
        next_port <= '0;
      end else begin
        next_port <= aln_port + 1'b1;
      end
    end
  end

  // After a slot error the port sequence jumps and the words of the next
  // twelve cycles are dropped. We take no turn in those cycles either, because
  // a turn writes its row, and a port can then come back before its last
  // write-back or while its last update is still in the SRAM.
  assign port_jump = (aln_port != next_port);

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_cycles <= '0;
    end else if (port_jump) begin
      quiet_cycles <= 4'(PORTS - 1);
    end else if (quiet_cycles != 4'd0) begin
      quiet_cycles <= quiet_cycles - 4'd1;
    end
  end

  assign turn = (round == ~aln_port[1:0]) & ~port_jump & (quiet_cycles == 4'd0);

  // Word position
  logic in_frame_word;
  logic word_zero;
  logic opu_word;

  assign in_frame_word = aln_valid & aln_inframe;
  assign word_zero = in_frame_word & (aln_word == 8'd0);
  assign opu_word = in_frame_word & (aln_word != 8'd0) & (aln_word < 8'(FEC_FIRST_WORD));

  // Stage 1: context read
  logic                 s1_valid;
  logic [PORT_BITS-1:0] s1_port;
  logic [WORD_BITS-1:0] s1_data;
  logic                 s1_inframe;
  logic [1:0]           s1_row;
  logic [7:0]           s1_word;
  logic                 s1_in_frame_word;
  logic                 s1_word_zero;
  logic                 s1_opu_word;
  logic                 s1_fas_error;
  logic                 s1_oof_entry;
  logic                 s1_turn;
  context_t             s1_context;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_turn <= 1'b0;
    end else begin
      s1_valid <= aln_valid;
      s1_turn <= turn;
    end
  end

  always_ff @(posedge clk) begin
    s1_port <= aln_port;
    s1_data <= aln_data;
    s1_inframe <= aln_inframe;
    s1_row <= aln_row;
    s1_word <= aln_word;
    s1_in_frame_word <= in_frame_word;
    s1_word_zero <= word_zero;
    s1_opu_word <= opu_word;
    s1_fas_error <= aln_valid & aln_fas_error;
    s1_oof_entry <= aln_valid & aln_oof_entry;
    s1_context <= context_t'(read_bits);
  end

  // Descrambling
  logic                 s1_frame_start;
  logic [WORD_BITS-1:0] keystream;
  logic [15:0]          next_lfsr;
  logic [WORD_BITS-1:0] plain_data;

  assign s1_frame_start = s1_word_zero & (s1_row == 2'd0);

  frm_oh_keystream u_keystream (
    .state       (s1_context.lfsr),
    .frame_start (s1_frame_start),
    .keystream   (keystream),
    .next_state  (next_lfsr)
  );

  assign plain_data = s1_in_frame_word ? (s1_data ^ keystream) : s1_data;

  context_t advanced_context;

  always_comb begin
    advanced_context = s1_context;
    if (s1_in_frame_word) advanced_context.lfsr = next_lfsr;
  end

  // Turn picks
  logic [COUNTERS-1:0]       pending_set;
  logic [COUNTERS-1:0]       counter_pick;
  logic [$clog2(COUNTERS)-1:0] counter_index;
  logic                      counter_issue;
  logic                      tti_sm_pick;
  logic                      tti_pm_pick;

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) pending_set[k] = |s1_context.pending[k];
    counter_pick = '0;
    counter_index = '0;
    for (int k = COUNTERS - 1; k >= 0; k--) begin
      if (pending_set[k]) begin
        counter_pick = COUNTERS'(1) << k;
        counter_index = k[$clog2(COUNTERS)-1:0];
      end
    end
    counter_issue = s1_turn & (|pending_set);
    if (!counter_issue) counter_pick = '0;
    tti_sm_pick = s1_turn & s1_context.sm_tti_valid;
    tti_pm_pick = s1_turn & ~s1_context.sm_tti_valid & s1_context.pm_tti_valid;
  end

  // Stage 2: descrambled word, SRAM requests
  logic                 s2_write;
  logic                 s2_in_frame_word;
  logic                 s2_word_zero;
  logic                 s2_opu_word;
  logic                 s2_fas_error;
  logic                 s2_oof_entry;
  logic [COUNTERS-1:0]  s2_counter_pick;
  logic                 s2_tti_sm_pick;
  logic                 s2_tti_pm_pick;
  context_t             s2_context;

  always_ff @(posedge clk) begin
    if (reset) begin
      oh_valid <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      oh_valid <= s1_valid;
      s2_write <= s1_valid | counter_issue | tti_sm_pick | tti_pm_pick;
    end
  end

  always_ff @(posedge clk) begin
    oh_port <= s1_port;
    oh_data <= plain_data;
    oh_inframe <= s1_inframe;
    oh_row <= s1_row;
    oh_word <= s1_word;
    oh_just <= s1_context.just;
    s2_in_frame_word <= s1_in_frame_word;
    s2_word_zero <= s1_word_zero;
    s2_opu_word <= s1_opu_word;
    s2_fas_error <= s1_fas_error;
    s2_oof_entry <= s1_oof_entry;
    s2_counter_pick <= counter_pick;
    s2_tti_sm_pick <= tti_sm_pick;
    s2_tti_pm_pick <= tti_pm_pick;
    s2_context <= advanced_context;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pm_upd_req <= 1'b0;
      tti_upd_req <= 1'b0;
    end else begin
      pm_upd_req <= counter_issue;
      tti_upd_req <= tti_sm_pick | tti_pm_pick;
    end
  end

  always_ff @(posedge clk) begin
    pm_upd_addr <= {s1_port, 1'b0, counter_index};
    pm_upd_incr <= {4'd0, s1_context.pending[counter_index]};
    if (s1_context.sm_tti_valid) begin
      tti_upd_addr <= {s1_port, 1'b0, s1_context.sm_tti_index[5:3]};
      tti_upd_lane <= s1_context.sm_tti_index[2:0];
      tti_upd_byte <= s1_context.sm_tti_byte;
    end else begin
      tti_upd_addr <= {s1_port, 1'b1, s1_context.pm_tti_index[5:3]};
      tti_upd_lane <= s1_context.pm_tti_index[2:0];
      tti_upd_byte <= s1_context.pm_tti_byte;
    end
  end

  // BIP-8 of the word
  logic [7:0] word_bip;

  always_comb begin
    word_bip = '0;
    if (s2_opu_word) begin
      for (int b = 0; b < 16; b++) word_bip = word_bip ^ byte_of(oh_data, b);
    end else if (s2_word_zero) begin
      word_bip = byte_of(oh_data, 14) ^ byte_of(oh_data, 15);
    end
  end

  // Overhead bytes
  logic       s2_row0;
  logic       s2_row2;
  logic [7:0] bip_reference;
  logic [7:0] received_bip;
  logic [7:0] tti_byte;
  logic [4:0] bei_bdi;

  assign s2_row0 = (oh_row == 2'd0);
  assign s2_row2 = (oh_row == 2'd2);
  assign bip_reference = s2_row0 ? s2_context.bip_last : s2_context.bip_second_last;
  assign received_bip = s2_row0 ? byte_of(oh_data, 8) : byte_of(oh_data, 10);
  assign tti_byte = s2_row0 ? byte_of(oh_data, 7) : byte_of(oh_data, 9);
  assign bei_bdi = s2_row0 ? bei_bdi_of(oh_data, 9) : bei_bdi_of(oh_data, 11);

  // Stage 3: overhead fields
  logic                 s3_frame_start;
  logic                 s3_row1_start;
  logic                 s3_pm_overhead;
  logic                 s3_oof_word;
  logic                 s3_sm_check;
  logic                 s3_pm_check;
  logic                 s3_fas_error;
  logic                 s3_oof_entry;
  logic [7:0]           s3_word_bip;
  logic [7:0]           s3_bip_difference;
  logic [7:0]           s3_mfas;
  logic [7:0]           s3_mf_next;
  logic                 s3_mf_in_sequence;
  logic [7:0]           s3_tti_byte;
  logic [3:0]           s3_bei;
  logic                 s3_bdi;
  logic [1:0]           s3_jc;
  logic [COUNTERS-1:0]  s3_counter_pick;
  logic                 s3_tti_sm_pick;
  logic                 s3_tti_pm_pick;
  context_t             s3_context;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_write <= 1'b0;
    end else begin
      s3_write <= s2_write;
    end
  end

  always_ff @(posedge clk) begin
    s3_port <= oh_port;
    s3_frame_start <= s2_word_zero & s2_row0;
    s3_row1_start <= s2_word_zero & (oh_row == 2'd1);
    s3_pm_overhead <= s2_word_zero & s2_row2;
    s3_oof_word <= oh_valid & ~s2_in_frame_word;
    s3_sm_check <= s2_word_zero & s2_row0 & (s2_context.frames >= FRAMES_CHECKED - 2'd1);
    s3_pm_check <= s2_word_zero & s2_row2 & (s2_context.frames == FRAMES_CHECKED);
    s3_fas_error <= s2_fas_error;
    s3_oof_entry <= s2_oof_entry;
    s3_word_bip <= word_bip;
    s3_bip_difference <= received_bip ^ bip_reference;
    s3_mfas <= byte_of(oh_data, 6);
    s3_mf_next <= s2_context.mf_value + 8'd1;
    s3_mf_in_sequence <= (byte_of(oh_data, 6) == s2_context.mf_value + 8'd1);
    s3_tti_byte <= tti_byte;
    s3_bei <= bei_bdi[4:1];
    s3_bdi <= bei_bdi[0];
    s3_jc <= 2'(byte_of(oh_data, 15));
    s3_counter_pick <= s2_counter_pick;
    s3_tti_sm_pick <= s2_tti_sm_pick;
    s3_tti_pm_pick <= s2_tti_pm_pick;
    s3_context <= s2_context;
  end

  // Context update and increments
  logic [3:0]                 bei;
  logic [3:0]                 bip_errors;
  logic [1:0]                 vote;
  context_t                   next_context;
  logic [COUNTERS-1:0][3:0]   increment;

  assign bei = (s3_bei > 4'd8) ? 4'd0 : s3_bei;
  assign bip_errors = ones_count(s3_bip_difference);
  assign vote = majority(s3_context.jc_row0, s3_context.jc_row1, s3_jc);

  // Multiframe alignment: the MFAS that the frame must carry in multiframe,
  // and the one that follows the last received MFAS out of multiframe, are
  // both the stored value plus one. Stage 2 adds and compares, since the
  // row write-back in t+3 has no time for an 8-bit carry and compare.
  logic [7:0] mf_next;
  logic       mf_in_sequence;

  assign mf_next = s3_mf_next;
  assign mf_in_sequence = s3_mf_in_sequence;

  always_comb begin
    next_context = s3_context;

    next_context.bip_running = (s3_frame_start ? 8'd0 : s3_context.bip_running) ^ s3_word_bip;
    if (s3_frame_start) begin
      next_context.bip_last = s3_context.bip_running;
      next_context.bip_second_last = s3_context.bip_last;
      next_context.frames = (s3_context.frames == FRAMES_CHECKED) ? FRAMES_CHECKED : s3_context.frames + 2'd1;
      next_context.mfas = s3_mfas[5:0];
      next_context.jc_row0 = s3_jc;
      next_context.sm_bdi = s3_bdi;
    end else if (s3_oof_word) begin
      next_context.frames = '0;
    end

    // Multiframe alignment, once a frame. In multiframe the expected value
    // advances whatever was received; the fifth mismatch in a row leaves
    // multiframe, and its MFAS may be the first of the next pair in sequence.
    // Out of multiframe, two frames in sequence bring the port in multiframe.
    // Out of frame, the port is out of multiframe with no MFAS kept.
    if (s3_frame_start) begin
      if (s3_context.mf_im && (mf_in_sequence || s3_context.mf_errors != MF_ERRORS_OUT - 3'd1)) begin
        next_context.mf_value = mf_next;
        next_context.mf_errors = mf_in_sequence ? 3'd0 : s3_context.mf_errors + 3'd1;
      end else begin
        next_context.mf_im = ~s3_context.mf_im & s3_context.mf_have_last & mf_in_sequence;
        next_context.mf_have_last = 1'b1;
        next_context.mf_value = s3_mfas;
        next_context.mf_errors = 3'd0;
      end
    end else if (s3_oof_word) begin
      next_context.mf_im = 1'b0;
      next_context.mf_have_last = 1'b0;
      next_context.mf_errors = 3'd0;
    end

    if (s3_row1_start) next_context.jc_row1 = s3_jc;

    if (s3_pm_overhead) begin
      next_context.just = vote;
      next_context.pm_bdi = s3_bdi;
    end

    // TTI bytes
    if (s3_frame_start) begin
      next_context.sm_tti_valid = 1'b1;
      next_context.sm_tti_index = s3_mfas[5:0];
      next_context.sm_tti_byte = s3_tti_byte;
    end else if (s3_tti_sm_pick) begin
      next_context.sm_tti_valid = 1'b0;
    end
    if (s3_pm_overhead) begin
      next_context.pm_tti_valid = 1'b1;
      next_context.pm_tti_index = s3_context.mfas;
      next_context.pm_tti_byte = s3_tti_byte;
    end else if (s3_tti_pm_pick) begin
      next_context.pm_tti_valid = 1'b0;
    end

    // Pending counts, the issued one cleared
    for (int k = 0; k < COUNTERS; k++) begin
      if (s3_counter_pick[k]) next_context.pending[k] = '0;
    end

    increment = '0;
    increment[SM_BIP_COUNTER] = s3_sm_check ? bip_errors : 4'd0;
    increment[SM_BEI_COUNTER] = s3_frame_start ? bei : 4'd0;
    increment[PM_BIP_COUNTER] = s3_pm_check ? bip_errors : 4'd0;
    increment[PM_BEI_COUNTER] = s3_pm_overhead ? bei : 4'd0;
    increment[FAS_ERROR_COUNTER] = {3'd0, s3_fas_error};
    increment[OOF_ENTRY_COUNTER] = {3'd0, s3_oof_entry};
    increment[JC_NEGATIVE_COUNTER] = {3'd0, s3_pm_overhead & (vote == 2'b01)};
    increment[JC_POSITIVE_COUNTER] = {3'd0, s3_pm_overhead & (vote == 2'b11)};
  end

  // Write-back
  always_comb begin
    write_row = next_context;
    for (int k = 0; k < COUNTERS; k++) begin
      write_row.pending[k] = saturating_sum(next_context.pending[k], increment[k]);
    end
  end

  // Stage 4: BIP-8 pending counts
  // The counts keep their reset although only s4_write uses them. Without
  // it synthesis builds the saturating sum two gates deeper, and the path
  // from s3_bip_difference loses about 60 ps at placement at 800 ps.
  always_ff @(posedge clk) begin
    if (reset) begin
      s4_write <= 1'b0;
      s4_sm_bip_pending <= '0;
      s4_pm_bip_pending <= '0;
    end else begin
      s4_write <= s3_write;
      s4_sm_bip_pending <= write_row.pending[SM_BIP_COUNTER];
      s4_pm_bip_pending <= write_row.pending[PM_BIP_COUNTER];
    end
  end

  always_ff @(posedge clk) begin
    s4_port <= s3_port;
  end

  // One read-modify-write takes three cycles on each SRAM
  assert property (@(posedge clk) disable iff (reset) pm_upd_req |-> !$past(pm_upd_req) && !$past(pm_upd_req, 2));
  assert property (@(posedge clk) disable iff (reset) tti_upd_req |-> !$past(tti_upd_req) && !$past(tti_upd_req, 2));

endmodule
