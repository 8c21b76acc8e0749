// Delay line for the early half of the window passes and the span write-back
module dcr_sample_delay
  import dcr_channel_pkg::*;
(
  input  logic        clk,
  input  logic [23:0] current_pair,
  input  logic [2:0]  dither,
  output logic [23:0] delayed_pair,
  output logic [23:0] write_pair
);

  logic [23:0] line [1:DELAY_PAIRS];

  always_ff @(posedge clk) begin
    line[1] <= current_pair;
    for (int stage = 2; stage <= DELAY_PAIRS; stage++) begin
      line[stage] <= line[stage - 1];
    end
  end

  // Pair 2d cycles old
  always_comb begin
    case (dither)
      3'd0: delayed_pair = current_pair;
      3'd1: delayed_pair = line[2];
      3'd2: delayed_pair = line[4];
      3'd3: delayed_pair = line[6];
      3'd4: delayed_pair = line[8];
      3'd5: delayed_pair = line[10];
      3'd6: delayed_pair = line[12];
      default: delayed_pair = line[14];
    endcase
  end

  // Pair at the span's write stage, three cycles behind its read request
  assign write_pair = line[3];

endmodule
