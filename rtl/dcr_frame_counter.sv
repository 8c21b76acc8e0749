// Frame marker input register, pair index and frame number
module dcr_frame_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_marker,
  output logic        frame_start,
  output logic [10:0] pair_index,
  output logic [15:0] frame_number,
  output logic        running
);

  // These registers are the input register of the marker, so every output
  // describes the pair that the sample input register holds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      pair_index <= 11'd0;
      frame_number <= 16'd0;
      running <= 1'b0;
    end else begin
      frame_start <= frame_marker;
      if (frame_marker) begin
        pair_index <= 11'd0;
        running <= 1'b1;
      end else begin
        pair_index <= pair_index + 11'd1;
      end
      if (frame_marker && running) begin
        frame_number <= frame_number + 16'd1;
      end
    end
  end

endmodule
