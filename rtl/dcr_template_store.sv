// Template taps of one echo
module dcr_template_store
  import dcr_channel_pkg::*;
(
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [5:0]  write_index,
  input  logic [11:0] write_data,
  input  logic [4:0]  read_pair,
  output logic [11:0] tap_even,
  output logic [11:0] tap_odd
);

  logic        store_clk;
  logic [11:0] taps [TEMPLATE_TAPS];

  dcr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (store_clk)
  );

  // Taps have no reset and keep their values across a stop
  always_ff @(posedge store_clk) begin
    for (int tap = 0; tap < TEMPLATE_TAPS; tap++) begin
      if (write_enable && write_index == 6'(tap)) begin
        taps[tap] <= write_data;
      end
    end
  end

  assign tap_even = taps[{read_pair, 1'b0}];
  assign tap_odd = taps[{read_pair, 1'b1}];

endmodule
