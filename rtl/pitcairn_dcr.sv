// Pitcairn-DCR top level
// Four channel partitions with their slices and coarse searches, the register
// file on cfg_clk and the stream output on core_clk.
module pitcairn_dcr (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        ch_clk0,
  input  logic        ch_clk1,
  input  logic        ch_clk2,
  input  logic        ch_clk3,
  input  logic        rst_n,

  input  logic [23:0] fe0_sample,
  input  logic        fe0_frame,
  output logic [9:0]  fe0_phase0,
  output logic [9:0]  fe0_phase1,

  input  logic [23:0] fe1_sample,
  input  logic        fe1_frame,
  output logic [9:0]  fe1_phase0,
  output logic [9:0]  fe1_phase1,

  input  logic [23:0] fe2_sample,
  input  logic        fe2_frame,
  output logic [9:0]  fe2_phase0,
  output logic [9:0]  fe2_phase1,

  input  logic [23:0] fe3_sample,
  input  logic        fe3_frame,
  output logic [9:0]  fe3_phase0,
  output logic [9:0]  fe3_phase1,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [47:0] scan_in,
  output logic [47:0] scan_out
);

  logic        core_rst_n;
  logic        cfg_rst_n;

  // Per-channel nets, indexed by channel
  logic [3:0]  ch_clk;
  logic [3:0]  partition_clk;
  logic [3:0]  partition_rst_n;
  logic [3:0]  stop_req;
  logic [3:0]  stat_idle;
  logic [3:0]  env_valid;
  logic [3:0]  env_first;
  logic [10:0] env_data [4];
  logic [3:0]  res_valid;
  logic [3:0]  res_last;
  logic [31:0] res_data [4];
  logic [3:0]  res_ready;
  logic [3:0]  place_valid;
  logic [1:0]  place_en [4];
  logic [11:0] place_pos0 [4];
  logic [11:0] place_pos1 [4];
  logic [3:0]  tmpl_valid;
  logic [3:0]  tmpl_echo;
  logic [5:0]  tmpl_index [4];
  logic [11:0] tmpl_data [4];
  logic [7:0]  partition_scan_out [4];

  logic [3:0]  stop_request;
  logic [3:0]  stopped;
  logic [3:0]  template_start;
  logic        template_echo;
  logic [5:0]  template_index;
  logic [11:0] template_data;
  logic [3:0]  template_idle;
  logic [3:0]  template_done;

  logic [1:0]  setting_echo_en [4];
  logic [2:0]  setting_dither [4];
  logic [3:0]  setting_err_shift [4];
  logic [7:0]  setting_kp [4];
  logic [7:0]  setting_ki [4];
  logic [12:0] setting_accum [4];
  logic [5:0]  setting_search_frames [4];
  logic [7:0]  setting_search_distance [4];
  logic [15:0] setting_search_threshold [4];

  logic [3:0]  envelope_valid;
  logic [3:0]  envelope_first;
  logic [10:0] envelope_value [4];
  logic [3:0]  envelope_pop;
  logic [3:0]  placement_valid;
  logic [25:0] placement_data [4];
  logic [3:0]  placement_ready;
  logic [1:0]  placed [4];
  logic [3:0]  result_valid;
  logic [3:0]  result_last;
  logic [31:0] result_data [4];
  logic [3:0]  result_pop;

  logic        stream_valid;
  logic        stream_last;
  logic [31:0] stream_data;
  logic        stream_ready;

  assign ch_clk = {ch_clk3, ch_clk2, ch_clk1, ch_clk0};

  // Domain resets
  dcr_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  dcr_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (cfg_rst_n)
  );

  // Registers
  dcr_register_file u_regs (
    .clk                  (cfg_clk),
    .rst_n                (cfg_rst_n),
    .test_mode            (test_mode),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .stopped              (stopped),
    .placed               (placed),
    .stop_request         (stop_request),
    .template_start       (template_start),
    .template_echo        (template_echo),
    .template_index       (template_index),
    .template_data        (template_data),
    .template_idle        (template_idle),
    .template_done        (template_done),
    .set_echo_en          (setting_echo_en),
    .set_dither           (setting_dither),
    .set_err_shift        (setting_err_shift),
    .set_kp               (setting_kp),
    .set_ki               (setting_ki),
    .set_accum            (setting_accum),
    .set_search_frames    (setting_search_frames),
    .set_search_distance  (setting_search_distance),
    .set_search_threshold (setting_search_threshold)
  );

  // Channel 0
  dcr_channel_slice u_slice0 (
    .ch_clk          (ch_clk[0]),
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .test_mode       (test_mode),
    .partition_clk   (partition_clk[0]),
    .partition_rst_n (partition_rst_n[0]),
    .stop_req        (stop_req[0]),
    .stat_idle       (stat_idle[0]),
    .env_valid       (env_valid[0]),
    .env_first       (env_first[0]),
    .env_data        (env_data[0]),
    .res_valid       (res_valid[0]),
    .res_last        (res_last[0]),
    .res_data        (res_data[0]),
    .res_ready       (res_ready[0]),
    .place_valid     (place_valid[0]),
    .place_en        (place_en[0]),
    .place_pos0      (place_pos0[0]),
    .place_pos1      (place_pos1[0]),
    .tmpl_valid      (tmpl_valid[0]),
    .tmpl_echo       (tmpl_echo[0]),
    .tmpl_index      (tmpl_index[0]),
    .tmpl_data       (tmpl_data[0]),
    .stop_request    (stop_request[0]),
    .stopped         (stopped[0]),
    .template_start  (template_start[0]),
    .template_echo   (template_echo),
    .template_index  (template_index),
    .template_data   (template_data),
    .template_idle   (template_idle[0]),
    .template_done   (template_done[0]),
    .envelope_valid  (envelope_valid[0]),
    .envelope_first  (envelope_first[0]),
    .envelope_value  (envelope_value[0]),
    .envelope_pop    (envelope_pop[0]),
    .placement_valid (placement_valid[0]),
    .placement_data  (placement_data[0]),
    .placement_ready (placement_ready[0]),
    .result_valid    (result_valid[0]),
    .result_last     (result_last[0]),
    .result_data     (result_data[0]),
    .result_pop      (result_pop[0])
  );

  dcr_channel u_ch0 (
    .ch_clk        (partition_clk[0]),
    .rst_n         (partition_rst_n[0]),
    .fe_sample     (fe0_sample),
    .fe_frame      (fe0_frame),
    .fe_phase0     (fe0_phase0),
    .fe_phase1     (fe0_phase1),
    .stop_req      (stop_req[0]),
    .stat_idle     (stat_idle[0]),
    .env_valid     (env_valid[0]),
    .env_first     (env_first[0]),
    .env_data      (env_data[0]),
    .res_valid     (res_valid[0]),
    .res_last      (res_last[0]),
    .res_data      (res_data[0]),
    .res_ready     (res_ready[0]),
    .place_valid   (place_valid[0]),
    .place_en      (place_en[0]),
    .place_pos0    (place_pos0[0]),
    .place_pos1    (place_pos1[0]),
    .tmpl_valid    (tmpl_valid[0]),
    .tmpl_echo     (tmpl_echo[0]),
    .tmpl_index    (tmpl_index[0]),
    .tmpl_data     (tmpl_data[0]),
    .set_echo_en   (setting_echo_en[0]),
    .set_dither    (setting_dither[0]),
    .set_err_shift (setting_err_shift[0]),
    .set_kp        (setting_kp[0]),
    .set_ki        (setting_ki[0]),
    .set_accum     (setting_accum[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (partition_scan_out[0])
  );

  dcr_coarse_search u_search0 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .stop_request     (stop_request[0]),
    .echo_enable      (setting_echo_en[0]),
    .search_frames    (setting_search_frames[0]),
    .search_distance  (setting_search_distance[0]),
    .search_threshold (setting_search_threshold[0]),
    .envelope_valid   (envelope_valid[0]),
    .envelope_first   (envelope_first[0]),
    .envelope_value   (envelope_value[0]),
    .envelope_pop     (envelope_pop[0]),
    .placement_valid  (placement_valid[0]),
    .placement_data   (placement_data[0]),
    .placement_ready  (placement_ready[0]),
    .placed           (placed[0])
  );

  // Channel 1
  dcr_channel_slice u_slice1 (
    .ch_clk          (ch_clk[1]),
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .test_mode       (test_mode),
    .partition_clk   (partition_clk[1]),
    .partition_rst_n (partition_rst_n[1]),
    .stop_req        (stop_req[1]),
    .stat_idle       (stat_idle[1]),
    .env_valid       (env_valid[1]),
    .env_first       (env_first[1]),
    .env_data        (env_data[1]),
    .res_valid       (res_valid[1]),
    .res_last        (res_last[1]),
    .res_data        (res_data[1]),
    .res_ready       (res_ready[1]),
    .place_valid     (place_valid[1]),
    .place_en        (place_en[1]),
    .place_pos0      (place_pos0[1]),
    .place_pos1      (place_pos1[1]),
    .tmpl_valid      (tmpl_valid[1]),
    .tmpl_echo       (tmpl_echo[1]),
    .tmpl_index      (tmpl_index[1]),
    .tmpl_data       (tmpl_data[1]),
    .stop_request    (stop_request[1]),
    .stopped         (stopped[1]),
    .template_start  (template_start[1]),
    .template_echo   (template_echo),
    .template_index  (template_index),
    .template_data   (template_data),
    .template_idle   (template_idle[1]),
    .template_done   (template_done[1]),
    .envelope_valid  (envelope_valid[1]),
    .envelope_first  (envelope_first[1]),
    .envelope_value  (envelope_value[1]),
    .envelope_pop    (envelope_pop[1]),
    .placement_valid (placement_valid[1]),
    .placement_data  (placement_data[1]),
    .placement_ready (placement_ready[1]),
    .result_valid    (result_valid[1]),
    .result_last     (result_last[1]),
    .result_data     (result_data[1]),
    .result_pop      (result_pop[1])
  );

  dcr_channel u_ch1 (
    .ch_clk        (partition_clk[1]),
    .rst_n         (partition_rst_n[1]),
    .fe_sample     (fe1_sample),
    .fe_frame      (fe1_frame),
    .fe_phase0     (fe1_phase0),
    .fe_phase1     (fe1_phase1),
    .stop_req      (stop_req[1]),
    .stat_idle     (stat_idle[1]),
    .env_valid     (env_valid[1]),
    .env_first     (env_first[1]),
    .env_data      (env_data[1]),
    .res_valid     (res_valid[1]),
    .res_last      (res_last[1]),
    .res_data      (res_data[1]),
    .res_ready     (res_ready[1]),
    .place_valid   (place_valid[1]),
    .place_en      (place_en[1]),
    .place_pos0    (place_pos0[1]),
    .place_pos1    (place_pos1[1]),
    .tmpl_valid    (tmpl_valid[1]),
    .tmpl_echo     (tmpl_echo[1]),
    .tmpl_index    (tmpl_index[1]),
    .tmpl_data     (tmpl_data[1]),
    .set_echo_en   (setting_echo_en[1]),
    .set_dither    (setting_dither[1]),
    .set_err_shift (setting_err_shift[1]),
    .set_kp        (setting_kp[1]),
    .set_ki        (setting_ki[1]),
    .set_accum     (setting_accum[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (partition_scan_out[1])
  );

  dcr_coarse_search u_search1 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .stop_request     (stop_request[1]),
    .echo_enable      (setting_echo_en[1]),
    .search_frames    (setting_search_frames[1]),
    .search_distance  (setting_search_distance[1]),
    .search_threshold (setting_search_threshold[1]),
    .envelope_valid   (envelope_valid[1]),
    .envelope_first   (envelope_first[1]),
    .envelope_value   (envelope_value[1]),
    .envelope_pop     (envelope_pop[1]),
    .placement_valid  (placement_valid[1]),
    .placement_data   (placement_data[1]),
    .placement_ready  (placement_ready[1]),
    .placed           (placed[1])
  );

  // Channel 2
  dcr_channel_slice u_slice2 (
    .ch_clk          (ch_clk[2]),
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .test_mode       (test_mode),
    .partition_clk   (partition_clk[2]),
    .partition_rst_n (partition_rst_n[2]),
    .stop_req        (stop_req[2]),
    .stat_idle       (stat_idle[2]),
    .env_valid       (env_valid[2]),
    .env_first       (env_first[2]),
    .env_data        (env_data[2]),
    .res_valid       (res_valid[2]),
    .res_last        (res_last[2]),
    .res_data        (res_data[2]),
    .res_ready       (res_ready[2]),
    .place_valid     (place_valid[2]),
    .place_en        (place_en[2]),
    .place_pos0      (place_pos0[2]),
    .place_pos1      (place_pos1[2]),
    .tmpl_valid      (tmpl_valid[2]),
    .tmpl_echo       (tmpl_echo[2]),
    .tmpl_index      (tmpl_index[2]),
    .tmpl_data       (tmpl_data[2]),
    .stop_request    (stop_request[2]),
    .stopped         (stopped[2]),
    .template_start  (template_start[2]),
    .template_echo   (template_echo),
    .template_index  (template_index),
    .template_data   (template_data),
    .template_idle   (template_idle[2]),
    .template_done   (template_done[2]),
    .envelope_valid  (envelope_valid[2]),
    .envelope_first  (envelope_first[2]),
    .envelope_value  (envelope_value[2]),
    .envelope_pop    (envelope_pop[2]),
    .placement_valid (placement_valid[2]),
    .placement_data  (placement_data[2]),
    .placement_ready (placement_ready[2]),
    .result_valid    (result_valid[2]),
    .result_last     (result_last[2]),
    .result_data     (result_data[2]),
    .result_pop      (result_pop[2])
  );

  dcr_channel u_ch2 (
    .ch_clk        (partition_clk[2]),
    .rst_n         (partition_rst_n[2]),
    .fe_sample     (fe2_sample),
    .fe_frame      (fe2_frame),
    .fe_phase0     (fe2_phase0),
    .fe_phase1     (fe2_phase1),
    .stop_req      (stop_req[2]),
    .stat_idle     (stat_idle[2]),
    .env_valid     (env_valid[2]),
    .env_first     (env_first[2]),
    .env_data      (env_data[2]),
    .res_valid     (res_valid[2]),
    .res_last      (res_last[2]),
    .res_data      (res_data[2]),
    .res_ready     (res_ready[2]),
    .place_valid   (place_valid[2]),
    .place_en      (place_en[2]),
    .place_pos0    (place_pos0[2]),
    .place_pos1    (place_pos1[2]),
    .tmpl_valid    (tmpl_valid[2]),
    .tmpl_echo     (tmpl_echo[2]),
    .tmpl_index    (tmpl_index[2]),
    .tmpl_data     (tmpl_data[2]),
    .set_echo_en   (setting_echo_en[2]),
    .set_dither    (setting_dither[2]),
    .set_err_shift (setting_err_shift[2]),
    .set_kp        (setting_kp[2]),
    .set_ki        (setting_ki[2]),
    .set_accum     (setting_accum[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (partition_scan_out[2])
  );

  dcr_coarse_search u_search2 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .stop_request     (stop_request[2]),
    .echo_enable      (setting_echo_en[2]),
    .search_frames    (setting_search_frames[2]),
    .search_distance  (setting_search_distance[2]),
    .search_threshold (setting_search_threshold[2]),
    .envelope_valid   (envelope_valid[2]),
    .envelope_first   (envelope_first[2]),
    .envelope_value   (envelope_value[2]),
    .envelope_pop     (envelope_pop[2]),
    .placement_valid  (placement_valid[2]),
    .placement_data   (placement_data[2]),
    .placement_ready  (placement_ready[2]),
    .placed           (placed[2])
  );

  // Channel 3
  dcr_channel_slice u_slice3 (
    .ch_clk          (ch_clk[3]),
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .test_mode       (test_mode),
    .partition_clk   (partition_clk[3]),
    .partition_rst_n (partition_rst_n[3]),
    .stop_req        (stop_req[3]),
    .stat_idle       (stat_idle[3]),
    .env_valid       (env_valid[3]),
    .env_first       (env_first[3]),
    .env_data        (env_data[3]),
    .res_valid       (res_valid[3]),
    .res_last        (res_last[3]),
    .res_data        (res_data[3]),
    .res_ready       (res_ready[3]),
    .place_valid     (place_valid[3]),
    .place_en        (place_en[3]),
    .place_pos0      (place_pos0[3]),
    .place_pos1      (place_pos1[3]),
    .tmpl_valid      (tmpl_valid[3]),
    .tmpl_echo       (tmpl_echo[3]),
    .tmpl_index      (tmpl_index[3]),
    .tmpl_data       (tmpl_data[3]),
    .stop_request    (stop_request[3]),
    .stopped         (stopped[3]),
    .template_start  (template_start[3]),
    .template_echo   (template_echo),
    .template_index  (template_index),
    .template_data   (template_data),
    .template_idle   (template_idle[3]),
    .template_done   (template_done[3]),
    .envelope_valid  (envelope_valid[3]),
    .envelope_first  (envelope_first[3]),
    .envelope_value  (envelope_value[3]),
    .envelope_pop    (envelope_pop[3]),
    .placement_valid (placement_valid[3]),
    .placement_data  (placement_data[3]),
    .placement_ready (placement_ready[3]),
    .result_valid    (result_valid[3]),
    .result_last     (result_last[3]),
    .result_data     (result_data[3]),
    .result_pop      (result_pop[3])
  );

  dcr_channel u_ch3 (
    .ch_clk        (partition_clk[3]),
    .rst_n         (partition_rst_n[3]),
    .fe_sample     (fe3_sample),
    .fe_frame      (fe3_frame),
    .fe_phase0     (fe3_phase0),
    .fe_phase1     (fe3_phase1),
    .stop_req      (stop_req[3]),
    .stat_idle     (stat_idle[3]),
    .env_valid     (env_valid[3]),
    .env_first     (env_first[3]),
    .env_data      (env_data[3]),
    .res_valid     (res_valid[3]),
    .res_last      (res_last[3]),
    .res_data      (res_data[3]),
    .res_ready     (res_ready[3]),
    .place_valid   (place_valid[3]),
    .place_en      (place_en[3]),
    .place_pos0    (place_pos0[3]),
    .place_pos1    (place_pos1[3]),
    .tmpl_valid    (tmpl_valid[3]),
    .tmpl_echo     (tmpl_echo[3]),
    .tmpl_index    (tmpl_index[3]),
    .tmpl_data     (tmpl_data[3]),
    .set_echo_en   (setting_echo_en[3]),
    .set_dither    (setting_dither[3]),
    .set_err_shift (setting_err_shift[3]),
    .set_kp        (setting_kp[3]),
    .set_ki        (setting_ki[3]),
    .set_accum     (setting_accum[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (partition_scan_out[3])
  );

  dcr_coarse_search u_search3 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .stop_request     (stop_request[3]),
    .echo_enable      (setting_echo_en[3]),
    .search_frames    (setting_search_frames[3]),
    .search_distance  (setting_search_distance[3]),
    .search_threshold (setting_search_threshold[3]),
    .envelope_valid   (envelope_valid[3]),
    .envelope_first   (envelope_first[3]),
    .envelope_value   (envelope_value[3]),
    .envelope_pop     (envelope_pop[3]),
    .placement_valid  (placement_valid[3]),
    .placement_data   (placement_data[3]),
    .placement_ready  (placement_ready[3]),
    .placed           (placed[3])
  );

  // Stream output
  dcr_stream_arbiter u_stream (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_data  (result_data),
    .result_pop   (result_pop),
    .out_valid    (stream_valid),
    .out_last     (stream_last),
    .out_data     (stream_data),
    .out_ready    (stream_ready)
  );

  dcr_skid_buffer #(
    .WIDTH (33)
  ) u_skid (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (stream_valid),
    .in_data   ({stream_last, stream_data}),
    .in_ready  (stream_ready),
    .out_valid (m_axis_tvalid),
    .out_data  ({m_axis_tlast, m_axis_tdata}),
    .out_ready (m_axis_tready)
  );

  // Scan outputs
  // The top's own chains [47:32] are stitched at scan insertion and tie low
  // until then. Every bit is held low outside test mode.
  assign scan_out[31:0] = {partition_scan_out[3], partition_scan_out[2], partition_scan_out[1], partition_scan_out[0]} & {32{test_mode}};
  assign scan_out[47:32] = '0;

endmodule
