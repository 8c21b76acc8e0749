// Window tracker of one echo.
// A placement is turned into the pass start W + d and takes effect at the
// next frame start. Each pass runs 32 pairs: two taps and one pair per cycle
// go through two 12 x 12 multipliers, whose products are summed in the
// second multiplier stage, into a single accumulator. The early
// half uses the delayed pair, and at the first late pair the accumulator is
// loaded with minus the early sum, so it ends the pass holding late - early.
module dcr_window_tracker
  import dcr_channel_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               frame_start,
  input  logic [10:0]        pair_index,
  input  logic               running,
  input  logic               stop_req,
  input  logic [23:0]        current_pair,
  input  logic [23:0]        delayed_pair,
  input  logic [2:0]         dither,
  input  logic               place_valid,
  input  logic               place_enable,
  input  logic [11:0]        place_position,
  input  logic               tap_write,
  input  logic [5:0]         tap_index,
  input  logic [11:0]        tap_data,
  output logic [11:0]        position,
  output logic               placed,
  output logic               pass_begin,
  output logic               pass_done,
  output logic signed [29:0] difference,
  output logic signed [28:0] early_sum,
  output logic               busy
);

  // Window start from the placement
  logic signed [12:0] window_raw;
  logic [10:0]        window_low;
  logic [10:0]        window_high;
  logic [10:0]        window_clamped;

  assign window_raw = $signed({2'b00, place_position[11:1]}) - 13'(WINDOW_OFFSET);
  assign window_low = {8'd0, dither};
  assign window_high = 11'(WINDOW_LIMIT) - window_low;

  always_comb begin
    if (window_raw < $signed({2'b00, window_low})) begin
      window_clamped = window_low;
    end else if (window_raw > $signed({2'b00, window_high})) begin
      window_clamped = window_high;
    end else begin
      window_clamped = window_raw[10:0];
    end
  end

  // The placement inputs hold their values until the next placement
  logic        window_valid;
  logic [10:0] window_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_start <= 11'd0;
    end else begin
      window_valid <= place_valid;
      if (place_valid) begin
        window_start <= window_clamped;
      end
    end
  end

  // Placement for the next frame, and for the running one
  logic        next_placed;
  logic [11:0] next_position;
  logic [10:0] next_start_less_one;
  logic        next_start_zero;
  logic        active_placed;
  logic [11:0] active_position;
  logic [10:0] active_start_less_one;
  logic        active_start_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_placed <= 1'b0;
      next_position <= 12'd0;
      next_start_less_one <= 11'd0;
      next_start_zero <= 1'b0;
      active_placed <= 1'b0;
      active_position <= 12'd0;
      active_start_less_one <= 11'd0;
      active_start_zero <= 1'b0;
    end else begin
      if (window_valid) begin
        next_placed <= place_enable;
        next_position <= place_position;
        next_start_less_one <= window_start + {8'd0, dither} - 11'd1;
        next_start_zero <= window_start == 11'd0 && dither == 3'd0;
      end
      if (frame_start) begin
        active_placed <= next_placed;
        active_position <= next_position;
        active_start_less_one <= next_start_less_one;
        active_start_zero <= next_start_zero;
      end
    end
  end

  assign position = active_position;
  assign placed = active_placed;

  // Pass control. The placement moves to the active set at the end of pair
  // 0, so pair 0 itself looks at the next set.
  logic        current_placed;
  logic [10:0] current_start_less_one;
  logic        current_start_zero;
  logic        start_match;
  logic        pass_run;
  logic [4:0]  pass_pair;
  logic        pass_now;

  assign current_placed = frame_start ? next_placed : active_placed;
  assign current_start_less_one = frame_start ? next_start_less_one : active_start_less_one;
  assign current_start_zero = frame_start ? next_start_zero : active_start_zero;

  assign pass_begin = running && !stop_req && current_placed && (frame_start ? current_start_zero : start_match);
  assign pass_now = pass_begin || pass_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_match <= 1'b0;
      pass_run <= 1'b0;
      pass_pair <= 5'd0;
    end else begin
      start_match <= current_placed && !current_start_zero && pair_index == current_start_less_one;
      pass_run <= pass_now && pass_pair != 5'(PASS_PAIRS - 1);
      if (pass_now) begin
        pass_pair <= pass_pair + 5'd1;
      end else begin
        pass_pair <= 5'd0;
      end
    end
  end

  // Template
  logic [11:0] tap_even;
  logic [11:0] tap_odd;

  dcr_template_store u_template (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (tap_write),
    .write_index  (tap_index),
    .write_data   (tap_data),
    .read_pair    (pass_pair),
    .tap_even     (tap_even),
    .tap_odd      (tap_odd)
  );

  // Tap select
  logic               select_valid;
  logic               select_half_start;
  logic               select_late;
  logic               select_last;
  logic signed [11:0] select_tap_even;
  logic signed [11:0] select_tap_odd;
  logic [23:0]        select_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_half_start <= 1'b0;
      select_late <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_valid <= pass_now;
      select_half_start <= pass_now && pass_pair[3:0] == 4'd0;
      select_late <= pass_pair[4];
      select_last <= pass_now && pass_pair == 5'(PASS_PAIRS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_now) begin
      select_tap_even <= tap_even;
      select_tap_odd <= tap_odd;
      select_pair <= pass_pair[4] ? current_pair : delayed_pair;
    end
  end

  // Multiply, first stage: the sample is split into a signed upper and an
  // unsigned lower six bits
  logic signed [11:0] sample_even;
  logic signed [11:0] sample_odd;
  logic               partial_valid;
  logic               partial_half_start;
  logic               partial_late;
  logic               partial_last;
  logic signed [17:0] partial_even_high;
  logic signed [18:0] partial_even_low;
  logic signed [17:0] partial_odd_high;
  logic signed [18:0] partial_odd_low;

  assign sample_even = select_pair[11:0];
  assign sample_odd = select_pair[23:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_half_start <= 1'b0;
      partial_late <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= select_valid;
      partial_half_start <= select_half_start;
      partial_late <= select_late;
      partial_last <= select_last;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      partial_even_high <= select_tap_even * $signed(sample_even[11:6]);
      partial_even_low <= select_tap_even * $signed({1'b0, sample_even[5:0]});
      partial_odd_high <= select_tap_odd * $signed(sample_odd[11:6]);
      partial_odd_low <= select_tap_odd * $signed({1'b0, sample_odd[5:0]});
    end
  end

  // Multiply, second stage: both products summed, at most 2 x 2^22
  logic               product_valid;
  logic               product_half_start;
  logic               product_late;
  logic               product_last;
  logic signed [24:0] product_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_half_start <= 1'b0;
      product_late <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= partial_valid;
      product_half_start <= partial_half_start;
      product_late <= partial_late;
      product_last <= partial_last;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      product_sum <= $signed({partial_even_high, 6'd0}) + 25'(partial_even_low) + $signed({partial_odd_high, 6'd0}) + 25'(partial_odd_low);
    end
  end

  // Accumulate
  logic               late_start;
  logic signed [29:0] accumulator;
  logic signed [29:0] accumulator_base;
  logic signed [28:0] early;
  logic               accumulate_done;

  assign late_start = product_half_start && product_late;

  always_comb begin
    if (product_half_start) begin
      accumulator_base = product_late ? ~accumulator : 30'sd0;
    end else begin
      accumulator_base = accumulator;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator <= accumulator_base + 30'(product_sum) + 30'(late_start);
    end
    if (product_valid && late_start) begin
      early <= accumulator[28:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_done <= 1'b0;
    end else begin
      accumulate_done <= product_valid && product_last;
    end
  end

  assign pass_done = accumulate_done;
  assign difference = accumulator;
  assign early_sum = early;
  assign busy = pass_now || select_valid || partial_valid || product_valid || accumulate_done;

endmodule
