// Free-running clock with its own period and start phase
`timescale 1ns/1ps
module dcr_tb_clock (
  input  logic enable,
  input  int   high_ps,
  input  int   low_ps,
  input  int   start_ps,
  output logic clk
);

  initial begin
    clk = 1'b0;
    wait (enable);
    #(start_ps / 1000.0);
    forever begin
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #(low_ps / 1000.0);
    end
  end

endmodule
