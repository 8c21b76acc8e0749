// Template tap handshake from cfg_clk to the channel clock
module dcr_template_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        start,
  input  logic        start_echo,
  input  logic [5:0]  start_index,
  input  logic [11:0] start_data,
  output logic        idle,
  output logic        done,
  input  logic        ch_clk,
  input  logic        ch_rst_n,
  output logic        ch_idle,
  output logic        tmpl_valid,
  output logic        tmpl_echo,
  output logic [5:0]  tmpl_index,
  output logic [11:0] tmpl_data
);

  logic        request;
  logic [18:0] tap_hold;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        request_sync;

  // cfg side
  // The tap is held from the start until the acknowledge returns, so it is
  // stable whenever the channel side can see the request.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  // The tap itself has no reset, so that a reset can only withdraw a write
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      tap_hold <= {start_echo, start_index, start_data};
    end
  end

  dcr_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign done = request & acknowledge_sync;
  assign idle = ~request & ~acknowledge_sync;

  // Channel side
  dcr_sync u_request_sync (
    .clk      (ch_clk),
    .rst_n    (ch_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge ch_clk or negedge ch_rst_n) begin
    if (!ch_rst_n) begin
      acknowledge <= 1'b0;
      tmpl_valid <= 1'b0;
    end else begin
      tmpl_valid <= request_sync & ~acknowledge;
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge ch_clk) begin
    if (request_sync & ~acknowledge) begin
      tmpl_echo <= tap_hold[18];
      tmpl_index <= tap_hold[17:12];
      tmpl_data <= tap_hold[11:0];
    end
  end

  assign ch_idle = ~request_sync & ~acknowledge;

endmodule
