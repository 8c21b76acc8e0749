// Channel partition: two echo trackers with their loop filters and span
// accumulators, the envelope decimator and the result formatter.
// Samples and the frame marker are registered at the ports, and every unit
// works on the pair in the input register together with its pair index.
module dcr_channel (
  input  logic        ch_clk,
  input  logic        rst_n,
  input  logic [23:0] fe_sample,
  input  logic        fe_frame,
  output logic [9:0]  fe_phase0,
  output logic [9:0]  fe_phase1,
  input  logic        stop_req,
  output logic        stat_idle,
  output logic        env_valid,
  output logic        env_first,
  output logic [10:0] env_data,
  output logic        res_valid,
  output logic        res_last,
  output logic [31:0] res_data,
  input  logic        res_ready,
  input  logic        place_valid,
  input  logic [1:0]  place_en,
  input  logic [11:0] place_pos0,
  input  logic [11:0] place_pos1,
  input  logic        tmpl_valid,
  input  logic        tmpl_echo,
  input  logic [5:0]  tmpl_index,
  input  logic [11:0] tmpl_data,
  input  logic [1:0]  set_echo_en,
  input  logic [2:0]  set_dither,
  input  logic [3:0]  set_err_shift,
  input  logic [7:0]  set_kp,
  input  logic [7:0]  set_ki,
  input  logic [12:0] set_accum,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Input registers
  logic [23:0] sample;

  always_ff @(posedge ch_clk) begin
    sample <= fe_sample;
  end

  logic        frame_start;
  logic [10:0] pair_index;
  logic [15:0] frame_number;
  logic        running;

  dcr_frame_counter u_frame_counter (
    .clk          (ch_clk),
    .rst_n        (rst_n),
    .frame_marker (fe_frame),
    .frame_start  (frame_start),
    .pair_index   (pair_index),
    .frame_number (frame_number),
    .running      (running)
  );

  // The stop request comes from the north edge and reaches every unit, so it
  // is registered at the pin like the other control inputs.
  logic        stop_req_q;

  always_ff @(posedge ch_clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_req_q <= 1'b0;
    end else begin
      stop_req_q <= stop_req;
    end
  end

  logic        place_valid_q;
  logic [1:0]  place_enable_q;
  logic [11:0] place_position0_q;
  logic [11:0] place_position1_q;
  logic        template_valid_q;
  logic        template_echo_q;
  logic [5:0]  template_index_q;
  logic [11:0] template_data_q;

  always_ff @(posedge ch_clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid_q <= 1'b0;
      place_enable_q <= 2'b00;
      place_position0_q <= 12'd0;
      place_position1_q <= 12'd0;
      template_valid_q <= 1'b0;
    end else begin
      place_valid_q <= place_valid;
      template_valid_q <= tmpl_valid;
      if (place_valid) begin
        place_enable_q <= place_en & set_echo_en;
        place_position0_q <= place_pos0;
        place_position1_q <= place_pos1;
      end
    end
  end

  // Only the tap's valid bit is reset. The taps keep their values through a
  // reset, and a reset that reached the echo, index or data here ahead of the
  // valid bit could write a tap that no write addressed.
  always_ff @(posedge ch_clk) begin
    if (tmpl_valid) begin
      template_echo_q <= tmpl_echo;
      template_index_q <= tmpl_index;
      template_data_q <= tmpl_data;
    end
  end

  // Delay line for both trackers and both spans
  logic [23:0] delayed_pair;
  logic [23:0] span_pair;

  dcr_sample_delay u_delay (
    .clk          (ch_clk),
    .current_pair (sample),
    .dither       (set_dither),
    .delayed_pair (delayed_pair),
    .write_pair   (span_pair)
  );

  // Trackers and loop filters
  logic [11:0]        position [2];
  logic [1:0]         pass_begin;
  logic [1:0]         tracker_placed;
  logic [1:0]         pass_done;
  logic signed [29:0] difference [2];
  logic signed [28:0] early_sum [2];
  logic [1:0]         tracker_busy;
  logic [9:0]         phase [2];
  logic signed [28:0] early_result [2];
  logic signed [28:0] late_result [2];
  logic [1:0]         filter_busy;

  dcr_window_tracker u_tracker0 (
    .clk            (ch_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .frame_start    (frame_start),
    .pair_index     (pair_index),
    .running        (running),
    .stop_req       (stop_req_q),
    .current_pair   (sample),
    .delayed_pair   (delayed_pair),
    .dither         (set_dither),
    .place_valid    (place_valid_q),
    .place_enable   (place_enable_q[0]),
    .place_position (place_position0_q),
    .tap_write      (template_valid_q && !template_echo_q),
    .tap_index      (template_index_q),
    .tap_data       (template_data_q),
    .position       (position[0]),
    .pass_begin     (pass_begin[0]),
    .placed         (tracker_placed[0]),
    .pass_done      (pass_done[0]),
    .difference     (difference[0]),
    .early_sum      (early_sum[0]),
    .busy           (tracker_busy[0])
  );

  dcr_window_tracker u_tracker1 (
    .clk            (ch_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .frame_start    (frame_start),
    .pair_index     (pair_index),
    .running        (running),
    .stop_req       (stop_req_q),
    .current_pair   (sample),
    .delayed_pair   (delayed_pair),
    .dither         (set_dither),
    .place_valid    (place_valid_q),
    .place_enable   (place_enable_q[1]),
    .place_position (place_position1_q),
    .tap_write      (template_valid_q && template_echo_q),
    .tap_index      (template_index_q),
    .tap_data       (template_data_q),
    .position       (position[1]),
    .pass_begin     (pass_begin[1]),
    .placed         (tracker_placed[1]),
    .pass_done      (pass_done[1]),
    .difference     (difference[1]),
    .early_sum      (early_sum[1]),
    .busy           (tracker_busy[1])
  );

  dcr_loop_filter u_filter0 (
    .clk          (ch_clk),
    .rst_n        (rst_n),
    .pass_done    (pass_done[0]),
    .difference   (difference[0]),
    .early_sum    (early_sum[0]),
    .err_shift    (set_err_shift),
    .kp           (set_kp),
    .ki           (set_ki),
    .phase        (phase[0]),
    .early_result (early_result[0]),
    .late_result  (late_result[0]),
    .busy         (filter_busy[0])
  );

  dcr_loop_filter u_filter1 (
    .clk          (ch_clk),
    .rst_n        (rst_n),
    .pass_done    (pass_done[1]),
    .difference   (difference[1]),
    .early_sum    (early_sum[1]),
    .err_shift    (set_err_shift),
    .kp           (set_kp),
    .ki           (set_ki),
    .phase        (phase[1]),
    .early_result (early_result[1]),
    .late_result  (late_result[1]),
    .busy         (filter_busy[1])
  );

  assign fe_phase0 = phase[0];
  assign fe_phase1 = phase[1];

  // Span accumulators
  logic [1:0]  readout_read;
  logic [7:0]  readout_address;
  logic [1:0]  readout_allowed;
  logic [1:0]  readout_valid;
  logic [31:0] readout_even [2];
  logic [31:0] readout_odd [2];
  logic [1:0]  release_valid;
  logic [4:0]  release_group;
  logic [31:0] complete [2];
  logic [1:0]  span_busy;

  dcr_span_accumulator u_span0 (
    .clk             (ch_clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .pair_index      (pair_index),
    .frame_number    (frame_number),
    .running         (running),
    .stop_req        (stop_req_q),
    .write_pair      (span_pair),
    .accum_frames    (set_accum),
    .place_valid     (place_valid_q),
    .place_enable    (place_enable_q[0]),
    .place_half      (place_position0_q[11:1]),
    .readout_read    (readout_read[0]),
    .readout_address (readout_address),
    .readout_allowed (readout_allowed[0]),
    .readout_valid   (readout_valid[0]),
    .readout_even    (readout_even[0]),
    .readout_odd     (readout_odd[0]),
    .release_valid   (release_valid[0]),
    .release_group   (release_group),
    .complete        (complete[0]),
    .busy            (span_busy[0])
  );

  dcr_span_accumulator u_span1 (
    .clk             (ch_clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .pair_index      (pair_index),
    .frame_number    (frame_number),
    .running         (running),
    .stop_req        (stop_req_q),
    .write_pair      (span_pair),
    .accum_frames    (set_accum),
    .place_valid     (place_valid_q),
    .place_enable    (place_enable_q[1]),
    .place_half      (place_position1_q[11:1]),
    .readout_read    (readout_read[1]),
    .readout_address (readout_address),
    .readout_allowed (readout_allowed[1]),
    .readout_valid   (readout_valid[1]),
    .readout_even    (readout_even[1]),
    .readout_odd     (readout_odd[1]),
    .release_valid   (release_valid[1]),
    .release_group   (release_group),
    .complete        (complete[1]),
    .busy            (span_busy[1])
  );

  // Envelope
  logic decimator_busy;

  dcr_decimator u_decimator (
    .clk          (ch_clk),
    .rst_n        (rst_n),
    .pair_index   (pair_index),
    .running      (running),
    .stop_req     (stop_req_q),
    .current_pair (sample),
    .env_valid    (env_valid),
    .env_first    (env_first),
    .env_data     (env_data),
    .busy         (decimator_busy)
  );

  // Records
  logic formatter_busy;

  dcr_result_formatter u_formatter (
    .clk             (ch_clk),
    .rst_n           (rst_n),
    .stop_req        (stop_req_q),
    .frame_start     (frame_start),
    .pair_index      (pair_index),
    .frame_number    (frame_number),
    .pass_begin      (pass_begin),
    .placed          (tracker_placed),
    .pipeline_busy   (|tracker_busy || |filter_busy),
    .position0       (position[0]),
    .position1       (position[1]),
    .phase0          (phase[0]),
    .phase1          (phase[1]),
    .early0          (early_result[0]),
    .early1          (early_result[1]),
    .late0           (late_result[0]),
    .late1           (late_result[1]),
    .complete0       (complete[0]),
    .complete1       (complete[1]),
    .readout_allowed (readout_allowed),
    .readout_valid   (readout_valid),
    .readout_even0   (readout_even[0]),
    .readout_odd0    (readout_odd[0]),
    .readout_even1   (readout_even[1]),
    .readout_odd1    (readout_odd[1]),
    .readout_read    (readout_read),
    .readout_address (readout_address),
    .release_valid   (release_valid),
    .release_group   (release_group),
    .res_valid       (res_valid),
    .res_last        (res_last),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .busy            (formatter_busy)
  );

  // Idle once stopped and drained
  logic work_left;

  assign work_left = |tracker_busy || |filter_busy || |span_busy || decimator_busy || formatter_busy;

  always_ff @(posedge ch_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= stop_req_q && !work_left;
    end
  end

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
