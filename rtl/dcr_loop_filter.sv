// Loop filter of one echo.
// At the end of a pass the error is taken from late - early, shifted and
// clamped to 16 bits, then multiplied by both gains in two stages. The
// integrator and the phase sum saturate in one stage each, and the phase
// command leaves from its own output register.
module dcr_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pass_done,
  input  logic signed [29:0] difference,
  input  logic signed [28:0] early_sum,
  input  logic [3:0]         err_shift,
  input  logic [7:0]         kp,
  input  logic [7:0]         ki,
  output logic [9:0]         phase,
  output logic signed [28:0] early_result,
  output logic signed [28:0] late_result,
  output logic               busy
);

  // Difference
  logic signed [29:0] shifted;
  logic               error_overflow;
  logic signed [15:0] error_clamped;

  assign shifted = difference >>> err_shift;
  assign error_overflow = !(&shifted[29:15] || !(|shifted[29:15]));

  always_comb begin
    if (!error_overflow) begin
      error_clamped = shifted[15:0];
    end else if (shifted[29]) begin
      error_clamped = 16'sh8000;
    end else begin
      error_clamped = 16'sh7fff;
    end
  end

  logic               error_valid;
  logic signed [15:0] error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error <= 16'sd0;
      early_result <= 29'sd0;
      late_result <= 29'sd0;
    end else begin
      error_valid <= pass_done;
      if (pass_done) begin
        error <= error_clamped;
        early_result <= early_sum;
        late_result <= 29'(difference + 30'(early_sum));
      end
    end
  end

  // Gain multiply, first stage: gains split into nibbles
  logic               gain_valid;
  logic signed [19:0] kp_high;
  logic signed [19:0] kp_low;
  logic signed [19:0] ki_high;
  logic signed [19:0] ki_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      kp_high <= error * $signed({1'b0, kp[7:4]});
      kp_low <= error * $signed({1'b0, kp[3:0]});
      ki_high <= error * $signed({1'b0, ki[7:4]});
      ki_low <= error * $signed({1'b0, ki[3:0]});
    end
  end

  // Gain multiply, second stage
  logic               product_valid;
  logic signed [23:0] kp_product;
  logic signed [23:0] ki_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= gain_valid;
    end
  end

  // Both products fit 24 bits, since |e| <= 32768 and the gains are below 256
  always_ff @(posedge clk) begin
    if (gain_valid) begin
      kp_product <= $signed({kp_high, 4'd0}) + 24'(kp_low);
      ki_product <= $signed({ki_high, 4'd0}) + 24'(ki_low);
    end
  end

  // Integrator
  logic signed [24:0] integrator_sum;
  logic signed [23:0] integrator;
  logic signed [23:0] integrator_next;
  logic               integrator_valid;
  logic signed [23:0] kp_delayed;

  assign integrator_sum = 25'(integrator) + 25'(ki_product);

  always_comb begin
    if (integrator_sum[24] == integrator_sum[23]) begin
      integrator_next = integrator_sum[23:0];
    end else if (integrator_sum[24]) begin
      integrator_next = 24'sh800000;
    end else begin
      integrator_next = 24'sh7fffff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= 24'sd0;
      integrator_valid <= 1'b0;
      kp_delayed <= 24'sd0;
    end else begin
      integrator_valid <= product_valid;
      if (product_valid) begin
        integrator <= integrator_next;
        kp_delayed <= kp_product;
      end
    end
  end

  // Sum and saturate
  logic signed [10:0] phase_whole;
  logic [13:0]        unused_phase_fraction;
  logic signed [11:0] phase_offset;
  logic [9:0]         phase_clamped;
  logic               phase_valid;
  logic [9:0]         phase_next;

  assign {phase_whole, unused_phase_fraction} = 25'(integrator) + 25'(kp_delayed);
  assign phase_offset = 12'(phase_whole) + 12'sd512;

  always_comb begin
    if (phase_offset < 12'sd0) begin
      phase_clamped = 10'd0;
    end else if (phase_offset > 12'sd1023) begin
      phase_clamped = 10'd1023;
    end else begin
      phase_clamped = phase_offset[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_next <= 10'd512;
      phase <= 10'd512;
    end else begin
      phase_valid <= integrator_valid;
      if (integrator_valid) begin
        phase_next <= phase_clamped;
      end
      if (phase_valid) begin
        phase <= phase_next;
      end
    end
  end

  assign busy = error_valid || gain_valid || product_valid || integrator_valid || phase_valid;

endmodule
