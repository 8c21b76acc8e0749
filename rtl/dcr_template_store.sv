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

  logic [11:0] taps [TEMPLATE_TAPS];

  // One clock gate per tap, so the taps need no hold multiplexers. Taps have
  // no reset and keep their values across a stop.
  for (genvar tap = 0; tap < TEMPLATE_TAPS; tap++) begin : g_tap
    logic        tap_clk;
    logic [11:0] tap_value;

    dcr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable && write_index == 6'(tap)),
      .test_enable (test_mode),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      tap_value <= write_data;
    end

    assign taps[tap] = tap_value;
  end

  assign tap_even = taps[{read_pair, 1'b0}];
  assign tap_odd = taps[{read_pair, 1'b1}];

endmodule
