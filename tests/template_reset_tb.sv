// A chip reset during a template tap write must never change a tap that the write did not address
`timescale 1ns/1ps
module template_reset_tb;

  localparam int TAPS = 64;
  localparam int ADDRESSED = 37;
  localparam logic [11:0] NEW_TAP = 12'h5A3;

  logic        ch_clk = 0;
  logic        rst_n = 0;
  logic        tmpl_valid = 0;
  logic        tmpl_echo = 0;
  logic [5:0]  tmpl_index = 0;
  logic [11:0] tmpl_data = 0;
  logic [9:0]  phase0;
  logic [9:0]  phase1;
  logic        stat_idle;
  logic        env_valid;
  logic        env_first;
  logic [10:0] env_data;
  logic        res_valid;
  logic        res_last;
  logic [31:0] res_data;
  logic [7:0]  scan_out;

  always #3.75 ch_clk = ~ch_clk;

  dcr_channel dut (
    .ch_clk      (ch_clk),
    .rst_n       (rst_n),
    .fe_sample   (24'd0),
    .fe_frame    (1'b0),
    .fe_phase0   (phase0),
    .fe_phase1   (phase1),
    .stop_req    (1'b0),
    .stat_idle   (stat_idle),
    .env_valid   (env_valid),
    .env_first   (env_first),
    .env_data    (env_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_ready   (1'b1),
    .place_valid (1'b0),
    .place_en    (2'b00),
    .place_pos0  (12'd0),
    .place_pos1  (12'd0),
    .tmpl_valid  (tmpl_valid),
    .tmpl_echo   (tmpl_echo),
    .tmpl_index  (tmpl_index),
    .tmpl_data   (tmpl_data),
    .set_echo_en (2'b01),
    .set_dither  (3'd2),
    .set_err_shift (4'd8),
    .set_kp      (8'd16),
    .set_ki      (8'd4),
    .set_accum   (13'd4),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  int unsigned failures = 0;
  logic [11:0] loaded [2][TAPS];

  function automatic logic [11:0] stored(input int echo, input int tap);
    return echo ? dut.u_tracker1.u_template.taps[tap] : dut.u_tracker0.u_template.taps[tap];
  endfunction

  task automatic write_tap(input int echo, input int tap, input logic [11:0] value);
    @(negedge ch_clk);
    tmpl_valid = 1;
    tmpl_echo = echo[0];
    tmpl_index = tap[5:0];
    tmpl_data = value;
    @(negedge ch_clk);
    tmpl_valid = 0;
  endtask

  // Tap 0 of both echoes is non-zero and differs from the new tap, so a write of a cleared
  // index, of cleared data or of both always shows
  task automatic load_templates();
    for (int echo = 0; echo < 2; echo++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        loaded[echo][tap] = 12'((echo ? 12'h901 : 12'h181) + 37 * tap);
        write_tap(echo, tap, loaded[echo][tap]);
      end
    end
    repeat (2) @(negedge ch_clk);
    for (int echo = 0; echo < 2; echo++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (stored(echo, tap) !== loaded[echo][tap]) begin
          failures++;
          $display("ERROR load: echo %0d tap %0d holds %h, written %h", echo, tap, stored(echo, tap), loaded[echo][tap]);
        end
      end
    end
  endtask

  // Registers named in late_registers keep their value through the rising edge that follows the
  // reset assertion, emulating a reset tree that reaches them after the others. The valid bit is
  // always among them, since only a write still enabled at that edge can do harm.
  task automatic reset_during_write(input string name, input bit echo_late, input bit index_late, input bit data_late);
    int changed;
    logic [11:0] value;

    @(negedge ch_clk);
    tmpl_valid = 1;
    tmpl_echo = 1;
    tmpl_index = ADDRESSED;
    tmpl_data = NEW_TAP;

    @(posedge ch_clk);
    #0.5;
    if (dut.template_valid_q !== 1'b1 || dut.template_echo_q !== 1'b1 || dut.template_index_q !== 6'(ADDRESSED)) begin
      failures++;
      $display("ERROR %s: the partition did not register the tap write, nothing was tested", name);
    end

    @(negedge ch_clk);
    tmpl_valid = 0;
    #0.5;
    force dut.template_valid_q = 1'b1;
    if (echo_late) force dut.template_echo_q = 1'b1;
    if (index_late) force dut.template_index_q = 6'(ADDRESSED);
    if (data_late) force dut.template_data_q = NEW_TAP;
    rst_n = 0;

    // The late reset arrives just after the edge. Forcing the valid bit low before its release
    // leaves it at its reset value, where a bare release would keep the forced 1 until the next edge.
    @(posedge ch_clk);
    #0.5;
    force dut.template_valid_q = 1'b0;
    release dut.template_valid_q;
    release dut.template_echo_q;
    release dut.template_index_q;
    release dut.template_data_q;
    if (dut.template_valid_q !== 1'b0) begin
      failures++;
      $display("ERROR %s: template_valid_q is %b after its late reset", name, dut.template_valid_q);
    end

    repeat (4) @(negedge ch_clk);
    rst_n = 1;
    repeat (4) @(negedge ch_clk);

    changed = 0;
    for (int echo = 0; echo < 2; echo++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        value = stored(echo, tap);
        if (echo == 1 && tap == ADDRESSED && (value === loaded[1][tap] || value === NEW_TAP)) continue;
        if (value !== loaded[echo][tap]) begin
          changed++;
          failures++;
          $display("ERROR %s: echo %0d tap %0d holds %h, loaded %h", name, echo, tap, value, loaded[echo][tap]);
        end
      end
    end
    $display("INFO %s: %0d taps changed that the write did not allow", name, changed);
  endtask

  initial begin
    #20.0;
    @(negedge ch_clk);
    rst_n = 1;

    load_templates();
    reset_during_write("echo register cleared first", 0, 0, 0);
    load_templates();
    reset_during_write("index and data registers cleared first", 1, 0, 0);
    load_templates();
    reset_during_write("index register cleared first", 1, 0, 1);
    load_templates();
    reset_during_write("data register cleared first", 1, 1, 0);

    if (failures != 0) $fatal(1, "TEMPLATE RESET FAIL (%0d taps or steps)", failures);
    $display("TEMPLATE RESET PASS");
    $finish;
  end

endmodule
