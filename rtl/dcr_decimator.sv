// Envelope decimator: mean saturated magnitude of 16 samples
module dcr_decimator
  import dcr_channel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] pair_index,
  input  logic        running,
  input  logic        stop_req,
  input  logic [23:0] current_pair,
  output logic        env_valid,
  output logic        env_first,
  output logic [10:0] env_data,
  output logic        busy
);

  // Bin control
  logic bin_begin;
  logic bin_run;
  logic bin_now;

  assign bin_begin = running && !stop_req && pair_index[2:0] == 3'd0 && pair_index < 11'(FRAME_PAIRS);
  assign bin_now = bin_begin || bin_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_run <= 1'b0;
    end else begin
      bin_run <= bin_now && pair_index[2:0] != 3'd7;
    end
  end

  // Saturated magnitudes
  function automatic logic [10:0] magnitude(input logic [11:0] sample);
    logic [11:0] negated;
    negated = 12'd0 - sample;
    if (!sample[11]) begin
      magnitude = sample[10:0];
    end else if (negated[11]) begin
      magnitude = 11'd2047;
    end else begin
      magnitude = negated[10:0];
    end
  endfunction

  logic        magnitude_valid;
  logic        magnitude_first;
  logic        magnitude_last;
  logic        magnitude_zero;
  logic [10:0] magnitude_even;
  logic [10:0] magnitude_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
      magnitude_last <= 1'b0;
      magnitude_zero <= 1'b0;
      magnitude_even <= 11'd0;
      magnitude_odd <= 11'd0;
    end else begin
      magnitude_valid <= bin_now;
      magnitude_first <= bin_begin;
      magnitude_last <= bin_now && pair_index[2:0] == 3'd7;
      magnitude_zero <= bin_begin && pair_index == 11'd0;
      if (bin_now) begin
        magnitude_even <= magnitude(current_pair[11:0]);
        magnitude_odd <= magnitude(current_pair[23:12]);
      end
    end
  end

  // Sum of 16 magnitudes, at most 16 x 2047
  logic [14:0] total;
  logic        total_done;
  logic        total_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= 15'd0;
      total_done <= 1'b0;
      total_zero <= 1'b0;
    end else begin
      total_done <= magnitude_valid && magnitude_last;
      if (magnitude_valid) begin
        total <= (magnitude_first ? 15'd0 : total) + 15'(magnitude_even) + 15'(magnitude_odd);
      end
      if (magnitude_valid && magnitude_first) begin
        total_zero <= magnitude_zero;
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      env_valid <= 1'b0;
      env_first <= 1'b0;
      env_data <= 11'd0;
    end else begin
      env_valid <= total_done;
      env_first <= total_done && total_zero;
      if (total_done) begin
        env_data <= total[14:4];
      end
    end
  end

  assign busy = bin_now || magnitude_valid || total_done || env_valid;

endmodule
