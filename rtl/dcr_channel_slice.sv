// Top-level logic of one channel above its partition
// We hold the root clock gate, the stop controller, both channel reset
// synchronizers and every crossing between the channel clock and the core and
// cfg clocks. Each crossing is reset by the chip reset alone, never by a stop.
module dcr_channel_slice (
  input  logic        ch_clk,
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_mode,

  output logic        partition_clk,
  output logic        partition_rst_n,
  output logic        stop_req,
  input  logic        stat_idle,
  input  logic        env_valid,
  input  logic        env_first,
  input  logic [10:0] env_data,
  input  logic        res_valid,
  input  logic        res_last,
  input  logic [31:0] res_data,
  output logic        res_ready,
  output logic        place_valid,
  output logic [1:0]  place_en,
  output logic [11:0] place_pos0,
  output logic [11:0] place_pos1,
  output logic        tmpl_valid,
  output logic        tmpl_echo,
  output logic [5:0]  tmpl_index,
  output logic [11:0] tmpl_data,

  input  logic        stop_request,
  output logic        stopped,
  input  logic        template_start,
  input  logic        template_echo,
  input  logic [5:0]  template_index,
  input  logic [11:0] template_data,
  output logic        template_idle,
  output logic        template_done,

  output logic        envelope_valid,
  output logic        envelope_first,
  output logic [10:0] envelope_value,
  input  logic        envelope_pop,
  input  logic        placement_valid,
  input  logic [25:0] placement_data,
  output logic        placement_ready,
  output logic        result_valid,
  output logic        result_last,
  output logic [31:0] result_data,
  input  logic        result_pop
);

  logic        free_rst_n;
  logic        gate_enable;
  logic        reset_request;
  logic        stop_ack;
  logic        running;
  logic        gated_reset_source_n;
  logic        crossings_idle;
  logic        envelope_empty;
  logic        envelope_ready;
  logic        result_empty;
  logic        template_ch_idle;
  logic        placement_empty;
  logic        placement_read_valid;
  logic [25:0] placement_read_data;

  // Channel resets
  dcr_reset_sync u_free_reset (
    .clk         (ch_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (free_rst_n)
  );

  assign gated_reset_source_n = rst_n & ~reset_request;

  dcr_reset_sync u_gated_reset (
    .clk         (partition_clk),
    .async_rst_n (gated_reset_source_n),
    .test_mode   (test_mode),
    .sync_rst_n  (partition_rst_n)
  );

  // Root gate and stop sequencing
  dcr_clock_gate u_clock_gate (
    .clk         (ch_clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (partition_clk)
  );

  assign crossings_idle = envelope_empty & result_empty & template_ch_idle;

  dcr_stop_controller u_stop (
    .clk            (ch_clk),
    .rst_n          (free_rst_n),
    .stop_request   (stop_request),
    .partition_idle (stat_idle),
    .crossings_idle (crossings_idle),
    .gate_enable    (gate_enable),
    .reset_request  (reset_request),
    .stop_ack       (stop_ack),
    .partition_stop (stop_req),
    .running        (running)
  );

  dcr_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (stop_ack),
    .sync_out (stopped)
  );

  // Envelope to core
  // The core reads every envelope value as it arrives, so the write side
  // never sees the FIFO full and its ready is not used.
  dcr_async_fifo #(
    .WIDTH (12),
    .DEPTH (8)
  ) u_env_fifo (
    .write_clk   (ch_clk),
    .write_rst_n (free_rst_n),
    .write_valid (env_valid),
    .write_data  ({env_first, env_data}),
    .write_ready (envelope_ready),
    .write_empty (envelope_empty),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_valid  (envelope_valid),
    .read_data   ({envelope_first, envelope_value}),
    .read_pop    (envelope_pop)
  );

  // Record words to core
  dcr_async_fifo #(
    .WIDTH (33),
    .DEPTH (16)
  ) u_result_fifo (
    .write_clk   (ch_clk),
    .write_rst_n (free_rst_n),
    .write_valid (res_valid),
    .write_data  ({res_last, res_data}),
    .write_ready (res_ready),
    .write_empty (result_empty),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_valid  (result_valid),
    .read_data   ({result_last, result_data}),
    .read_pop    (result_pop)
  );

  // Placement from core
  dcr_async_fifo #(
    .WIDTH (26),
    .DEPTH (4)
  ) u_place_fifo (
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_valid (placement_valid),
    .write_data  (placement_data),
    .write_ready (placement_ready),
    .write_empty (placement_empty),
    .read_clk    (ch_clk),
    .read_rst_n  (free_rst_n),
    .read_valid  (placement_read_valid),
    .read_data   (placement_read_data),
    .read_pop    (placement_read_valid)
  );

  // Every placement is taken, and only passed on while the channel runs
  always_ff @(posedge ch_clk or negedge free_rst_n) begin
    if (!free_rst_n) begin
      place_valid <= 1'b0;
      place_en <= '0;
      place_pos1 <= '0;
      place_pos0 <= '0;
    end else begin
      place_valid <= placement_read_valid & running;
      if (placement_read_valid) begin
        place_en <= placement_read_data[25:24];
        place_pos1 <= placement_read_data[23:12];
        place_pos0 <= placement_read_data[11:0];
      end
    end
  end

  // Template taps
  dcr_template_bridge u_template (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .start       (template_start),
    .start_echo  (template_echo),
    .start_index (template_index),
    .start_data  (template_data),
    .idle        (template_idle),
    .done        (template_done),
    .ch_clk      (ch_clk),
    .ch_rst_n    (free_rst_n),
    .ch_idle     (template_ch_idle),
    .tmpl_valid  (tmpl_valid),
    .tmpl_echo   (tmpl_echo),
    .tmpl_index  (tmpl_index),
    .tmpl_data   (tmpl_data)
  );

endmodule
