// Four-state check: no control output of pitcairn_dcr is unknown after the chip reset
`timescale 1ns/1ps
module x_after_reset_tb;

  logic        core_clk = 0;
  logic        cfg_clk = 0;
  logic [3:0]  ch_clk = 0;
  logic        rst_n = 0;
  logic [23:0] fe_sample = 0;
  logic [3:0]  fe_frame = 0;
  logic [9:0]  phase [8];

  logic [11:0] awaddr = 0;
  logic        awvalid = 0;
  logic        awready;
  logic [31:0] wdata = 0;
  logic [3:0]  wstrb = 0;
  logic        wvalid = 0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic [11:0] araddr = 0;
  logic        arvalid = 0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic [31:0] tdata;
  logic        tvalid;
  logic        tlast;
  logic [47:0] scan_out;

  int unsigned failures = 0;
  int unsigned checks = 0;

  // core_clk and cfg_clk rise together
  always begin
    #3.75 core_clk = 1;
    cfg_clk = ~cfg_clk;
    #3.75 core_clk = 0;
  end

  // Channel clocks at the ends of their tolerance, each with its own phase
  initial begin #0.9; forever begin ch_clk[0] = 1; #3.7495; ch_clk[0] = 0; #3.7495; end end
  initial begin #2.3; forever begin ch_clk[1] = 1; #3.7500; ch_clk[1] = 0; #3.7500; end end
  initial begin #4.1; forever begin ch_clk[2] = 1; #3.7505; ch_clk[2] = 0; #3.7505; end end
  initial begin #6.2; forever begin ch_clk[3] = 1; #3.7500; ch_clk[3] = 0; #3.7500; end end

  // Frame markers every 1,336 pairs on every channel
  int pair [4] = '{0, 0, 0, 0};
  for (genvar c = 0; c < 4; c++) begin : g_front_end
    always @(negedge ch_clk[c]) begin
      pair[c] = (pair[c] + 1) % 1336;
      fe_frame[c] <= (pair[c] == 100 + 200 * c);
    end
  end

  pitcairn_dcr dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .ch_clk0        (ch_clk[0]),
    .ch_clk1        (ch_clk[1]),
    .ch_clk2        (ch_clk[2]),
    .ch_clk3        (ch_clk[3]),
    .rst_n          (rst_n),
    .fe0_sample     (fe_sample),
    .fe0_frame      (fe_frame[0]),
    .fe0_phase0     (phase[0]),
    .fe0_phase1     (phase[1]),
    .fe1_sample     (fe_sample),
    .fe1_frame      (fe_frame[1]),
    .fe1_phase0     (phase[2]),
    .fe1_phase1     (phase[3]),
    .fe2_sample     (fe_sample),
    .fe2_frame      (fe_frame[2]),
    .fe2_phase0     (phase[4]),
    .fe2_phase1     (phase[5]),
    .fe3_sample     (fe_sample),
    .fe3_frame      (fe_frame[3]),
    .fe3_phase0     (phase[6]),
    .fe3_phase1     (phase[7]),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (1'b1),
    .m_axis_tdata   (tdata),
    .m_axis_tvalid  (tvalid),
    .m_axis_tlast   (tlast),
    .m_axis_tready  (1'b1),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (48'd0),
    .scan_out       (scan_out)
  );

  task automatic check(input bit unknown, input string name);
    checks++;
    if (unknown) begin
      failures++;
      if (failures <= 20) $display("ERROR %0t ns: %s is unknown", $realtime, name);
    end
  endtask

  bit checking = 0;

  // Sampled half a cycle after the edges of core_clk and cfg_clk
  always @(negedge core_clk) begin
    if (checking) begin
      check($isunknown(awready), "s_axil_awready");
      check($isunknown(wready), "s_axil_wready");
      check($isunknown(bvalid), "s_axil_bvalid");
      check($isunknown(arready), "s_axil_arready");
      check($isunknown(rvalid), "s_axil_rvalid");
      if (bvalid === 1'b1) check($isunknown(bresp), "s_axil_bresp");
      if (rvalid === 1'b1) check($isunknown(rresp) || $isunknown(rdata), "s_axil_rresp or s_axil_rdata");
      check($isunknown(tvalid), "m_axis_tvalid");
      check($isunknown(tlast), "m_axis_tlast");
      if (tvalid === 1'b1) check($isunknown(tdata), "m_axis_tdata");
      check($isunknown(scan_out), "scan_out");
      for (int i = 0; i < 8; i++) check($isunknown(phase[i]), $sformatf("fe%0d_phase%0d", i / 2, i % 2));
    end
  end

  initial begin
    // Minimum-length chip reset, then every domain released
    #5.0;
    rst_n = 0;
    #60.0;
    rst_n = 1;
    repeat (6) @(posedge cfg_clk);
    checking = 1;

    // One register read while the channels come out of reset
    @(negedge cfg_clk);
    araddr = 12'h004;
    arvalid = 1;
    @(posedge cfg_clk);
    while (!arready) @(posedge cfg_clk);
    @(negedge cfg_clk);
    arvalid = 0;

    // Two frames of every channel
    repeat (3000) @(posedge core_clk);
    for (int i = 0; i < 8; i++) begin
      if (phase[i] !== 10'd512) begin
        failures++;
        $display("ERROR fe%0d_phase%0d is %b after reset, expected 512", i / 2, i % 2, phase[i]);
      end
    end
    if (scan_out !== 48'd0) begin
      failures++;
      $display("ERROR scan_out is %h with test_mode low", scan_out);
    end

    if (failures != 0) $fatal(1, "X CHECK FAIL (%0d of %0d checks)", failures, checks);
    $display("X CHECK PASS (%0d checks)", checks);
    $finish;
  end

endmodule
