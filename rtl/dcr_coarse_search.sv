// Coarse echo search of one channel
// Once armed, we add the envelope of N frames into a 167-bin profile held in
// the SRAM, with the first frame storing instead of adding. The profile is
// then scanned twice, for the strongest local maximum and for the strongest
// one at least the search distance away from it, and the peaks become a
// placement for the channel. With nothing placed we search again, otherwise we
// idle until the next restart arms us.
module dcr_coarse_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        stop_request,
  input  logic [1:0]  echo_enable,
  input  logic [5:0]  search_frames,
  input  logic [7:0]  search_distance,
  input  logic [15:0] search_threshold,
  input  logic        envelope_valid,
  input  logic        envelope_first,
  input  logic [10:0] envelope_value,
  output logic        envelope_pop,
  output logic        placement_valid,
  output logic [25:0] placement_data,
  input  logic        placement_ready,
  output logic [1:0]  placed
);

  localparam logic [7:0] LAST_BIN = 8'd166;
  localparam logic [7:0] END_BIN = 8'd167;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_FIRST,
    ACCUMULATE,
    FLUSH,
    SCAN_FIRST,
    SCAN_SECOND,
    DECIDE,
    PLACE
  } state_t;

  state_t      state;
  logic        stop_request_last;
  logic        arm;
  logic        abort;
  logic        pipeline_clk;
  logic        pipeline_enable;

  logic        envelope_taken;
  logic        envelope_first_q;
  logic [10:0] envelope_value_q;
  logic [7:0]  bin_count;
  logic [7:0]  value_bin;
  logic [4:0]  frame_index;
  logic [4:0]  last_frame;
  logic        frame_start;
  logic        accept;
  logic        store;

  logic        read_enable;
  logic [7:0]  read_address;
  logic [15:0] read_data;
  logic [15:0] read_data_q;

  logic        accumulate_valid1;
  logic        accumulate_store1;
  logic [7:0]  accumulate_bin1;
  logic [10:0] accumulate_value1;
  logic        accumulate_valid2;
  logic        accumulate_store2;
  logic [7:0]  accumulate_bin2;
  logic [10:0] accumulate_value2;
  logic        write_valid;
  logic [7:0]  write_address;
  logic [15:0] write_data;

  logic        scan_issue;
  logic [7:0]  scan_address;
  logic        scan_valid1;
  logic        scan_outside1;
  logic [7:0]  scan_bin1;
  logic        scan_valid2;
  logic        scan_outside2;
  logic [7:0]  scan_bin2;
  logic        window_new;
  logic        left_present;
  logic [15:0] left_value;
  logic        center_present;
  logic        center_outside;
  logic [15:0] center_value;
  logic [7:0]  center_bin;
  logic        right_present;
  logic        right_outside;
  logic [15:0] right_value;
  logic        evaluate;
  logic        left_lower;
  logic        right_lower;
  logic        above_threshold;
  logic [7:0]  first_distance;
  logic        far_enough;
  logic        candidate_valid;
  logic        candidate_last;
  logic [15:0] candidate_value;
  logic [7:0]  candidate_bin;
  logic        first_found;
  logic [15:0] first_value;
  logic [7:0]  first_bin;
  logic        second_found;
  logic [15:0] second_value;
  logic [7:0]  second_bin;
  logic        first_better;
  logic        second_better;
  logic [11:0] first_position;
  logic [11:0] second_position;

  // Arm and abort
  // stop_request is a cfg_clk register. Both clocks share their edges, so a
  // single core flop gives one pulse per change of the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_request_last <= 1'b0;
    end else begin
      stop_request_last <= stop_request;
    end
  end

  assign arm = stop_request_last & ~stop_request;
  assign abort = ~stop_request_last & stop_request;

  // Envelope input register
  assign envelope_pop = envelope_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      envelope_taken <= 1'b0;
      envelope_first_q <= 1'b0;
      envelope_value_q <= '0;
    end else begin
      envelope_taken <= envelope_valid;
      if (envelope_valid) begin
        envelope_first_q <= envelope_first;
        envelope_value_q <= envelope_value;
      end
    end
  end

  // Bin of each value within its frame, held at END_BIN past the last bin
  assign value_bin = envelope_first_q ? 8'd0 : bin_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= END_BIN;
    end else if (envelope_taken) begin
      if (value_bin == END_BIN) begin
        bin_count <= END_BIN;
      end else begin
        bin_count <= value_bin + 1'b1;
      end
    end
  end

  // Frame control
  assign last_frame = 5'(search_frames - 1'b1);
  assign frame_start = envelope_taken & envelope_first_q;
  assign store = (state == WAIT_FIRST) | (~envelope_first_q & (frame_index == 5'd0));

  always_comb begin
    accept = 1'b0;
    if (envelope_taken && (value_bin != END_BIN)) begin
      if (state == WAIT_FIRST) begin
        accept = envelope_first_q;
      end else if (state == ACCUMULATE) begin
        accept = ~(envelope_first_q & (frame_index == last_frame));
      end
    end
  end

  // Profile memory
  // Port A reads the bin to add to, or the bin to scan. Port B writes the sum
  // three cycles later. Successive values go to successive bins, so a read
  // never meets a pending write of the same bin.
  assign read_enable = accept | (scan_issue & (scan_address != END_BIN));
  assign read_address = accept ? value_bin : scan_address;

  dcr_sram_256x16 u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Pipeline clock, open only while a value or a scan is in flight
  assign pipeline_enable = accept | accumulate_valid1 | accumulate_valid2 | (state == SCAN_FIRST) | (state == SCAN_SECOND);

  dcr_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (test_mode),
    .gated_clk   (pipeline_clk)
  );

  // Pipeline valid and marker bits, on the free clock so that an abort clears them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_valid1 <= 1'b0;
      accumulate_valid2 <= 1'b0;
      write_valid <= 1'b0;
      scan_valid1 <= 1'b0;
      scan_outside1 <= 1'b0;
      scan_valid2 <= 1'b0;
      scan_outside2 <= 1'b0;
      window_new <= 1'b0;
      left_present <= 1'b0;
      center_present <= 1'b0;
      center_outside <= 1'b0;
      right_present <= 1'b0;
      right_outside <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_last <= 1'b0;
    end else if (arm || abort) begin
      accumulate_valid1 <= 1'b0;
      accumulate_valid2 <= 1'b0;
      write_valid <= 1'b0;
      scan_valid1 <= 1'b0;
      scan_valid2 <= 1'b0;
      window_new <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_last <= 1'b0;
    end else begin
      accumulate_valid1 <= accept;
      accumulate_valid2 <= accumulate_valid1;
      write_valid <= accumulate_valid2;

      scan_valid1 <= scan_issue;
      scan_outside1 <= scan_address == END_BIN;
      scan_valid2 <= scan_valid1;
      scan_outside2 <= scan_outside1;
      window_new <= scan_valid2;

      if (scan_issue && (scan_address == 8'd0)) begin
        left_present <= 1'b0;
        center_present <= 1'b0;
        right_present <= 1'b0;
      end else if (scan_valid2) begin
        left_present <= center_present;
        center_present <= right_present;
        center_outside <= right_outside;
        right_present <= 1'b1;
        right_outside <= scan_outside2;
      end

      candidate_valid <= evaluate & left_lower & right_lower & above_threshold & far_enough;
      candidate_last <= evaluate & right_outside;
    end
  end

  // Accumulate data path
  always_ff @(posedge pipeline_clk) begin
    read_data_q <= read_data;
    accumulate_store1 <= store;
    accumulate_bin1 <= value_bin;
    accumulate_value1 <= envelope_value_q;
    accumulate_store2 <= accumulate_store1;
    accumulate_bin2 <= accumulate_bin1;
    accumulate_value2 <= accumulate_value1;
    write_address <= accumulate_bin2;
    if (accumulate_store2) begin
      write_data <= {5'd0, accumulate_value2};
    end else begin
      write_data <= read_data_q + {5'd0, accumulate_value2};
    end
  end

  // Scan window
  // A bin is a maximum when it is at least its left neighbour and above its
  // right one. Bins outside the profile count as lower than any value.
  always_ff @(posedge pipeline_clk) begin
    scan_bin1 <= scan_address;
    scan_bin2 <= scan_bin1;
    if (scan_valid2) begin
      left_value <= center_value;
      center_value <= right_value;
      center_bin <= scan_bin2 - 1'b1;
      right_value <= read_data_q;
    end
  end

  assign evaluate = window_new & center_present & ~center_outside & right_present;
  assign left_lower = ~left_present | (center_value >= left_value);
  assign right_lower = right_outside | (center_value > right_value);
  assign above_threshold = center_value >= search_threshold;
  assign first_distance = (center_bin >= first_bin) ? (center_bin - first_bin) : (first_bin - center_bin);
  assign far_enough = (state == SCAN_FIRST) | ((first_distance >= search_distance) & (first_distance != 8'd0));

  // Candidates and peaks
  always_ff @(posedge pipeline_clk) begin
    candidate_value <= center_value;
    candidate_bin <= center_bin;
    if (first_better) begin
      first_value <= candidate_value;
      first_bin <= candidate_bin;
    end
    if (second_better) begin
      second_value <= candidate_value;
      second_bin <= candidate_bin;
    end
  end

  // Ties keep the earlier, lower bin
  assign first_better = candidate_valid & (state == SCAN_FIRST) & (~first_found | (candidate_value > first_value));
  assign second_better = candidate_valid & (state == SCAN_SECOND) & (~second_found | (candidate_value > second_value));

  // Placement
  assign first_position = {first_bin, 4'd8};
  assign second_position = {second_bin, 4'd8};

  // Search sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_FIRST;
      frame_index <= '0;
      scan_issue <= 1'b0;
      scan_address <= '0;
      first_found <= 1'b0;
      second_found <= 1'b0;
      placement_valid <= 1'b0;
      placement_data <= '0;
      placed <= '0;
    end else if (abort) begin
      state <= IDLE;
      scan_issue <= 1'b0;
      placement_valid <= 1'b0;
      placed <= '0;
    end else if (arm) begin
      state <= WAIT_FIRST;
      scan_issue <= 1'b0;
      placement_valid <= 1'b0;
      placed <= '0;
    end else begin
      if (first_better) begin
        first_found <= 1'b1;
      end
      if (second_better) begin
        second_found <= 1'b1;
      end

      if (scan_issue) begin
        scan_address <= scan_address + 1'b1;
        if (scan_address == END_BIN) begin
          scan_issue <= 1'b0;
        end
      end

      case (state)
        WAIT_FIRST: begin
          frame_index <= '0;
          if (frame_start) begin
            state <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (frame_start) begin
            if (frame_index == last_frame) begin
              state <= FLUSH;
            end else begin
              frame_index <= frame_index + 1'b1;
            end
          end else if (accept && (value_bin == LAST_BIN) && (frame_index == last_frame)) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!accumulate_valid1 && !accumulate_valid2 && !write_valid) begin
            state <= SCAN_FIRST;
            scan_issue <= 1'b1;
            scan_address <= '0;
            first_found <= 1'b0;
            second_found <= 1'b0;
          end
        end
        SCAN_FIRST: begin
          if (candidate_last) begin
            state <= SCAN_SECOND;
            scan_issue <= 1'b1;
            scan_address <= '0;
          end
        end
        SCAN_SECOND: begin
          if (candidate_last) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (first_found && (echo_enable == 2'b11) && second_found) begin
            state <= PLACE;
            placement_valid <= 1'b1;
            if (first_bin < second_bin) begin
              placement_data <= {2'b11, second_position, first_position};
            end else begin
              placement_data <= {2'b11, first_position, second_position};
            end
          end else if (first_found && echo_enable[0]) begin
            state <= PLACE;
            placement_valid <= 1'b1;
            placement_data <= {2'b01, 12'd0, first_position};
          end else if (first_found && echo_enable[1]) begin
            state <= PLACE;
            placement_valid <= 1'b1;
            placement_data <= {2'b10, first_position, 12'd0};
          end else begin
            state <= WAIT_FIRST;
          end
        end
        PLACE: begin
          if (placement_ready) begin
            state <= IDLE;
            placement_valid <= 1'b0;
            placed <= placement_data[25:24];
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
