// Self-checking top-level testbench of Pitcairn-DCR
`timescale 1ns/1ps
module pitcairn_dcr_tb;

  localparam int FRAME_PAIRS = 1336;
  localparam int CASE_WORDS = 131072;
  localparam int MAX_SEGMENTS = 256;
  localparam int ABORTED = 4;

  // Bin record progress, in channel frames
  localparam int BIN_LAG = 3;
  localparam int BIN_LAG_STALLED = 5;
  localparam int BIN_MARGIN = 1;
  localparam int RESTART_MIN_EDGES = 11;

  // Groups whose first records end in one frame repeat every STAGGER groups
  localparam int STAGGER = 4;

  // A stop write handshakes this many cfg cycles after the negedge that issues it
  localparam int SWEEP_LEAD = 3;

  // Stop drained by a held stream: the hold starts HELD_LEAD_PAIRS before the window pass that
  // makes the waiting tracking record ends, the stop is written HELD_STOP_PAIRS after it, and
  // the stream is released HELD_WAIT_CFG cfg cycles after the stop's response.
  localparam int HELD_LEAD_PAIRS = 60;
  localparam int HELD_STOP_PAIRS = 150;
  localparam int HELD_WAIT_CFG = 40;
  localparam int TRACKING_WORDS = 8;
  // Edges of ch_clkN from the one that follows the crossing's last pop to the acknowledge (plan,
  // Stop controller): two stages of the pointer synchronizer make the FIFO read empty, DRAIN
  // sees it at the next edge and GATE_OFF lasts 2 cycles.
  localparam int HELD_ACK_EDGES = 5;
  // cfg edges from the acknowledge to STATUS.STOPPED: the two-stage synchronizer to cfg
  localparam int HELD_SYNC_STAGES = 2;
  // The register file takes a read's answer at this many cfg edges after its address handshake
  localparam int READ_ANSWER_EDGES = 1;

  // Case file header
  localparam int H_MAGIC = 0;
  localparam int H_KIND = 1;
  localparam int H_SEED = 2;
  localparam int H_END = 3;
  localparam int H_FLAGS = 4;
  localparam int H_DUTY = 5;
  localparam int H_STALL_OFF = 6;
  localparam int H_STALL_N = 7;
  localparam int H_PERIOD = 8;
  localparam int H_PHASE = 12;
  localparam int H_OFFSET = 16;
  localparam int H_NOISE = 20;
  localparam int H_SHAPE_OFF = 24;
  localparam int H_TMPL_OFF = 25;
  localparam int H_TMPL_N = 26;
  localparam int H_SCENE_OFF = 27;
  localparam int H_SCENE_N = 28;
  localparam int H_EVENT_OFF = 29;
  localparam int H_EVENT_N = 30;
  localparam int H_SEG_OFF = 31;
  localparam int H_SEG_N = 32;
  localparam int H_WORDS = 33;
  localparam int H_DUTY_FROM = 34;

  localparam logic [31:0] CASE_MAGIC = 32'h4443_5243;

  // Flags
  localparam int F_STRICT = 0;
  localparam int F_FIGURES = 1;
  localparam int F_HIGH_FRAMES = 2;

  // Events
  localparam int EV_TEMPLATE = 1;
  localparam int EV_STOP = 2;
  localparam int EV_SETTINGS = 3;
  localparam int EV_RESTART = 4;
  localparam int EV_TEMPLATE_RACE = 5;
  localparam int EV_STATUS = 6;
  localparam int EV_WAIT = 7;
  localparam int EV_STOP_SWEEP = 8;
  localparam int EV_STOP_HELD = 9;
  localparam int EV_RESET_TEMPLATE = 10;
  localparam int EV_RESET_STOP = 11;
  localparam int EV_RESET_STREAM = 12;
  localparam int EV_RESET_AT = 13;
  localparam int EV_REGISTERS = 20;
  localparam int EV_RESTART_RACE = 21;

  localparam int GLOBAL = 15;

  // Registers
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STOPPED = 12'h004;
  localparam logic [31:0] ID_VALUE = 32'h4443_5231;
  localparam int R_CTRL = 'h00;
  localparam int R_STATUS = 'h04;
  localparam int R_ECHO = 'h08;
  localparam int R_GAIN = 'h0C;
  localparam int R_ACCUM = 'h10;
  localparam int R_SEARCH = 'h14;
  localparam int R_THRESHOLD = 'h18;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;

  // Channel states seen by the checkers
  localparam int S_IDLE = 0;
  localparam int S_RUNNING = 1;
  localparam int S_STOPPING = 2;
  localparam int S_STOPPED = 3;

  // ------------------------------------------------------------------
  // Case data

  logic [31:0] case_mem [CASE_WORDS];
  string       test_name;
  logic [31:0] noise_seed;
  int          end_cycle;
  logic [31:0] run_flags;
  int          duty;
  int          frame_offset [4];
  int          noise_shift [4];

  function automatic logic [31:0] word(input int address);
    return case_mem[address];
  endfunction

  function automatic logic [31:0] lowbias32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Stimulus formula, also computed by the case generator
  function automatic logic signed [11:0] sample_value(input int channel, input int frame, input int index);
    logic [31:0] hash;
    int          total;
    int          noise;
    int          scene;
    int          position;
    int          offset;
    longint      product;

    hash = lowbias32(noise_seed ^ {channel[1:0], frame[17:0], index[11:0]});
    noise = int'(signed'(hash[31:20]));
    total = (noise_shift[channel] >= 12) ? 0 : (noise >>> noise_shift[channel]);

    scene = word(H_SCENE_OFF);
    for (int i = 0; i < word(H_SCENE_N); i++) begin
      if (word(scene) == channel && frame >= int'(word(scene + 1)) && frame < int'(word(scene + 2))) begin
        position = word(scene + 3);
        offset = index - position + 32;
        if (offset >= 0 && offset < 64) begin
          product = longint'(int'(word(scene + 4))) * longint'(int'(word(word(H_SHAPE_OFF) + 64 * word(scene + 5) + offset)));
          total += int'(product >>> 10);
        end
      end
      scene += 6;
    end

    if (total > 2047) total = 2047;
    if (total < -2048) total = -2048;
    return total[11:0];
  endfunction

  // ------------------------------------------------------------------
  // Clocks and reset

  real  period_ns = 7.5;
  int   core_half_ps;
  logic clocks_enable = 0;
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 1;
  bit   reset_applied = 0;
  int   ch_high_ps [4];
  int   ch_low_ps [4];
  int   ch_start_ps [4];
  logic ch_clk0;
  logic ch_clk1;
  logic ch_clk2;
  logic ch_clk3;
  logic ch_clk [4];

  // core_clk and cfg_clk change in one process so that both domains see the same edge
  initial begin
    wait (clocks_enable);
    forever begin
      #(core_half_ps / 1000.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(core_half_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  dcr_tb_clock u_clock0 (.enable(clocks_enable), .high_ps(ch_high_ps[0]), .low_ps(ch_low_ps[0]), .start_ps(ch_start_ps[0]), .clk(ch_clk0));
  dcr_tb_clock u_clock1 (.enable(clocks_enable), .high_ps(ch_high_ps[1]), .low_ps(ch_low_ps[1]), .start_ps(ch_start_ps[1]), .clk(ch_clk1));
  dcr_tb_clock u_clock2 (.enable(clocks_enable), .high_ps(ch_high_ps[2]), .low_ps(ch_low_ps[2]), .start_ps(ch_start_ps[2]), .clk(ch_clk2));
  dcr_tb_clock u_clock3 (.enable(clocks_enable), .high_ps(ch_high_ps[3]), .low_ps(ch_low_ps[3]), .start_ps(ch_start_ps[3]), .clk(ch_clk3));

  assign ch_clk[0] = ch_clk0;
  assign ch_clk[1] = ch_clk1;
  assign ch_clk[2] = ch_clk2;
  assign ch_clk[3] = ch_clk3;

  int unsigned core_cycle = 0;
  int unsigned frame_stall_mark [4][16];
  int unsigned cfg_cycle = 0;
  int unsigned stall_cycles = 0;
  int unsigned last_stall_cycle = 0;
  bit          any_stall = 0;

  always @(posedge core_clk) core_cycle++;
  always @(posedge cfg_clk) cfg_cycle++;

  // ------------------------------------------------------------------
  // Design

  logic [23:0] fe_sample [4];
  logic        fe_frame [4];
  logic [9:0]  fe_phase0 [4];
  logic [9:0]  fe_phase1 [4];

  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 0;
  logic [47:0] scan_out;

  pitcairn_dcr dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .ch_clk0        (ch_clk0),
    .ch_clk1        (ch_clk1),
    .ch_clk2        (ch_clk2),
    .ch_clk3        (ch_clk3),
    .rst_n          (rst_n),
    .fe0_sample     (fe_sample[0]),
    .fe1_sample     (fe_sample[1]),
    .fe2_sample     (fe_sample[2]),
    .fe3_sample     (fe_sample[3]),
    .fe0_frame      (fe_frame[0]),
    .fe1_frame      (fe_frame[1]),
    .fe2_frame      (fe_frame[2]),
    .fe3_frame      (fe_frame[3]),
    .fe0_phase0     (fe_phase0[0]),
    .fe0_phase1     (fe_phase1[0]),
    .fe1_phase0     (fe_phase0[1]),
    .fe1_phase1     (fe_phase1[1]),
    .fe2_phase0     (fe_phase0[2]),
    .fe2_phase1     (fe_phase1[2]),
    .fe3_phase0     (fe_phase0[3]),
    .fe3_phase1     (fe_phase1[3]),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (48'd0),
    .scan_out       (scan_out)
  );

  dcr_tb_axil_master u_axil (
    .clk     (cfg_clk),
    .rst_n   (rst_n),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  logic        record_valid;
  int          record_length;
  logic [31:0] record_words [17];

  dcr_tb_stream_monitor u_stream (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .tdata         (m_axis_tdata),
    .tvalid        (m_axis_tvalid),
    .tlast         (m_axis_tlast),
    .tready        (m_axis_tready),
    .record_valid  (record_valid),
    .record_length (record_length),
    .record_words  (record_words)
  );

  // ------------------------------------------------------------------
  // Error reporting

  int unsigned errors = 0;
  int unsigned error_limit = 30;
  bit          debug = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= error_limit) $display("ERROR %0t ns: %s", $realtime, text);
    if (errors == error_limit) $display("ERROR further errors not printed");
  endtask

  function automatic int total_errors();
    return errors + u_axil.errors + u_stream.errors;
  endfunction

  // ------------------------------------------------------------------
  // Segment bookkeeping

  int     segment_count;
  int     channel_state [4];
  int     current_segment [4];
  int     previous_segment [4];

  int     seg_channel [MAX_SEGMENTS];
  int     seg_frames [MAX_SEGMENTS];
  int     seg_candidates [MAX_SEGMENTS];
  int     seg_choice [MAX_SEGMENTS];
  int     seg_g0 [MAX_SEGMENTS];
  int     seg_next [MAX_SEGMENTS];
  int     seg_first_seen [MAX_SEGMENTS];
  int     seg_drops [MAX_SEGMENTS];
  int     seg_received [MAX_SEGMENTS];
  longint seg_stop_stim [MAX_SEGMENTS];
  longint seg_write_stim [MAX_SEGMENTS];
  bit     seg_aborted [MAX_SEGMENTS];
  int     seg_bin_last [MAX_SEGMENTS][2][32];
  int     seg_bin_records [MAX_SEGMENTS];
  int     seg_last_bin_frame [MAX_SEGMENTS];
  int     seg_last_bin_key [MAX_SEGMENTS];
  int     seg_last_bin_completion [MAX_SEGMENTS];
  int     seg_last_count [MAX_SEGMENTS];
  int     seg_bin_count [MAX_SEGMENTS][2][32];
  int     seg_bin_arrival [MAX_SEGMENTS][2][32];
  bit     seg_bin_late [MAX_SEGMENTS][2][32];

  function automatic int seg_base(input int segment);
    return word(H_SEG_OFF) + 16 * segment;
  endfunction

  function automatic int seg_field(input int segment, input int field);
    return int'(word(seg_base(segment) + field));
  endfunction

  function automatic int seg_candidate_g0(input int segment, input int candidate);
    return seg_field(segment, 1 + candidate);
  endfunction

  function automatic logic [31:0] expected_word(input int segment, input int candidate, input int frame, input int index);
    return word(seg_field(segment, 9 + candidate) + 8 * frame + index);
  endfunction

  function automatic bit expected_record(input int segment, input int candidate, input int frame);
    if (frame < 0 || frame >= seg_frames[segment]) return 0;
    return expected_word(segment, candidate, frame, 0) != 32'hFFFF_FFFF;
  endfunction

  function automatic int first_record_frame(input int segment, input int candidate);
    for (int f = 0; f < seg_frames[segment]; f++) begin
      if (expected_record(segment, candidate, f)) return f;
    end
    return -1;
  endfunction

  function automatic int seg_dither(input int segment);
    return (seg_field(segment, 4) >> 4) & 7;
  endfunction

  function automatic int seg_accum(input int segment);
    return seg_field(segment, 6) & 16'h1FFF;
  endfunction

  function automatic int seg_search_frames(input int segment);
    return seg_field(segment, 7) & 16'h3F;
  endfunction

  function automatic int window_start(input int position, input int dither);
    int start;
    start = position / 2 - 16;
    if (start < dither) start = dither;
    if (start > 1304 - dither) start = 1304 - dither;
    return start;
  endfunction

  function automatic int span_start(input int position);
    int start;
    start = position / 2 - 128;
    if (start < 0) start = 0;
    if (start > 1080) start = 1080;
    return start;
  endfunction

  function automatic bit echo_placed(input int segment, input int candidate, input int frame, input int echo);
    if (!expected_record(segment, candidate, frame)) return 0;
    return expected_word(segment, candidate, frame, 0)[26 + echo];
  endfunction

  function automatic int echo_position(input int segment, input int candidate, input int frame, input int echo);
    return int'(expected_word(segment, candidate, frame, 1 + 3 * echo) & 32'hFFF);
  endfunction

  function automatic int echo_phase(input int segment, input int candidate, input int frame, input int echo);
    return int'((expected_word(segment, candidate, frame, 1 + 3 * echo) >> 16) & 32'h3FF);
  endfunction

  // Last pair of the echo's window pass within its frame
  function automatic int pass_end_pair(input int segment, input int candidate, input int frame, input int echo);
    int dither;
    dither = seg_dither(segment);
    return window_start(echo_position(segment, candidate, frame, echo), dither) + dither + 31;
  endfunction

  function automatic int pass_start_pair(input int segment, input int candidate, input int frame, input int echo);
    int dither;
    dither = seg_dither(segment);
    return window_start(echo_position(segment, candidate, frame, echo), dither) + dither;
  endfunction

  // ------------------------------------------------------------------
  // Front-end stimulus and phase monitor

  int     ch_edge [4];
  longint stim_now [4];
  int     max_latency = -1;
  int     latency_count = 0;

  // Pending phase updates per channel and echo
  bit     pending_valid [4][2];
  int     pending_edge [4][2];
  int     pending_value [4][2];
  bit     pending_required [4][2];
  int     seen_phase [4][2];
  bit     phase_reset_allowed [4];

  for (genvar c = 0; c < 4; c++) begin : g_channel

    always @(posedge ch_clk[c]) begin
      ch_edge[c]++;
    end

    // Inputs change and outputs are sampled on the falling edge, away from every capture edge
    always @(negedge ch_clk[c]) begin
      longint captured;
      int     frame;
      int     pair;
      int     segment;
      int     candidate;
      int     local_frame;
      int     value;
      bit     unchecked;
      logic signed [11:0] even;
      logic signed [11:0] odd;

      captured = longint'(frame_offset[c]) + ch_edge[c] - 1;
      frame = int'(captured / FRAME_PAIRS);
      pair = int'(captured % FRAME_PAIRS);
      segment = current_segment[c];

      if (pair == 0) begin
        frame_stall_mark[c][frame % 16] = stall_cycles;
        check_bin_progress(c, frame);
      end

      // Window passes that end with the pair taken at this edge
      if (segment >= 0 && seg_choice[segment] >= 0 && channel_state[c] != S_IDLE && channel_state[c] != S_STOPPED) begin
        candidate = seg_choice[segment];
        local_frame = frame - seg_g0[segment];
        for (int e = 0; e < 2; e++) begin
          if (echo_placed(segment, candidate, local_frame, e) && pair == pass_end_pair(segment, candidate, local_frame, e)) begin
            if (pending_valid[c][e] && pending_required[c][e]) begin
              fail($sformatf("ch%0d echo %0d: phase update of the previous pass still open", c, e));
            end
            pending_valid[c][e] = 1;
            pending_edge[c][e] = ch_edge[c];
            pending_value[c][e] = echo_phase(segment, candidate, local_frame, e);
            pending_required[c][e] = !(channel_state[c] == S_STOPPING && captured + 50 > seg_stop_stim[segment]);
          end
        end
      end

      // Phase ports, unchecked until the first record of a run with two possible first frames.
      // Nothing is judged before the power-on reset has been asserted, since the
      // registers hold whatever the start state gives them until then.
      unchecked = !reset_applied || (segment >= 0 && seg_choice[segment] < 0 && channel_state[c] == S_RUNNING);
      for (int e = 0; e < 2; e++) begin
        value = (e == 0) ? int'(fe_phase0[c]) : int'(fe_phase1[c]);
        if (rst_n && reset_applied && $isunknown(e == 0 ? fe_phase0[c] : fe_phase1[c])) begin
          fail($sformatf("ch%0d phase %0d unknown", c, e));
        end else if (value != seen_phase[c][e]) begin
          if (pending_valid[c][e] && value == pending_value[c][e]) begin
            if (ch_edge[c] - pending_edge[c][e] > 11) begin
              fail($sformatf("ch%0d echo %0d: steer latency %0d cycles", c, e, ch_edge[c] - pending_edge[c][e]));
            end
            if (ch_edge[c] - pending_edge[c][e] > max_latency) max_latency = ch_edge[c] - pending_edge[c][e];
            latency_count++;
            pending_valid[c][e] = 0;
          end else if (unchecked) begin
            pending_valid[c][e] = 0;
          end else if (value == 512 && (phase_reset_allowed[c] || !rst_n)) begin
            pending_valid[c][e] = 0;
          end else if (rst_n) begin
            fail($sformatf("ch%0d echo %0d: phase changed %0d -> %0d, expected %0s", c, e, seen_phase[c][e], value,
                           pending_valid[c][e] ? $sformatf("%0d", pending_value[c][e]) : "no change"));
            pending_valid[c][e] = 0;
          end
          seen_phase[c][e] = value;
        end
        if (pending_valid[c][e] && ch_edge[c] - pending_edge[c][e] >= 12) begin
          if (seen_phase[c][e] != pending_value[c][e] && pending_required[c][e]) begin
            fail($sformatf("ch%0d echo %0d: phase %0d not updated to %0d", c, e, seen_phase[c][e], pending_value[c][e]));
          end
          pending_valid[c][e] = 0;
        end
        if (channel_state[c] == S_STOPPED && seen_phase[c][e] != 512) begin
          fail($sformatf("ch%0d echo %0d: phase %0d while stopped", c, e, seen_phase[c][e]));
        end
      end

      // Next pair
      stim_now[c] = captured + 1;
      frame = int'(stim_now[c] / FRAME_PAIRS);
      pair = int'(stim_now[c] % FRAME_PAIRS);
      even = sample_value(c, frame, 2 * pair);
      odd = sample_value(c, frame, 2 * pair + 1);
      fe_sample[c] <= {odd, even};
      fe_frame[c] <= (pair == 0);
    end
  end

  function automatic int channel_frame(input int channel);
    return int'(stim_now[channel] / FRAME_PAIRS);
  endfunction

  function automatic int channel_pair(input int channel);
    return int'(stim_now[channel] % FRAME_PAIRS);
  endfunction

  // ------------------------------------------------------------------
  // Stream back-pressure

  function automatic bit ready_at(input int unsigned cycle);
    int stall_base;
    stall_base = word(H_STALL_OFF);
    for (int i = 0; i < word(H_STALL_N); i++) begin
      if (cycle >= word(stall_base + 2 * i) && cycle < word(stall_base + 2 * i) + word(stall_base + 2 * i + 1)) return 0;
    end
    if (duty >= 256 || cycle < word(H_DUTY_FROM)) return 1;
    return (lowbias32(noise_seed ^ 32'h5354_4c4c ^ cycle) & 32'hFF) < duty;
  endfunction

  // A stop drained by a held stream forces the stream low while held_stream is set
  bit held_stream = 0;

  always @(negedge core_clk) begin
    if (clocks_enable) m_axis_tready <= !held_stream && ready_at(core_cycle);
  end

  always @(posedge core_clk) begin
    if (!m_axis_tready) begin
      stall_cycles++;
      last_stall_cycle = core_cycle;
      any_stall = 1;
    end
  end

  // ------------------------------------------------------------------
  // Record checks

  int unsigned tracking_records = 0;
  int unsigned bin_records = 0;
  int unsigned bin_header_cycle = 0;
  bit          bin_header_seen = 0;

  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready && rst_n && u_stream.count == 0 && m_axis_tdata[31:30] == 2'd1) begin
      bin_header_seen = 1;
      bin_header_cycle = core_cycle;
    end
  end

  // A record belongs to the newest segment once its placement frame can have started
  function automatic int record_segment(input int channel);
    int segment;
    int earliest;
    segment = current_segment[channel];
    if (segment >= 0) begin
      earliest = seg_candidate_g0(segment, 0) + seg_search_frames(segment) + 1;
      if (stim_now[channel] >= longint'(earliest) * FRAME_PAIRS) return segment;
    end
    return previous_segment[channel];
  endfunction

  function automatic bit tracking_matches(input int segment, input int candidate, input int frame, input logic [31:0] words [17]);
    if (!expected_record(segment, candidate, frame)) return 0;
    for (int i = 0; i < 7; i++) begin
      if (words[i] != expected_word(segment, candidate, frame, i)) return 0;
    end
    return 1;
  endfunction

  task automatic check_tracking(input int channel, input logic [31:0] words [17]);
    int segment;
    int frame;
    int candidate;
    int gap;
    int expected_drops;
    int drop_limit;
    int now_frame;
    int latest_start;
    longint base;

    tracking_records++;
    segment = record_segment(channel);
    frame = int'(words[0][15:0]);
    if (segment < 0) begin
      fail($sformatf("ch%0d: tracking record for frame %0d with no run open", channel, frame));
      return;
    end
    if (frame >= seg_frames[segment]) begin
      fail($sformatf("ch%0d: tracking record for frame %0d beyond the %0d frames of the run", channel, frame, seg_frames[segment]));
      return;
    end

    // Choose between the two possible first frames
    if (seg_choice[segment] < 0) begin
      if (tracking_matches(segment, 0, frame, words)) seg_choice[segment] = 0;
      else if (seg_candidates[segment] > 1 && tracking_matches(segment, 1, frame, words)) seg_choice[segment] = 1;
      else seg_choice[segment] = 0;
      seg_g0[segment] = seg_candidate_g0(segment, seg_choice[segment]);
      $display("INFO ch%0d: first full frame is the %0s marker after the run write (marker %0d pairs after it)",
               channel, seg_choice[segment] ? "second" : "first",
               longint'(seg_candidate_g0(segment, 0)) * FRAME_PAIRS - seg_write_stim[segment]);
    end
    candidate = seg_choice[segment];

    if (seg_next[segment] < 0) begin
      seg_next[segment] = first_record_frame(segment, candidate);
      seg_first_seen[segment] = frame;
    end
    gap = frame - seg_next[segment];
    if (gap < 0) begin
      fail($sformatf("ch%0d: tracking record for frame %0d out of order (next %0d)", channel, frame, seg_next[segment]));
      return;
    end
    if (gap > 0) begin
      if (run_flags[F_STRICT] || !any_stall || core_cycle - last_stall_cycle > 3 * FRAME_PAIRS) begin
        fail($sformatf("ch%0d: %0d tracking records dropped before frame %0d without a stalled stream", channel, gap, frame));
      end
      seg_drops[segment] += gap;
    end

    // Word 7 counts drops up to the moment the record leaves, so it may already include frames after this one
    expected_drops = (seg_drops[segment] > 65535) ? 65535 : seg_drops[segment];
    if (seg_last_count[segment] > expected_drops) begin
      fail($sformatf("ch%0d frame %0d: an earlier record counted %0d drops, only %0d frames are missing", channel,
                     frame, seg_last_count[segment], expected_drops));
    end
    now_frame = channel_frame(channel) - seg_g0[segment];
    drop_limit = expected_drops + ((now_frame - frame - 1 > 0) ? now_frame - frame - 1 : 0);

    if (!expected_record(segment, candidate, frame)) begin
      fail($sformatf("ch%0d: tracking record for frame %0d, none expected", channel, frame));
    end else begin
      for (int i = 0; i < 7; i++) begin
        if (words[i] != expected_word(segment, candidate, frame, i)) begin
          fail($sformatf("ch%0d frame %0d tracking word %0d: 0x%08h, expected 0x%08h", channel, frame, i, words[i],
                         expected_word(segment, candidate, frame, i)));
        end
      end
      if (words[7] < expected_drops || words[7] > drop_limit || words[7] < seg_last_count[segment]) begin
        fail($sformatf("ch%0d frame %0d drop count %0d, expected %0d to %0d", channel, frame, words[7], expected_drops,
                       drop_limit));
      end
      seg_last_count[segment] = words[7];

      // Nothing new may start once the stop has reached the channel
      if (seg_stop_stim[segment] >= 0) begin
        latest_start = 0;
        for (int e = 0; e < 2; e++) begin
          if (echo_placed(segment, candidate, frame, e) && pass_start_pair(segment, candidate, frame, e) > latest_start) begin
            latest_start = pass_start_pair(segment, candidate, frame, e);
          end
        end
        base = longint'(seg_g0[segment] + frame) * FRAME_PAIRS;
        if (base + latest_start > seg_stop_stim[segment] + 100) begin
          fail($sformatf("ch%0d: record of frame %0d whose pass started after the stop", channel, frame));
        end
      end
    end

    // Sign rule of the directed tracking cases
    if (seg_field(segment, 11) & 1) check_sign(channel, segment, frame, words);

    if (debug) $display("DEBUG %0t ns ch%0d: tracking record frame %0d at frame %0d pair %0d", $realtime, channel, frame,
                        stim_now[channel] / FRAME_PAIRS - seg_g0[segment], stim_now[channel] % FRAME_PAIRS);
    seg_next[segment] = frame + 1;
    seg_received[segment]++;
  endtask

  task automatic check_sign(input int channel, input int segment, input int frame, input logic [31:0] words [17]);
    int difference;
    int code;
    difference = int'(words[3]) - int'(words[2]);
    code = (seg_field(segment, 11) >> 1) & 3;
    if (code == 0 && difference != 0) fail($sformatf("ch%0d frame %0d: late - early = %0d, expected 0", channel, frame, difference));
    if (code == 1 && difference <= 0) fail($sformatf("ch%0d frame %0d: late - early = %0d, expected > 0", channel, frame, difference));
    if (code == 2 && difference >= 0) fail($sformatf("ch%0d frame %0d: late - early = %0d, expected < 0", channel, frame, difference));
  endtask

  // Every group of a placed echo must keep sending. On a free stream each record ends exactly A frames
  // after the previous one. Where the stream has stalled, a record only has to follow the previous one's
  // departure within A frames, and arrive within a few frames of free stream.
  int max_bin_lag = 0;
  int max_bin_frame = -1;

  function automatic int first_bin_end(input int segment, input int group, input int placement);
    return placement + seg_accum(segment) - 1 - group % STAGGER;
  endfunction

  function automatic int bin_due(input int segment, input int echo, input int group, input int placement, input bit free);
    int last;
    int after_arrival;
    last = seg_bin_last[segment][echo][group];
    if (last < 0) return first_bin_end(segment, group, placement);
    if (free) return last + seg_accum(segment);
    after_arrival = seg_bin_arrival[segment][echo][group] + seg_accum(segment);
    return (after_arrival > last + seg_accum(segment)) ? after_arrival : last + seg_accum(segment);
  endfunction

  task automatic check_bin_progress(input int channel, input int frame);
    bit free;
    int segment;
    int candidate;
    int placement;
    int now_frame;
    int due;
    int lag;

    segment = current_segment[channel];
    if (segment < 0 || channel_state[channel] != S_RUNNING || seg_aborted[segment] || seg_choice[segment] < 0) return;
    candidate = seg_choice[segment];
    placement = first_record_frame(segment, candidate);
    if (placement < 0) return;
    now_frame = frame - seg_g0[segment];
    free = run_flags[F_STRICT];
    lag = free ? BIN_LAG : BIN_LAG_STALLED;
    if (!free && frame_stall_mark[channel][(frame - BIN_LAG_STALLED + 16) % 16] != stall_cycles) return;
    for (int e = 0; e < 2; e++) begin
      if (!echo_placed(segment, candidate, placement, e)) continue;
      for (int g = 0; g < 32; g++) begin
        if (seg_bin_late[segment][e][g]) continue;
        due = bin_due(segment, e, g, placement, free);
        if (due + 1 >= seg_frames[segment] || now_frame < due + lag) continue;
        fail($sformatf("ch%0d echo %0d group %0d: no bin record ending by frame %0d (%0d records so far), channel in frame %0d",
                       channel, e, g, due, seg_bin_count[segment][e][g], now_frame));
        seg_bin_late[segment][e][g] = 1;
      end
    end
  endtask

  // At the end of a run every group has sent what its frames allow, less a margin
  task automatic check_bin_count(input int segment, input int last_done, input string what);
    int candidate;
    int placement;
    int accum;
    int frames;
    int needed;

    candidate = seg_choice[segment];
    placement = first_record_frame(segment, candidate);
    if (placement < 0 || !run_flags[F_STRICT]) return;
    accum = seg_accum(segment);
    frames = last_done - placement + 1;
    needed = (frames + 1) / (accum + 1) - BIN_MARGIN;
    if (needed <= 0) return;
    for (int e = 0; e < 2; e++) begin
      if (!echo_placed(segment, candidate, placement, e)) continue;
      for (int g = 0; g < 32; g++) begin
        if (seg_bin_count[segment][e][g] < needed) begin
          fail($sformatf("ch%0d echo %0d group %0d: %0d bin records by %0s, at least %0d expected for frames %0d..%0d",
                         seg_channel[segment], e, g, seg_bin_count[segment][e][g], what, needed, placement, last_done));
        end
      end
    end
  endtask

  task automatic check_bins(input int channel, input logic [31:0] words [17]);
    int segment;
    int candidate;
    int echo;
    int group;
    int last_frame;
    int accum;
    int first_frame;
    int first_end;
    int start;
    int placement;
    int key;
    int completion;
    int sum;
    int lag;
    logic [31:0] expected;

    bin_records++;
    echo = words[0][27];
    group = words[0][26:22];
    last_frame = words[0][15:0];
    if (last_frame > max_bin_frame) max_bin_frame = last_frame;
    segment = record_segment(channel);
    if (words[0][21:16] != 0) fail($sformatf("ch%0d: bin header 0x%08h has reserved bits set", channel, words[0]));
    if (segment < 0) begin
      fail($sformatf("ch%0d: bin record echo %0d group %0d with no run open", channel, echo, group));
      return;
    end
    if (seg_choice[segment] < 0) begin
      fail($sformatf("ch%0d: bin record before any tracking record of the run", channel));
      return;
    end
    candidate = seg_choice[segment];
    accum = seg_accum(segment);
    placement = first_record_frame(segment, candidate);
    first_end = first_bin_end(segment, group, placement);
    first_frame = (seg_bin_last[segment][echo][group] < 0) ? placement : last_frame - accum + 1;

    if (placement < 0 || first_frame < placement || last_frame >= seg_frames[segment]) begin
      fail($sformatf("ch%0d: bin record echo %0d group %0d frames %0d..%0d outside the run (placed at %0d)",
                     channel, echo, group, first_frame, last_frame, placement));
      return;
    end
    if (!echo_placed(segment, candidate, last_frame, echo)) begin
      fail($sformatf("ch%0d: bin record for echo %0d, which is not placed", channel, echo));
      return;
    end
    if (seg_stop_stim[segment] >= 0 && longint'(seg_g0[segment] + last_frame) * FRAME_PAIRS > seg_stop_stim[segment] + 100) begin
      fail($sformatf("ch%0d: bin record of frame %0d, which starts after the stop", channel, last_frame));
    end

    // Group timing
    if (seg_bin_last[segment][echo][group] < 0) begin
      if (last_frame != first_end) begin
        fail($sformatf("ch%0d echo %0d group %0d: first record ends at frame %0d, expected %0d (placed at %0d)",
                       channel, echo, group, last_frame, first_end, placement));
      end
    end else begin
      if (last_frame < seg_bin_last[segment][echo][group] + accum) begin
        fail($sformatf("ch%0d echo %0d group %0d: frames overlap (%0d after %0d)", channel, echo, group, last_frame,
                       seg_bin_last[segment][echo][group]));
      end
      if (run_flags[F_STRICT] && last_frame > seg_bin_last[segment][echo][group] + accum) begin
        fail($sformatf("ch%0d echo %0d group %0d: skipped %0d frame(s), record ends at frame %0d, previous at %0d",
                       channel, echo, group, last_frame - seg_bin_last[segment][echo][group] - accum, last_frame,
                       seg_bin_last[segment][echo][group]));
      end
    end
    seg_bin_last[segment][echo][group] = last_frame;
    seg_bin_arrival[segment][echo][group] = channel_frame(channel) - seg_g0[segment];
    seg_bin_count[segment][echo][group]++;
    lag = int'(stim_now[channel] - longint'(seg_g0[segment] + last_frame + 1) * FRAME_PAIRS);
    if (lag > max_bin_lag) max_bin_lag = lag;

    // A group that completed earlier in the same frame with a lower echo and group goes first
    key = echo * 32 + group;
    start = span_start(echo_position(segment, candidate, last_frame, echo));
    completion = start + 8 * group + 7;
    if (last_frame == seg_last_bin_frame[segment] && key < seg_last_bin_key[segment] &&
        completion + 2 < seg_last_bin_completion[segment]) begin
      fail($sformatf("ch%0d: bin record echo %0d group %0d sent after echo %0d group %0d of the same frame", channel,
                     echo, group, seg_last_bin_key[segment] / 32, seg_last_bin_key[segment] % 32));
    end
    seg_last_bin_frame[segment] = last_frame;
    seg_last_bin_key[segment] = key;
    seg_last_bin_completion[segment] = completion;
    seg_bin_records[segment]++;

    // Bin values from the stimulus formula
    start = span_start(echo_position(segment, candidate, last_frame, echo));
    for (int i = 0; i < 16; i++) begin
      sum = 0;
      for (int f = first_frame; f <= last_frame; f++) begin
        sum += int'(sample_value(channel, seg_g0[segment] + f, 2 * start + 16 * group + i));
      end
      expected = {{8{sum[23]}}, sum[23:0]};
      if (words[1 + i] != expected) begin
        fail($sformatf("ch%0d echo %0d group %0d frames %0d..%0d bin %0d: 0x%08h, expected 0x%08h", channel, echo, group,
                       first_frame, last_frame, 16 * group + i, words[1 + i], expected));
        break;
      end
    end
  endtask

  always @(posedge core_clk) begin
    int channel;
    if (record_valid) begin
      channel = record_words[0][29:28];
      if (record_words[0][31:30] == 2'd0) check_tracking(channel, record_words);
      else check_bins(channel, record_words);
    end
  end

  // ------------------------------------------------------------------
  // Register access helpers

  function automatic logic [11:0] channel_register(input int channel, input int offset);
    return 12'(32'h100 + 32'h20 * channel + offset);
  endfunction

  function automatic logic [11:0] template_address(input int channel, input int echo, input int tap);
    return 12'(32'h800 + 32'h200 * channel + 32'h100 * echo + 4 * tap);
  endfunction

  function automatic logic [31:0] template_tap(input int set, input int tap);
    return word(word(H_TMPL_OFF) + 64 * set + tap) & 32'hFFF;
  endfunction

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int expected, input string what);
    int resp;
    u_axil.write(address, data, 4'hF, resp);
    if (resp != expected) fail($sformatf("%s: write 0x%03h = 0x%08h answered %0d, expected %0d", what, address, data, resp, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] data, input int expected, input string what);
    int resp;
    logic [31:0] value;
    u_axil.read(address, value, resp);
    if (resp != expected) fail($sformatf("%s: read 0x%03h answered %0d, expected %0d", what, address, resp, expected));
    else if (value != data) fail($sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h", what, address, value, data));
  endtask

  task automatic read_status(input int channel, output logic [31:0] value, output int started_cfg);
    int resp;
    started_cfg = cfg_cycle;
    u_axil.read(channel_register(channel, R_STATUS), value, resp);
    if (resp != OKAY) fail($sformatf("ch%0d: STATUS read answered %0d", channel, resp));
  endtask

  // Polls STATUS.STOPPED until it reads the wanted value. A read issued after the bound must see it.
  task automatic wait_stopped(input int channel, input bit wanted, input int bound_cfg, input int since_cfg, input string what);
    logic [31:0] value;
    int started;
    forever begin
      read_status(channel, value, started);
      if (!rst_n) return;
      if (value[0] == wanted) break;
      if (started - since_cfg > bound_cfg) begin
        fail($sformatf("ch%0d: %s, STOPPED still %0d after %0d cfg cycles", channel, what, value[0], started - since_cfg));
        break;
      end
    end
  endtask

  task automatic load_template(input int channel, input int echo, input int set, input int expected, input string what);
    if (expected == OKAY) wait_stopped(channel, 0, 200, cfg_cycle, "running before a template load");
    for (int k = 0; k < 64; k++) begin
      write_expect(template_address(channel, echo, k), template_tap(set, k), expected, what);
    end
  endtask

  // ------------------------------------------------------------------
  // Stop and restart

  int unsigned stops_done [4];
  int unsigned restarts_done [4];
  int          longest_stop = 0;

  task automatic do_stop(input int channel);
    logic [31:0] value;
    wait_stopped(channel, 0, 200, cfg_cycle, "running before the stop");
    stop_now(channel, value);
  endtask

  // Returns the STATUS value that first showed STOPPED
  task automatic stop_now(input int channel, output logic [31:0] value);
    int segment;
    int stall_before;
    int edge_before;
    int since;
    int limit;
    int started;
    int started_edge;
    longint stop_at;

    segment = current_segment[channel];
    stop_at = stim_now[channel];
    if (segment >= 0) seg_stop_stim[segment] = stop_at;
    channel_state[channel] = S_STOPPING;
    phase_reset_allowed[channel] = 1;
    stall_before = stall_cycles;
    edge_before = ch_edge[channel];
    since = cfg_cycle;
    write_expect(channel_register(channel, R_CTRL), 32'h1, OKAY, $sformatf("ch%0d stop", channel));

    forever begin
      started_edge = ch_edge[channel];
      read_status(channel, value, started);
      if (value[0]) break;
      limit = 1500 + (stall_cycles - stall_before) + 60;
      if (started_edge - edge_before > limit) begin
        fail($sformatf("ch%0d: stop not finished after %0d channel cycles", channel, started_edge - edge_before));
        break;
      end
    end
    if (ch_edge[channel] - edge_before > longest_stop) longest_stop = ch_edge[channel] - edge_before;
    $display("INFO %0t ns ch%0d: stopped at frame %0d pair %0d after %0d cycles", $realtime, channel,
             stop_at / FRAME_PAIRS, stop_at % FRAME_PAIRS, ch_edge[channel] - edge_before);
    channel_state[channel] = S_STOPPED;
    stops_done[channel]++;
  endtask

  // Stop written a set number of cfg cycles after the marker that ends the searched frame, so that it
  // meets the search's placement write. A sweep point that lands on another cycle fails the run.
  realtime last_write_time;
  int      sweep_offsets [$];

  always @(posedge cfg_clk) begin
    if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)) last_write_time = $realtime;
  end

  task automatic sweep_stop(input int channel, input int marker_frame, input int offset);
    realtime reference;
    int achieved;
    logic [31:0] value;

    wait_stopped(channel, 0, 200, cfg_cycle, "running before the stop");
    wait_position(channel, marker_frame, 0);
    @(negedge cfg_clk);
    reference = $realtime;
    repeat (offset - SWEEP_LEAD) @(negedge cfg_clk);
    stop_now(channel, value);
    achieved = $rtoi((last_write_time - reference) / (2.0 * period_ns) + 0.75);
    sweep_offsets.push_back(achieved);
    $display("INFO %0t ns ch%0d: stop %0d cfg cycles after the marker of frame %0d at %0t ns", last_write_time, channel,
             achieved, marker_frame, reference);
    if (achieved != offset) fail($sformatf("ch%0d: sweep stop landed %0d cfg cycles after the marker, planned %0d", channel,
                                           achieved, offset));
    if (value[2:1] != 0) fail($sformatf("ch%0d: STATUS 0x%0h after a stop, placed bits set", channel, value));
  endtask

  // Stop drained by a held stream
  //
  // A tracking record waits in the channel's result FIFO behind a held stream while the stop is
  // written, so the drain ends when the stream takes the record's last word. With the stream
  // ready from the record's first word on, the two-entry skid buffer is empty again from the
  // third word, so the last word leaves the FIFO at the core edge before its handshake (P).
  // From there the plan's stop controller fixes the acknowledge at the HELD_ACK_EDGES-th edge of
  // ch_clkN after P, and STATUS.STOPPED follows HELD_SYNC_STAGES cfg edges later (C). A STATUS
  // read answers the value that the register file takes READ_ANSWER_EDGES cfg edges after its
  // address handshake, so a read whose answer is taken at C or before must answer 0 and a later
  // one 1. An acknowledge one channel cycle early moves C one cfg cycle earlier whenever a cfg
  // edge falls between the 4th and 5th channel edges, which happens when the last word's
  // handshake lies between two cfg edges; the read whose answer is taken at C tells them apart.
  // The core period that the clock process makes, in whole picoseconds per half period
  real     core_period_ns;
  bit      held_watch = 0;
  int      held_channel = 0;
  bit      held_last_seen = 0;
  realtime held_last_time;
  bit      held_extra_word = 0;
  bit      port_in_record = 0;
  int      port_channel = 0;
  realtime ch_edge_time [4][2];
  realtime ar_handshake_time;
  int      held_trials = 0;
  int      held_telling_reads = 0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      port_in_record = 0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      if (!port_in_record) port_channel = m_axis_tdata[29:28];
      if (held_watch && port_channel == held_channel) begin
        if (held_last_seen) held_extra_word = 1;
        else if (m_axis_tlast) begin
          held_last_seen = 1;
          held_last_time = $realtime;
        end
      end
      port_in_record = !m_axis_tlast;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_edge_time
    always @(posedge ch_clk[c]) begin
      ch_edge_time[c][0] = ch_edge_time[c][1];
      ch_edge_time[c][1] = $realtime;
    end
  end

  always @(posedge cfg_clk) begin
    if (s_axil_arvalid && s_axil_arready) ar_handshake_time = $realtime;
  end

  // between: 1 when the record's last word is to be taken between two cfg edges, 0 on one.
  // offset: cfg cycles from the release to the first of the back-to-back STATUS reads.
  task automatic held_stop(input int channel, input int frame, input int between, input int offset);
    int segment;
    int candidate;
    int local_frame;
    int pass_end;
    int stall_before;
    int edge_before;
    int hold_start;
    int started;
    int reads;
    int seen;
    bit telling;
    bit achieved_between;
    logic [31:0] value;
    realtime release_edge;
    realtime last_pop;
    realtime edges [HELD_ACK_EDGES];
    realtime status_edge;
    realtime answer_edge;
    real     first_one;
    realtime read_time [$];
    bit      read_value [$];
    string   what;

    what = $sformatf("ch%0d held stop %0d", channel, held_trials);
    segment = current_segment[channel];
    if (segment < 0 || channel_state[channel] != S_RUNNING || seg_choice[segment] < 0) begin
      fail($sformatf("case error: %s without a tracking run", what));
      return;
    end
    candidate = seg_choice[segment];
    local_frame = frame - seg_g0[segment];
    pass_end = -1;
    for (int e = 0; e < 2; e++) begin
      if (echo_placed(segment, candidate, local_frame, e) && pass_end_pair(segment, candidate, local_frame, e) > pass_end) begin
        pass_end = pass_end_pair(segment, candidate, local_frame, e);
      end
    end
    if (pass_end < HELD_LEAD_PAIRS) begin
      fail($sformatf("case error: %s, no window pass in frame %0d ends after pair %0d", what, local_frame, HELD_LEAD_PAIRS));
      return;
    end

    // Hold the stream before the record is made, then stop the channel behind it
    wait_position(channel, frame, pass_end - HELD_LEAD_PAIRS);
    @(posedge core_clk);
    held_stream = 1;
    wait_position(channel, frame, pass_end + HELD_STOP_PAIRS);
    seg_stop_stim[segment] = stim_now[channel];
    channel_state[channel] = S_STOPPING;
    phase_reset_allowed[channel] = 1;
    stall_before = stall_cycles;
    edge_before = ch_edge[channel];
    held_channel = channel;
    held_last_seen = 0;
    held_extra_word = 0;
    held_watch = 1;
    write_expect(channel_register(channel, R_CTRL), 32'h1, OKAY, $sformatf("%s write", what));

    // The record waits in the crossing, so the drain cannot end
    hold_start = cfg_cycle;
    while (cfg_cycle - hold_start < HELD_WAIT_CFG) begin
      read_status(channel, value, started);
      if (value[0]) fail($sformatf("%s: STOPPED reads 1 while a record waits behind the held stream", what));
    end
    if (held_last_seen) fail($sformatf("%s: the record left before the release", what));

    // Release, so that the stream is ready at the record's first word from a chosen core edge on
    if (between) @(negedge cfg_clk);
    else @(posedge cfg_clk);
    held_stream = 0;
    release_edge = $realtime + core_period_ns;

    fork
      // The plan's acknowledge and STATUS edges, counted from the crossing's last pop
      begin
        wait (held_last_seen);
        last_pop = held_last_time - core_period_ns;
        seen = 0;
        for (int k = 0; k < 2; k++) begin
          if (ch_edge_time[channel][k] > last_pop) begin
            edges[seen] = ch_edge_time[channel][k];
            seen++;
          end
        end
        for (int k = seen; k < HELD_ACK_EDGES; k++) begin
          @(posedge ch_clk[channel]);
          edges[k] = $realtime;
        end
        repeat (HELD_SYNC_STAGES) @(posedge cfg_clk);
        status_edge = $realtime;
      end
      // Back-to-back STATUS reads from a chosen cfg cycle on
      begin
        repeat (offset) @(negedge cfg_clk);
        reads = 0;
        forever begin
          read_status(channel, value, started);
          read_time.push_back(ar_handshake_time);
          read_value.push_back(value[0]);
          reads++;
          if (value[0]) break;
          if (ch_edge[channel] - edge_before > 1500 + (stall_cycles - stall_before) + 60) begin
            fail($sformatf("%s: stop not finished after %0d channel cycles", what, ch_edge[channel] - edge_before));
            break;
          end
        end
      end
    join
    held_watch = 0;

    // The record waited alone, the channel clock stays away from the core edges, and the last
    // word was taken where planned
    if (held_extra_word) fail($sformatf("case error: %s, more than one record waited", what));
    foreach (edges[k]) begin
      if (core_edge_distance(edges[k]) < 0.2) begin
        fail($sformatf("case error: %s, ch_clk%0d edge %0d within 0.2 ns of a core edge", what, channel, k + 1));
      end
    end
    if (held_last_time - release_edge > (TRACKING_WORDS - 1) * core_period_ns + 0.001 ||
        held_last_time - release_edge < (TRACKING_WORDS - 1) * core_period_ns - 0.001) begin
      fail($sformatf("%s: last word taken %0.3f ns after the release, expected %0d core cycles", what,
                     held_last_time - release_edge, TRACKING_WORDS - 1));
    end
    achieved_between = !cfg_edge_at(held_last_time);
    if (achieved_between != between) begin
      fail($sformatf("%s: last word taken %0s a cfg edge, planned %0s", what, achieved_between ? "between" : "on",
                     between ? "between" : "on"));
    end

    // Every read whose answer is taken up to the plan's STATUS edge answers 0, every later one 1
    telling = 0;
    first_one = status_edge + (1 - READ_ANSWER_EDGES) * 2.0 * core_period_ns - held_last_time;
    foreach (read_time[i]) begin
      answer_edge = read_time[i] + READ_ANSWER_EDGES * 2.0 * core_period_ns;
      if (answer_edge <= status_edge + 0.001 && read_value[i]) begin
        fail($sformatf("%s: STOPPED reads 1 in a read handshaken %0.1f ns after the last word, per plan from %0.1f ns",
                       what, read_time[i] - held_last_time, first_one));
      end
      if (answer_edge > status_edge + 0.001 && !read_value[i]) begin
        fail($sformatf("%s: STOPPED reads 0 in a read handshaken %0.1f ns after the last word, per plan 1 from %0.1f ns",
                       what, read_time[i] - held_last_time, first_one));
      end
      if (debug) $display("DEBUG %s: read handshaken %0.1f ns after the last word answers %0d", what,
                          read_time[i] - held_last_time, read_value[i]);
      // This read answers 1 if the acknowledge comes one channel cycle early
      if (answer_edge > status_edge - 0.001 && answer_edge < status_edge + 0.001 &&
          cfg_interval(edges[HELD_ACK_EDGES - 2]) != cfg_interval(edges[HELD_ACK_EDGES - 1])) begin
        telling = 1;
      end
    end
    if (telling) held_telling_reads++;
    held_trials++;
    $display("INFO %0t ns %s: last word taken %0s a cfg edge, first ch edge %0.3f ns after the last pop, reads from %0d cfg cycles after the release, STOPPED from the read at %0.1f ns after the last word, %0d reads%0s",
             held_last_time, what, achieved_between ? "between" : "on", edges[0] - last_pop, offset,
             first_one, reads,
             telling ? ", one at the last cfg edge before" : "");
    if (ch_edge[channel] - edge_before > longest_stop) longest_stop = ch_edge[channel] - edge_before;
    channel_state[channel] = S_STOPPED;
    stops_done[channel]++;
  endtask

  // Distance from a time to the nearest core_clk edge; core_clk rises at half a period and then
  // every period
  function automatic real core_edge_distance(input realtime t);
    real phase;
    phase = t - core_period_ns / 2.0 - core_period_ns * $floor((t - core_period_ns / 2.0) / core_period_ns);
    return (phase < core_period_ns - phase) ? phase : core_period_ns - phase;
  endfunction

  // Index of the cfg cycle that holds a time; cfg_clk rises with every other core edge, the first
  // one included
  function automatic int cfg_interval(input realtime t);
    return $rtoi($floor((t - core_period_ns / 2.0) / (2.0 * core_period_ns)));
  endfunction

  // cfg_clk rises at every other core edge, first at the first core edge
  function automatic bit cfg_edge_at(input realtime t);
    int index;
    index = $rtoi((t - core_period_ns / 2.0) / core_period_ns + 0.5);
    return (index % 2) == 0;
  endfunction

  task automatic write_settings(input int channel, input int segment);
    string what;
    what = $sformatf("ch%0d settings", channel);
    write_expect(channel_register(channel, R_ECHO), seg_field(segment, 4), OKAY, what);
    write_expect(channel_register(channel, R_GAIN), seg_field(segment, 5), OKAY, what);
    write_expect(channel_register(channel, R_ACCUM), seg_field(segment, 6), OKAY, what);
    write_expect(channel_register(channel, R_SEARCH), seg_field(segment, 7), OKAY, what);
    write_expect(channel_register(channel, R_THRESHOLD), seg_field(segment, 8), OKAY, what);
    read_expect(channel_register(channel, R_ECHO), seg_field(segment, 4), OKAY, what);
    read_expect(channel_register(channel, R_SEARCH), seg_field(segment, 7), OKAY, what);
  endtask

  // Checks that the previous run delivered every record it owed before the stop
  task automatic close_segment(input int segment);
    int candidate;
    int owed;
    longint pass_end;
    int last_end;
    int owed_end;

    if (segment < 0 || seg_aborted[segment] || seg_choice[segment] < 0 || seg_stop_stim[segment] < 0) return;
    if (!run_flags[F_STRICT]) return;
    candidate = seg_choice[segment];
    owed = -1;
    for (int f = 0; f < seg_frames[segment]; f++) begin
      if (!expected_record(segment, candidate, f)) continue;
      last_end = 0;
      for (int e = 0; e < 2; e++) begin
        if (echo_placed(segment, candidate, f, e) && pass_end_pair(segment, candidate, f, e) > last_end) begin
          last_end = pass_end_pair(segment, candidate, f, e);
        end
      end
      pass_end = longint'(seg_g0[segment] + f) * FRAME_PAIRS + last_end;
      if (pass_end + 50 <= seg_stop_stim[segment]) begin
        owed = f;
        owed_end = last_end;
      end
    end
    check_bin_count(segment, int'(seg_stop_stim[segment] / FRAME_PAIRS) - seg_g0[segment] - 2, "the stop");
    if (owed >= 0 && seg_next[segment] <= owed) begin
      fail($sformatf("ch%0d: stopped run sent %0s, but the passes of frame %0d ended at pair %0d and the stop came at pair %0d of frame %0d",
                     seg_channel[segment], (seg_next[segment] < 0) ? "no record" :
                     $sformatf("records up to frame %0d", seg_next[segment] - 1), owed, owed_end,
                     seg_stop_stim[segment] % FRAME_PAIRS, seg_stop_stim[segment] / FRAME_PAIRS - seg_g0[segment]));
    end
  endtask

  task automatic open_segment(input int channel, input int segment);
    longint written;
    longint marker;
    int distance;

    written = stim_now[channel];
    marker = (written / FRAME_PAIRS + 1) * FRAME_PAIRS;
    distance = int'(marker - written);
    seg_write_stim[segment] = written;
    $display("INFO %0t ns ch%0d: run %0d started at frame %0d pair %0d, core cycle %0d", $realtime, channel, segment,
             written / FRAME_PAIRS, written % FRAME_PAIRS, core_cycle);
    if (seg_channel[segment] != channel) fail($sformatf("case error: run %0d is not on channel %0d", segment, channel));

    if (seg_candidates[segment] == 1) begin
      if (marker / FRAME_PAIRS != seg_candidate_g0(segment, 0) || distance < 120) begin
        fail($sformatf("ch%0d: restart slipped to frame %0d pair %0d, planned first frame %0d", channel,
                       written / FRAME_PAIRS, written % FRAME_PAIRS, seg_candidate_g0(segment, 0)));
      end
      seg_choice[segment] = 0;
    end else begin
      if (marker / FRAME_PAIRS != seg_candidate_g0(segment, 0)) begin
        fail($sformatf("ch%0d: restart slipped to frame %0d pair %0d", channel, written / FRAME_PAIRS, written % FRAME_PAIRS));
      end
      // Far enough from the marker for the release to come first
      seg_choice[segment] = (distance >= 90) ? 0 : -1;
    end
    if (seg_choice[segment] >= 0) seg_g0[segment] = seg_candidate_g0(segment, seg_choice[segment]);

    pending_valid[channel][0] = 0;
    pending_valid[channel][1] = 0;
    previous_segment[channel] = current_segment[channel];
    current_segment[channel] = segment;
    channel_state[channel] = S_RUNNING;
  endtask

  task automatic do_restart(input int channel, input int segment, output int since);
    close_segment(current_segment[channel]);
    write_expect(channel_register(channel, R_CTRL), 32'h0, OKAY, $sformatf("ch%0d restart", channel));
    since = cfg_cycle;
    restart_write_edge[channel] = write_handshake_edge[channel];
    open_segment(channel, segment);
    phase_reset_allowed[channel] = 0;
    restarts_done[channel]++;
  endtask

  // STOPPED must read 1 for RESTART_MIN_EDGES channel cycles after the run write. The write's last
  // handshake and the read's data handshake bound that interval from above, so a short one is an error.
  int write_handshake_edge [4];
  int read_handshake_edge [4];
  int restart_write_edge [4];
  int shortest_restart = 1 << 30;

  always @(posedge cfg_clk) begin
    for (int c = 0; c < 4; c++) begin
      if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)) write_handshake_edge[c] = ch_edge[c];
      if (s_axil_rvalid && s_axil_rready) read_handshake_edge[c] = ch_edge[c];
    end
  end

  task automatic confirm_restart(input int channel, input int since);
    logic [31:0] value;
    int started;
    int edges;
    forever begin
      read_status(channel, value, started);
      if (!rst_n) return;
      edges = read_handshake_edge[channel] - restart_write_edge[channel];
      if (!value[0]) begin
        if (edges < RESTART_MIN_EDGES) begin
          fail($sformatf("ch%0d: STOPPED reads 0 within %0d channel cycles of the run write", channel, edges));
        end
        if (edges < shortest_restart) shortest_restart = edges;
        break;
      end
      if (started - since > 41) begin
        fail($sformatf("ch%0d: restart, STOPPED still 1 after %0d cfg cycles", channel, started - since));
        break;
      end
    end
  endtask

  // Template writes right after a restart are refused until STOPPED reads 0
  task automatic template_race(input int channel, input int echo, input int set);
    int resp;
    int k;
    int refused;
    bit running_seen;
    logic [31:0] value;
    int started;

    k = 0;
    refused = 0;
    running_seen = 0;
    while (k < 64) begin
      u_axil.write(template_address(channel, echo, k), template_tap(set, k), 4'hF, resp);
      if (resp == OKAY) begin
        k++;
      end else if (resp == SLVERR) begin
        if (running_seen) fail($sformatf("ch%0d: template write refused after STOPPED read 0", channel));
        if (k > 0) fail($sformatf("ch%0d: template write refused after an accepted one", channel));
        refused++;
      end else begin
        fail($sformatf("ch%0d: template write answered %0d", channel, resp));
        k++;
      end
      if (k <= 1 || !running_seen) begin
        read_status(channel, value, started);
        if (value[0] == 0) running_seen = 1;
        else if (k > 0) fail($sformatf("ch%0d: template write accepted while STOPPED reads 1", channel));
      end
      if (refused > 200) begin
        fail($sformatf("ch%0d: template writes refused for too long after the restart", channel));
        break;
      end
    end
    if (refused == 0) fail($sformatf("ch%0d: template write right after the restart was not refused", channel));
    $display("INFO ch%0d: %0d template writes refused after the restart", channel, refused);
  endtask

  // ------------------------------------------------------------------
  // Chip reset

  int unsigned resets_done = 0;

  task automatic abort_all_runs();
    for (int c = 0; c < 4; c++) begin
      if (current_segment[c] >= 0) seg_aborted[current_segment[c]] = 1;
      if (previous_segment[c] >= 0) seg_aborted[previous_segment[c]] = 1;
      current_segment[c] = -1;
      previous_segment[c] = -1;
      channel_state[c] = S_IDLE;
      phase_reset_allowed[c] = 1;
      pending_valid[c][0] = 0;
      pending_valid[c][1] = 0;
    end
  endtask

  // Minimum-length chip reset with a write and a read held across it
  task automatic chip_reset(input int offset_ps);
    int write_resp;
    int read_resp;
    logic [31:0] read_data;
    int released;

    #(offset_ps / 1000.0);
    rst_n = 1'b0;
    abort_all_runs();
    fork
      begin
        #60.0;
        rst_n = 1'b1;
        released = cfg_cycle;
      end
      begin
        u_axil.lock();
        u_axil.hold_through_reset = 1;
        fork
          u_axil.write_locked(channel_register(0, R_GAIN), 32'h0000_0101, 4'hF, write_resp);
          u_axil.read_locked(A_ID, read_data, read_resp);
        join
        u_axil.hold_through_reset = 0;
        u_axil.unlock();
      end
    join
    resets_done++;
    if (write_resp != SLVERR) fail($sformatf("settings write held across reset answered %0d, expected SLVERR", write_resp));
    if (read_resp != OKAY || read_data != ID_VALUE) fail($sformatf("ID read held across reset: %0d 0x%08h", read_resp, read_data));
    if (cfg_cycle - released > 16) fail($sformatf("first access after reset took %0d cfg cycles", cfg_cycle - released));

    for (int c = 0; c < 4; c++) phase_reset_allowed[c] = 0;
    read_expect(channel_register(0, R_GAIN), 32'h0000_0410, OKAY, "GAIN after reset");
    read_expect(channel_register(1, R_ECHO), 32'h0000_0820, OKAY, "ECHO after reset");
    read_expect(channel_register(2, R_CTRL), 32'h0, OKAY, "CTRL after reset");
    read_expect(channel_register(3, R_ACCUM), 32'h4, OKAY, "ACCUM after reset");

    // Every channel runs after the chip reset
    begin
      logic [31:0] value;
      int resp;
      int since;
      since = cfg_cycle;
      forever begin
        u_axil.read(A_STOPPED, value, resp);
        if (value[3:0] == 4'h0) break;
        if (cfg_cycle - released > 60) begin
          fail($sformatf("STOPPED reads 0x%0h %0d cfg cycles after reset", value, cfg_cycle - released));
          break;
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Register test

  logic [11:0] address_list_outside [] = '{12'h008, 12'h00C, 12'h0F8, 12'h0FC, 12'h11C, 12'h13C, 12'h15C,
                                            12'h17C, 12'h180, 12'h200, 12'h4A0, 12'h7FC};

  task automatic register_test();
    int resp;
    logic [31:0] value;
    int write_resp;
    int read_resp;
    bit write_first;
    int answers [64];

    // Reset values
    read_expect(A_ID, ID_VALUE, OKAY, "ID");
    for (int c = 0; c < 4; c++) begin
      read_expect(channel_register(c, R_CTRL), 32'h0, OKAY, "CTRL reset");
      read_expect(channel_register(c, R_STATUS), 32'h0, OKAY, "STATUS running");
      read_expect(channel_register(c, R_ECHO), 32'h820, OKAY, "ECHO reset");
      read_expect(channel_register(c, R_GAIN), 32'h410, OKAY, "GAIN reset");
      read_expect(channel_register(c, R_ACCUM), 32'h4, OKAY, "ACCUM reset");
      read_expect(channel_register(c, R_SEARCH), 32'h801, OKAY, "SEARCH reset");
      read_expect(channel_register(c, R_THRESHOLD), 32'd64, OKAY, "SEARCH_THRESHOLD reset");
    end
    read_expect(A_STOPPED, 32'h0, OKAY, "STOPPED running");

    // Outside the map
    foreach (address_list_outside[i]) begin
      read_expect(address_list_outside[i], 32'h0, DECERR, "read outside the map");
      write_expect(address_list_outside[i], 32'hFFFF_FFFF, DECERR, "write outside the map");
    end

    // Read-only registers and template reads
    write_expect(A_ID, 32'h0, SLVERR, "write to ID");
    write_expect(A_STOPPED, 32'h0, SLVERR, "write to STOPPED");
    write_expect(channel_register(2, R_STATUS), 32'h1, SLVERR, "write to STATUS");
    read_expect(template_address(1, 0, 0), 32'h0, SLVERR, "template read");
    read_expect(template_address(3, 1, 63), 32'h0, SLVERR, "template read");
    read_expect(A_ID, ID_VALUE, OKAY, "ID unchanged");
    read_expect(channel_register(2, R_STATUS), 32'h0, OKAY, "STATUS unchanged");

    // Settings while running
    write_expect(channel_register(0, R_ECHO), 32'h0, SLVERR, "settings while running");
    write_expect(channel_register(0, R_THRESHOLD), 32'h5, SLVERR, "settings while running");
    read_expect(channel_register(0, R_ECHO), 32'h820, OKAY, "ECHO unchanged");

    // CTRL write that keeps STOP, and address bits [1:0]
    write_expect(channel_register(1, R_CTRL), 32'h0, OKAY, "CTRL unchanged");
    write_expect(channel_register(1, R_CTRL) | 12'h3, 32'h0, OKAY, "CTRL with low address bits");
    read_expect(channel_register(1, R_CTRL) | 12'h2, 32'h0, OKAY, "CTRL with low address bits");

    // Stop channel 1 and write its settings
    write_expect(channel_register(1, R_CTRL), 32'h1, OKAY, "stop");
    wait_stopped(1, 1, 1500, cfg_cycle, "stop of an idle channel");
    read_expect(channel_register(1, R_STATUS), 32'h1, OKAY, "STATUS stopped");
    read_expect(A_STOPPED, 32'h2, OKAY, "STOPPED with channel 1 stopped");
    write_expect(channel_register(1, R_CTRL), 32'h1, OKAY, "CTRL unchanged while stopped");

    // Strobes other than 0xF change nothing
    for (int s = 0; s < 15; s++) begin
      u_axil.write(channel_register(1, R_GAIN), 32'h0000_2233, 4'(s), resp);
      if (resp != SLVERR) fail($sformatf("GAIN write with strobe 0x%0h answered %0d", s, resp));
    end
    read_expect(channel_register(1, R_GAIN), 32'h410, OKAY, "GAIN after partial strobes");

    // Field limits
    write_expect(channel_register(1, R_ACCUM), 32'd3, SLVERR, "ACCUM 3");
    write_expect(channel_register(1, R_ACCUM), 32'd0, SLVERR, "ACCUM 0");
    write_expect(channel_register(1, R_ACCUM), 32'd4097, SLVERR, "ACCUM 4097");
    write_expect(channel_register(1, R_ACCUM), 32'h1FFF, SLVERR, "ACCUM 8191");
    read_expect(channel_register(1, R_ACCUM), 32'd4, OKAY, "ACCUM unchanged");
    write_expect(channel_register(1, R_ACCUM), 32'd4096, OKAY, "ACCUM 4096");
    read_expect(channel_register(1, R_ACCUM), 32'd4096, OKAY, "ACCUM 4096");
    write_expect(channel_register(1, R_ACCUM), 32'hFFFF_E005, OKAY, "ACCUM with reserved bits");
    read_expect(channel_register(1, R_ACCUM), 32'd5, OKAY, "ACCUM reserved bits");
    write_expect(channel_register(1, R_SEARCH), 32'h0000_0800, SLVERR, "SEARCH.FRAMES 0");
    write_expect(channel_register(1, R_SEARCH), 32'h0000_0821, SLVERR, "SEARCH.FRAMES 33");
    write_expect(channel_register(1, R_SEARCH), 32'h0000_083F, SLVERR, "SEARCH.FRAMES 63");
    read_expect(channel_register(1, R_SEARCH), 32'h801, OKAY, "SEARCH unchanged");
    write_expect(channel_register(1, R_SEARCH), 32'hFFFF_FFE0, OKAY, "SEARCH 32 with reserved bits");
    read_expect(channel_register(1, R_SEARCH), 32'h0000_FF20, OKAY, "SEARCH reserved bits");
    write_expect(channel_register(1, R_ECHO), 32'hFFFF_FFFF, OKAY, "ECHO all ones");
    read_expect(channel_register(1, R_ECHO), 32'h0000_0F73, OKAY, "ECHO reserved bits");
    write_expect(channel_register(1, R_GAIN), 32'hFFFF_FFFF, OKAY, "GAIN all ones");
    read_expect(channel_register(1, R_GAIN), 32'h0000_FFFF, OKAY, "GAIN reserved bits");
    write_expect(channel_register(1, R_THRESHOLD), 32'hFFFF_FFFF, OKAY, "THRESHOLD all ones");
    read_expect(channel_register(1, R_THRESHOLD), 32'h0000_FFFF, OKAY, "THRESHOLD reserved bits");
    write_expect(channel_register(1, R_ECHO), 32'h0000_0820, OKAY, "ECHO back");
    write_expect(channel_register(1, R_SEARCH), 32'h0000_0801, OKAY, "SEARCH back");

    // Templates refused while stopped
    write_expect(template_address(1, 0, 5), 32'h123, SLVERR, "template while stopped");
    // Template accepted on a running channel with the echo disabled, refused with it enabled
    write_expect(template_address(2, 1, 7), 32'h7FF, OKAY, "template on a disabled echo");
    write_expect(channel_register(2, R_CTRL), 32'h1, OKAY, "stop channel 2");
    wait_stopped(2, 1, 1500, cfg_cycle, "stop of channel 2");
    write_expect(channel_register(2, R_ECHO), 32'h0000_0822, OKAY, "enable echo 1");
    write_expect(channel_register(2, R_CTRL), 32'h0, OKAY, "restart channel 2");
    wait_stopped(2, 0, 41, cfg_cycle, "restart of channel 2");
    write_expect(template_address(2, 1, 7), 32'h7FF, SLVERR, "template on an enabled echo");
    write_expect(template_address(2, 0, 7), 32'h001, OKAY, "template on the disabled echo");

    // Write and read presented together
    u_axil.write_and_read(channel_register(1, R_THRESHOLD), 32'h0000_1234, channel_register(1, R_THRESHOLD),
                          write_resp, value, read_resp, write_first);
    if (write_resp != OKAY || read_resp != OKAY || value != 32'h1234) begin
      fail($sformatf("write and read together: %0d, %0d, 0x%08h", write_resp, read_resp, value));
    end
    if (!write_first) fail("read answered before the write presented with it");

    // Response back-pressure and split address and data
    u_axil.response_delay = 5;
    u_axil.write_skew = 3;
    write_expect(channel_register(1, R_GAIN), 32'h0000_0307, OKAY, "slow write");
    read_expect(channel_register(1, R_GAIN), 32'h0000_0307, OKAY, "slow read");
    u_axil.response_delay = 0;
    u_axil.write_skew = 0;

    // Settings write in each cfg cycle after a run write, always refused because STOP is 0 at once
    for (int k = 0; k <= 20; k++) begin
      settings_after_run_write(1, k);
    end

    // Settings write in each cfg cycle after a stop write, refused until STOPPED reads 1
    for (int k = 0; k <= 20; k++) begin
      settings_after_stop_write(1, k, answers[k]);
    end
    check_monotonic(answers, 21, "settings after a stop write");

    // Stop written in each cfg cycle of a restart, refused until STOPPED reads 0
    for (int k = 0; k <= 24; k++) begin
      stop_during_restart(3, k, answers[k]);
    end
    check_monotonic(answers, 25, "stop during a restart");

    // Restart written in each cfg cycle of a stop, refused until STOPPED reads 1
    for (int k = 0; k <= 30; k++) begin
      restart_during_stop(3, k, answers[k]);
    end
    check_monotonic(answers, 31, "restart during a stop");
  endtask

  // Answers must be refused for the first cycles and accepted from some cycle on
  task automatic check_monotonic(input int answers [64], input int count, input string what);
    bit accepted;
    int first;
    accepted = 0;
    first = -1;
    for (int k = 0; k < count; k++) begin
      if (answers[k] == OKAY) begin
        if (!accepted) first = k;
        accepted = 1;
      end else if (answers[k] == SLVERR) begin
        if (accepted) fail($sformatf("%s: refused at cycle %0d after acceptance at cycle %0d", what, k, first));
      end else begin
        fail($sformatf("%s: answer %0d at cycle %0d", what, answers[k], k));
      end
    end
    $display("INFO %s: first accepted at cfg cycle %0d", what, first);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Channel must be stopped on entry
  task automatic settings_after_run_write(input int channel, input int k);
    int resp;
    write_expect(channel_register(channel, R_CTRL), 32'h0, OKAY, "run write");
    idle_cycles(k);
    u_axil.write(channel_register(channel, R_GAIN), 32'h0000_0A0B, 4'hF, resp);
    if (resp != SLVERR) fail($sformatf("settings write %0d cycles after a run write answered %0d", k, resp));
    wait_stopped(channel, 0, 41, cfg_cycle - k - 4, "run write");
    write_expect(channel_register(channel, R_CTRL), 32'h1, OKAY, "stop again");
    wait_stopped(channel, 1, 1500, cfg_cycle, "stop");
    read_expect(channel_register(channel, R_GAIN), 32'h0000_0307, OKAY, "GAIN unchanged");
  endtask

  task automatic settings_after_stop_write(input int channel, input int k, output int answer);
    write_expect(channel_register(channel, R_CTRL), 32'h0, OKAY, "run write");
    wait_stopped(channel, 0, 41, cfg_cycle, "run write");
    write_expect(channel_register(channel, R_CTRL), 32'h1, OKAY, "stop write");
    idle_cycles(k);
    u_axil.write(channel_register(channel, R_GAIN), 32'h0000_0300 + k, 4'hF, answer);
    wait_stopped(channel, 1, 1500, cfg_cycle, "stop");
    read_expect(channel_register(channel, R_GAIN), (answer == OKAY) ? 32'h0000_0300 + k : 32'h0000_0307, OKAY,
                "GAIN after a write during a stop");
    write_expect(channel_register(channel, R_GAIN), 32'h0000_0307, OKAY, "GAIN back");
  endtask

  // Channel must be running on entry; it is running on exit
  task automatic stop_during_restart(input int channel, input int k, output int answer);
    logic [31:0] value;
    int resp;
    write_expect(channel_register(channel, R_CTRL), 32'h1, OKAY, "stop");
    wait_stopped(channel, 1, 1500, cfg_cycle, "stop");
    write_expect(channel_register(channel, R_CTRL), 32'h0, OKAY, "run write");
    idle_cycles(k);
    u_axil.write(channel_register(channel, R_CTRL), 32'h1, 4'hF, answer);
    u_axil.read(channel_register(channel, R_CTRL), value, resp);
    if (value[0] != (answer == OKAY)) fail($sformatf("CTRL.STOP reads %0d after a stop answered %0d", value[0], answer));
    if (answer == OKAY) begin
      wait_stopped(channel, 1, 1500, cfg_cycle, "stop after a restart");
      write_expect(channel_register(channel, R_CTRL), 32'h0, OKAY, "run write");
    end
    wait_stopped(channel, 0, 41, cfg_cycle, "restart");
  endtask

  // Channel must be running on entry; it is running on exit
  task automatic restart_during_stop(input int channel, input int k, output int answer);
    logic [31:0] value;
    int resp;
    write_expect(channel_register(channel, R_CTRL), 32'h1, OKAY, "stop");
    idle_cycles(k);
    u_axil.write(channel_register(channel, R_CTRL), 32'h0, 4'hF, answer);
    u_axil.read(channel_register(channel, R_CTRL), value, resp);
    if (value[0] != (answer != OKAY)) fail($sformatf("CTRL.STOP reads %0d after a restart answered %0d", value[0], answer));
    if (answer != OKAY) begin
      wait_stopped(channel, 1, 1500, cfg_cycle, "stop");
      write_expect(channel_register(channel, R_CTRL), 32'h0, OKAY, "run write");
    end
    wait_stopped(channel, 0, 41, cfg_cycle, "restart");
  endtask

  // ------------------------------------------------------------------
  // Schedule

  function automatic int event_field(input int index, input int field);
    return int'(word(word(H_EVENT_OFF) + 8 * index + field));
  endfunction

  // Waits until the channel's front-end has reached the given frame and pair
  task automatic wait_position(input int channel, input int frame, input int pair);
    longint target;
    target = longint'(frame) * FRAME_PAIRS + pair;
    while (stim_now[channel] < target) @(posedge core_clk);
  endtask

  function automatic bit past_position(input int channel, input int frame, input int pair);
    return stim_now[channel] > longint'(frame) * FRAME_PAIRS + pair;
  endfunction

  bit register_test_busy = 0;

  task automatic run_event(input int index);
    int kind;
    int channel;
    int frame;
    int first_pair;
    int last_pair;
    int a0;
    int a1;
    int a2;
    int since;
    logic [31:0] value;
    int started;

    kind = event_field(index, 0);
    channel = event_field(index, 1);
    frame = event_field(index, 2);
    first_pair = event_field(index, 3);
    last_pair = event_field(index, 4);
    a0 = event_field(index, 5);
    a1 = event_field(index, 6);
    a2 = event_field(index, 7);

    if (kind != EV_TEMPLATE_RACE) begin
      wait_position(channel == GLOBAL ? 0 : channel, frame, first_pair);
      if ((kind == EV_RESTART || kind == EV_RESTART_RACE) && past_position(channel, frame, last_pair)) begin
        fail($sformatf("schedule: ch%0d restart reached at frame %0d pair %0d, after pair %0d of frame %0d", channel,
                       channel_frame(channel), channel_pair(channel), last_pair, frame));
      end
    end

    if (register_test_busy && channel != GLOBAL) begin
      fail($sformatf("case error: ch%0d event of kind %0d during the register test", channel, kind));
    end

    case (kind)
      EV_TEMPLATE: load_template(channel, a0, a1, a2, $sformatf("ch%0d echo %0d template", channel, a0));
      EV_STOP: do_stop(channel);
      EV_SETTINGS: write_settings(channel, a0);
      EV_RESTART: begin
        do_restart(channel, a0, since);
        confirm_restart(channel, since);
      end
      EV_RESTART_RACE: do_restart(channel, a0, since);
      EV_TEMPLATE_RACE: template_race(channel, a0, a1);
      EV_STATUS: begin
        read_status(channel, value, started);
        if ((value & a1) != a0) fail($sformatf("ch%0d: STATUS 0x%0h, expected 0x%0h under mask 0x%0h", channel, value, a0, a1));
      end
      EV_WAIT: ;
      EV_STOP_SWEEP: sweep_stop(channel, a1, a0);
      EV_STOP_HELD: held_stop(channel, frame, a0, a1);
      EV_RESET_TEMPLATE: reset_during_template(a0, a1, a2);
      EV_RESET_STOP: reset_during_stop(a0, a1);
      EV_RESET_STREAM: reset_during_stream(a0);
      EV_RESET_AT: chip_reset(a1);
      EV_REGISTERS: begin
        register_test_busy = 1;
        register_test();
        register_test_busy = 0;
      end
      default: fail($sformatf("case error: event kind %0d", kind));
    endcase
  endtask

  task automatic run_schedule(input int owner);
    for (int i = 0; i < word(H_EVENT_N); i++) begin
      if (event_field(i, 1) == owner) run_event(i);
    end
  endtask

  // ------------------------------------------------------------------
  // Resets in mid-transfer

  task automatic reset_during_template(input int channel, input int cycles, input int tap);
    int resp;
    wait_stopped(channel, 0, 200, cfg_cycle, "running before the template write");
    fork
      u_axil.write(template_address(channel, 0, tap), template_tap(0, tap), 4'hF, resp);
      begin
        @(negedge cfg_clk);
        idle_cycles(cycles);
        chip_reset(1000 + 517 * cycles % 6000);
      end
    join
  endtask

  task automatic reset_during_stop(input int channel, input int cycles);
    int resp;
    wait_stopped(channel, 0, 200, cfg_cycle, "running before the stop");
    fork
      u_axil.write(channel_register(channel, R_CTRL), 32'h1, 4'hF, resp);
      begin
        @(negedge cfg_clk);
        idle_cycles(cycles);
        chip_reset(700 + 1311 * cycles % 7000);
      end
    join
    read_expect(channel_register(channel, R_CTRL), 32'h0, OKAY, "CTRL after reset during a stop");
  endtask

  task automatic reset_during_stream(input int cycles);
    bin_header_seen = 0;
    wait (bin_header_seen);
    repeat (cycles) @(posedge core_clk);
    chip_reset(1234 + 97 * cycles);
  endtask

  // ------------------------------------------------------------------
  // End of run

  real samples_per_cycle;

  task automatic final_checks();
    int segment;
    int candidate;
    int now_frame;
    int placement;
    int accum;
    int covered;
    real rate;

    samples_per_cycle = 0.0;
    for (int c = 0; c < 4; c++) begin
      segment = current_segment[c];
      if (segment < 0 || channel_state[c] != S_RUNNING || seg_aborted[segment]) continue;
      if (seg_choice[segment] < 0) continue;
      candidate = seg_choice[segment];
      now_frame = channel_frame(c) - seg_g0[segment];
      placement = first_record_frame(segment, candidate);
      if (placement < 0) continue;
      if (run_flags[F_STRICT] && now_frame - 2 >= placement && seg_next[segment] < now_frame - 1) begin
        fail($sformatf("ch%0d: last tracking record for frame %0d, channel is in frame %0d", c, seg_next[segment] - 1, now_frame));
      end
      accum = seg_accum(segment);
      check_bin_count(segment, now_frame - BIN_LAG, "the end of the run");
      if (run_flags[F_STRICT] && now_frame >= placement + 2 * accum + 4) begin
        for (int e = 0; e < 2; e++) begin
          if (!echo_placed(segment, candidate, placement, e)) continue;
          for (int g = 0; g < 32; g++) begin
            if (seg_bin_last[segment][e][g] < now_frame - accum - 3) begin
              fail($sformatf("ch%0d echo %0d group %0d: last bin record ends at frame %0d, channel in frame %0d",
                             c, e, g, seg_bin_last[segment][e][g], now_frame));
            end
          end
        end
      end
      if (seg_received[segment] > 0) begin
        covered = seg_received[segment];
        rate = real'(covered) * 2.0 * FRAME_PAIRS / (real'(seg_next[segment] - seg_first_seen[segment]) * FRAME_PAIRS);
        samples_per_cycle += rate;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Main

  bit schedule_start = 0;
  int schedules_done = 0;

  for (genvar owner = 0; owner < 5; owner++) begin : g_schedule
    initial begin
      wait (schedule_start);
      run_schedule(owner == 4 ? GLOBAL : owner);
      schedules_done++;
    end
  end

  initial begin
    int period_delta;
    int period_ps;
    int dropped;
    int held_planned;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    debug = $test$plusargs("debug");
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 30;
    for (int i = 0; i < CASE_WORDS; i++) case_mem[i] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", test_name, ".hex"}, case_mem);
    if (case_mem[H_MAGIC] != CASE_MAGIC) begin
      $display("ERROR case file tests/cases/%s.hex missing or damaged", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    noise_seed = word(H_SEED);
    end_cycle = word(H_END);
    run_flags = word(H_FLAGS);
    duty = word(H_DUTY);
    u_axil.delay_state = noise_seed | 1;
    core_half_ps = int'(period_ns * 500.0);
    core_period_ns = 2.0 * core_half_ps / 1000.0;
    for (int c = 0; c < 4; c++) begin
      period_delta = int'(word(H_PERIOD + c));
      period_ps = 2 * core_half_ps + period_delta;
      ch_high_ps[c] = period_ps / 2;
      ch_low_ps[c] = period_ps - period_ps / 2;
      ch_start_ps[c] = word(H_PHASE + c);
      frame_offset[c] = word(H_OFFSET + c);
      noise_shift[c] = word(H_NOISE + c);
      ch_edge[c] = 0;
      stim_now[c] = frame_offset[c];
      fe_sample[c] = {sample_value(c, frame_offset[c] / FRAME_PAIRS, 2 * (frame_offset[c] % FRAME_PAIRS) + 1),
                      sample_value(c, frame_offset[c] / FRAME_PAIRS, 2 * (frame_offset[c] % FRAME_PAIRS))};
      fe_frame[c] = (frame_offset[c] % FRAME_PAIRS) == 0;
      channel_state[c] = S_IDLE;
      current_segment[c] = -1;
      previous_segment[c] = -1;
      phase_reset_allowed[c] = 1;
      seen_phase[c][0] = 512;
      seen_phase[c][1] = 512;
      pending_valid[c][0] = 0;
      pending_valid[c][1] = 0;
      stops_done[c] = 0;
      restarts_done[c] = 0;
    end

    segment_count = word(H_SEG_N);
    for (int s = 0; s < segment_count; s++) begin
      seg_channel[s] = seg_field(s, 0);
      seg_frames[s] = seg_field(s, 3);
      seg_candidates[s] = (word(seg_base(s) + 2) == 32'hFFFF_FFFF) ? 1 : 2;
      seg_choice[s] = -1;
      seg_g0[s] = seg_field(s, 1);
      seg_next[s] = -1;
      seg_first_seen[s] = -1;
      seg_drops[s] = 0;
      seg_received[s] = 0;
      seg_stop_stim[s] = -1;
      seg_write_stim[s] = -1;
      seg_aborted[s] = 0;
      seg_bin_records[s] = 0;
      seg_last_bin_frame[s] = -1;
      seg_last_bin_key[s] = -1;
      seg_last_bin_completion[s] = 0;
      seg_last_count[s] = 0;
      for (int e = 0; e < 2; e++) begin
        for (int g = 0; g < 32; g++) begin
          seg_bin_last[s][e][g] = -1;
          seg_bin_count[s][e][g] = 0;
          seg_bin_late[s][e][g] = 0;
        end
      end
    end

    $display("INFO test %s: %0d events, %0d runs of a channel, %0d core cycles", test_name, word(H_EVENT_N), segment_count, end_cycle);
    clocks_enable = 1'b1;

    // Power-on reset well past the minimum, then the schedule. rst_n starts high so that
    // the assertion is an edge in a two-state simulator too.
    #0.5;
    rst_n = 1'b0;
    reset_applied = 1'b1;
    repeat (6) @(posedge cfg_clk);
    #1.3;
    rst_n = 1'b1;
    for (int c = 0; c < 4; c++) phase_reset_allowed[c] = 0;

    schedule_start = 1;
    wait (schedules_done == 5);

    while (core_cycle < end_cycle) @(posedge core_clk);
    final_checks();

    dropped = 0;
    for (int s = 0; s < segment_count; s++) dropped += seg_drops[s];
    $display("INFO %0d tracking records (%0d dropped), %0d bin records, %0d stream words, %0d chip resets, longest stop %0d cycles",
             tracking_records, dropped, bin_records, u_stream.words, resets_done, longest_stop);
    for (int c = 0; c < 4; c++) begin
      $display("INFO ch%0d: %0d stops, %0d restarts", c, stops_done[c], restarts_done[c]);
    end
    if (run_flags[F_FIGURES]) begin
      if (latency_count == 0) fail("no phase change seen, steer latency not measured");
      $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
      $display("FIGURE steer_latency_cycles %0d", max_latency);
    end
    $display("INFO latest bin record %0d pairs after its last frame, shortest restart %0d channel cycles",
             max_bin_lag, shortest_restart);
    if (run_flags[F_HIGH_FRAMES]) begin
      $display("INFO highest frame number in a bin record %0d", max_bin_frame);
      if (max_bin_frame < 256) fail("no bin record names a frame above 255");
    end
    held_planned = 0;
    for (int i = 0; i < word(H_EVENT_N); i++) begin
      if (event_field(i, 0) == EV_STOP_HELD) held_planned++;
    end
    if (held_trials != held_planned) fail($sformatf("%0d of %0d held stops ran", held_trials, held_planned));
    if (held_planned > 0) begin
      $display("INFO %0d held stops, %0d with a read at the last cfg edge before STOPPED where an early acknowledge would show",
               held_trials, held_telling_reads);
      if (held_telling_reads == 0) fail("no held stop placed a read where an acknowledge one channel cycle early would show");
    end
    if (sweep_offsets.size() > 0) begin
      sweep_offsets.sort();
      $display("INFO %0d sweep stops from %0d to %0d cfg cycles after the marker", sweep_offsets.size(), sweep_offsets[0],
               sweep_offsets[sweep_offsets.size() - 1]);
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total_errors());
    $finish;
  end

  // Watchdog
  initial begin
    wait (clocks_enable);
    forever begin
      @(posedge core_clk);
      if (core_cycle > ((end_cycle > 0) ? end_cycle + 2000 : 40000)) begin
        $display("ERROR watchdog: schedule not finished after %0d core cycles", core_cycle);
        $display("FIGURE cycles %0d", core_cycle);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
      if (total_errors() >= error_limit) begin
        $display("FIGURE cycles %0d", core_cycle);
        $display("BENCH FAIL (stopped after %0d errors)", total_errors());
        $finish;
      end
    end
  end

endmodule
