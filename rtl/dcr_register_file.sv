// AXI4-Lite register file
// We serve one request at a time, a waiting write ahead of a waiting read.
// Every AXI output comes from a flop, because the host's input and output
// delays together leave no room for a path straight through. A template
// write is answered only once the channel side of its handshake has taken
// the tap.
module dcr_register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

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

  input  logic [3:0]  stopped,
  input  logic [1:0]  placed [4],
  output logic [3:0]  stop_request,
  output logic [3:0]  template_start,
  output logic        template_echo,
  output logic [5:0]  template_index,
  output logic [11:0] template_data,
  input  logic [3:0]  template_idle,
  input  logic [3:0]  template_done,

  output logic [1:0]  set_echo_en [4],
  output logic [2:0]  set_dither [4],
  output logic [3:0]  set_err_shift [4],
  output logic [7:0]  set_kp [4],
  output logic [7:0]  set_ki [4],
  output logic [12:0] set_accum [4],
  output logic [5:0]  set_search_frames [4],
  output logic [7:0]  set_search_distance [4],
  output logic [15:0] set_search_threshold [4]
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [31:0] IDENTIFICATION = 32'h4443_5231;

  localparam logic [2:0] OFFSET_CTRL = 3'd0;
  localparam logic [2:0] OFFSET_STATUS = 3'd1;
  localparam logic [2:0] OFFSET_ECHO = 3'd2;
  localparam logic [2:0] OFFSET_GAIN = 3'd3;
  localparam logic [2:0] OFFSET_ACCUM = 3'd4;
  localparam logic [2:0] OFFSET_SEARCH = 3'd5;
  localparam logic [2:0] OFFSET_THRESHOLD = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_EXECUTE,
    TEMPLATE_START,
    TEMPLATE_WAIT,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic        address_taken;
  logic        data_taken;
  logic        address_handshake;
  logic        data_handshake;
  logic [11:2] write_address;
  logic [15:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_execute;
  logic [11:2] read_address;
  logic [1:0]  placed_status [4];

  logic        write_global_hit;
  logic        write_channel_hit;
  logic [1:0]  write_channel;
  logic [2:0]  write_offset;
  logic        write_template_hit;
  logic [1:0]  template_channel;
  logic        settings_in_range;
  logic        stop_now;
  logic        stopped_now;
  logic        echo_enabled;
  logic [1:0]  write_response;
  logic        control_change;
  logic        settings_accept;
  logic        template_accept;
  logic [3:0]  settings_enable;
  logic [3:0]  settings_clk;

  logic        read_channel_hit;
  logic [1:0]  read_channel;
  logic [2:0]  read_offset;
  logic [31:0] read_value;
  logic [1:0]  read_response;

  // Request sequencing
  assign address_handshake = s_axil_awvalid & s_axil_awready;
  assign data_handshake = s_axil_wvalid & s_axil_wready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      address_taken <= 1'b0;
      data_taken <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= '0;
      read_execute <= 1'b0;
    end else begin
      read_execute <= 1'b0;
      case (state)
        IDLE: begin
          if (s_axil_awvalid || s_axil_wvalid) begin
            state <= WRITE_ACCEPT;
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
          end else if (s_axil_arvalid) begin
            state <= READ_ACCEPT;
            s_axil_arready <= 1'b1;
          end
        end
        WRITE_ACCEPT: begin
          if (address_handshake) begin
            s_axil_awready <= 1'b0;
            address_taken <= 1'b1;
          end
          if (data_handshake) begin
            s_axil_wready <= 1'b0;
            data_taken <= 1'b1;
          end
          if ((address_taken || address_handshake) && (data_taken || data_handshake)) begin
            state <= WRITE_EXECUTE;
            address_taken <= 1'b0;
            data_taken <= 1'b0;
          end
        end
        WRITE_EXECUTE: begin
          if (template_accept) begin
            state <= TEMPLATE_START;
          end else begin
            state <= WRITE_RESPONSE;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= write_response;
          end
        end
        TEMPLATE_START: begin
          if (template_idle[template_channel]) begin
            state <= TEMPLATE_WAIT;
          end
        end
        TEMPLATE_WAIT: begin
          if (template_done[template_channel]) begin
            state <= WRITE_RESPONSE;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= OKAY;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            state <= IDLE;
            s_axil_bvalid <= 1'b0;
          end
        end
        READ_ACCEPT: begin
          if (s_axil_arvalid && s_axil_arready) begin
            s_axil_arready <= 1'b0;
            read_execute <= 1'b1;
          end
          if (read_execute) begin
            state <= READ_RESPONSE;
            s_axil_rvalid <= 1'b1;
            s_axil_rdata <= read_value;
            s_axil_rresp <= read_response;
          end
        end
        READ_RESPONSE: begin
          if (s_axil_rready) begin
            state <= IDLE;
            s_axil_rvalid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
      read_address <= '0;
    end else begin
      if (address_handshake) begin
        write_address <= s_axil_awaddr[11:2];
      end
      if (data_handshake) begin
        write_data <= s_axil_wdata[15:0];
        write_strobe <= s_axil_wstrb;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_address <= s_axil_araddr[11:2];
      end
    end
  end

  // Status from the core clock, registered before the read multiplexer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 4; channel++) begin
        placed_status[channel] <= '0;
      end
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        placed_status[channel] <= placed[channel];
      end
    end
  end

  // Write decode
  assign write_global_hit = write_address[11:3] == 9'd0;
  assign write_channel_hit = (write_address[11:7] == 5'b00010) & (write_address[4:2] != 3'd7);
  assign write_channel = write_address[6:5];
  assign write_offset = write_address[4:2];
  assign write_template_hit = write_address[11];
  assign template_channel = write_address[10:9];
  assign stop_now = stop_request[write_address[11] ? template_channel : write_channel];
  assign stopped_now = stopped[write_address[11] ? template_channel : write_channel];
  assign echo_enabled = set_echo_en[template_channel][write_address[8]];

  always_comb begin
    settings_in_range = 1'b1;
    if (write_offset == OFFSET_ACCUM) begin
      settings_in_range = (write_data[12:0] >= 13'd4) & (write_data[12:0] <= 13'd4096);
    end
    if (write_offset == OFFSET_SEARCH) begin
      settings_in_range = (write_data[5:0] >= 6'd1) & (write_data[5:0] <= 6'd32);
    end
  end

  always_comb begin
    write_response = OKAY;
    control_change = 1'b0;
    settings_accept = 1'b0;
    template_accept = 1'b0;
    if (!write_global_hit && !write_channel_hit && !write_template_hit) begin
      write_response = DECERR;
    end else if (write_strobe != 4'hF) begin
      write_response = SLVERR;
    end else if (write_global_hit) begin
      write_response = SLVERR;
    end else if (write_template_hit) begin
      if (stop_now || stopped_now || echo_enabled) begin
        write_response = SLVERR;
      end else begin
        template_accept = 1'b1;
      end
    end else if (write_offset == OFFSET_CTRL) begin
      if (write_data[0] != stop_now) begin
        if (stop_now != stopped_now) begin
          write_response = SLVERR;
        end else begin
          control_change = 1'b1;
        end
      end
    end else if (write_offset == OFFSET_STATUS) begin
      write_response = SLVERR;
    end else if (!stop_now || !stopped_now || !settings_in_range) begin
      write_response = SLVERR;
    end else begin
      settings_accept = 1'b1;
    end
  end

  // Stop requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_request <= '0;
    end else if ((state == WRITE_EXECUTE) && control_change) begin
      stop_request[write_channel] <= write_data[0];
    end
  end

  // Template taps
  always_comb begin
    template_start = '0;
    if ((state == TEMPLATE_START) && template_idle[template_channel]) begin
      template_start[template_channel] = 1'b1;
    end
  end

  assign template_echo = write_address[8];
  assign template_index = write_address[7:2];
  assign template_data = write_data[11:0];

  // Channel settings
  // Each channel's settings sit behind their own gate, which opens in the
  // cycle of an accepted settings write. The gate is also open during reset, so
  // that the registers see a clock edge while the reset is held even where the
  // reset itself never falls (a simulation that starts in reset).
  for (genvar channel = 0; channel < 4; channel++) begin : g_settings
    assign settings_enable[channel] = ((state == WRITE_EXECUTE) & settings_accept & (write_channel == channel)) | ~rst_n;

    dcr_clock_gate u_settings_gate (
      .clk         (clk),
      .enable      (settings_enable[channel]),
      .test_enable (test_mode),
      .gated_clk   (settings_clk[channel])
    );

    logic [1:0]  setting_echo_en;
    logic [2:0]  setting_dither;
    logic [3:0]  setting_err_shift;
    logic [7:0]  setting_kp;
    logic [7:0]  setting_ki;
    logic [12:0] setting_accum;
    logic [5:0]  setting_search_frames;
    logic [7:0]  setting_search_distance;
    logic [15:0] setting_search_threshold;

    always_ff @(posedge settings_clk[channel] or negedge rst_n) begin
      if (!rst_n) begin
        setting_echo_en <= 2'b00;
        setting_dither <= 3'd2;
        setting_err_shift <= 4'd8;
        setting_kp <= 8'h10;
        setting_ki <= 8'h04;
        setting_accum <= 13'd4;
        setting_search_frames <= 6'd1;
        setting_search_distance <= 8'd8;
        setting_search_threshold <= 16'd64;
      end else if (settings_enable[channel]) begin
        case (write_offset)
          OFFSET_ECHO: begin
            setting_echo_en <= write_data[1:0];
            setting_dither <= write_data[6:4];
            setting_err_shift <= write_data[11:8];
          end
          OFFSET_GAIN: begin
            setting_kp <= write_data[7:0];
            setting_ki <= write_data[15:8];
          end
          OFFSET_ACCUM: begin
            setting_accum <= write_data[12:0];
          end
          OFFSET_SEARCH: begin
            setting_search_frames <= write_data[5:0];
            setting_search_distance <= write_data[15:8];
          end
          OFFSET_THRESHOLD: begin
            setting_search_threshold <= write_data[15:0];
          end
          default: begin
          end
        endcase
      end
    end

    assign set_echo_en[channel] = setting_echo_en;
    assign set_dither[channel] = setting_dither;
    assign set_err_shift[channel] = setting_err_shift;
    assign set_kp[channel] = setting_kp;
    assign set_ki[channel] = setting_ki;
    assign set_accum[channel] = setting_accum;
    assign set_search_frames[channel] = setting_search_frames;
    assign set_search_distance[channel] = setting_search_distance;
    assign set_search_threshold[channel] = setting_search_threshold;
  end

  // Read decode
  assign read_channel_hit = (read_address[11:7] == 5'b00010) & (read_address[4:2] != 3'd7);
  assign read_channel = read_address[6:5];
  assign read_offset = read_address[4:2];

  always_comb begin
    read_value = '0;
    read_response = OKAY;
    if (read_address == 10'd0) begin
      read_value = IDENTIFICATION;
    end else if (read_address == 10'd1) begin
      read_value = {28'd0, stopped};
    end else if (read_address[11]) begin
      read_response = SLVERR;
    end else if (read_channel_hit) begin
      case (read_offset)
        OFFSET_CTRL: begin
          read_value = {31'd0, stop_request[read_channel]};
        end
        OFFSET_STATUS: begin
          read_value = {29'd0, placed_status[read_channel], stopped[read_channel]};
        end
        OFFSET_ECHO: begin
          read_value = {20'd0, set_err_shift[read_channel], 1'b0, set_dither[read_channel], 2'b00, set_echo_en[read_channel]};
        end
        OFFSET_GAIN: begin
          read_value = {16'd0, set_ki[read_channel], set_kp[read_channel]};
        end
        OFFSET_ACCUM: begin
          read_value = {19'd0, set_accum[read_channel]};
        end
        OFFSET_SEARCH: begin
          read_value = {16'd0, set_search_distance[read_channel], 2'b00, set_search_frames[read_channel]};
        end
        OFFSET_THRESHOLD: begin
          read_value = {16'd0, set_search_threshold[read_channel]};
        end
        default: begin
          read_response = DECERR;
        end
      endcase
    end else begin
      read_response = DECERR;
    end
  end

endmodule
