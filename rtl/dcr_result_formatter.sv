// Result formatter.
// A tracking record is taken as soon as every placed echo has finished its
// pass of the frame and its loop filter has updated, and held until it is
// sent. A pass that ends in the last pairs of a frame is taken on pair 12 of
// the next frame instead. A frame in which a stop kept a pass from starting
// has no record. A second one that arrives while it still waits is
// dropped and counted. Bin records are read from the span memories by credit,
// so a two-pair buffer can never overflow while res_ready is low. The
// tracking record goes ahead of any bin record whose header is not yet out.
module dcr_result_formatter
  import dcr_channel_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stop_req,
  input  logic               frame_start,
  input  logic [10:0]        pair_index,
  input  logic [15:0]        frame_number,
  input  logic [1:0]         pass_begin,
  input  logic [1:0]         placed,
  input  logic               pipeline_busy,
  input  logic [11:0]        position0,
  input  logic [11:0]        position1,
  input  logic [9:0]         phase0,
  input  logic [9:0]         phase1,
  input  logic signed [28:0] early0,
  input  logic signed [28:0] early1,
  input  logic signed [28:0] late0,
  input  logic signed [28:0] late1,
  input  logic [31:0]        complete0,
  input  logic [31:0]        complete1,
  input  logic [1:0]         readout_allowed,
  input  logic [1:0]         readout_valid,
  input  logic [31:0]        readout_even0,
  input  logic [31:0]        readout_odd0,
  input  logic [31:0]        readout_even1,
  input  logic [31:0]        readout_odd1,
  output logic [1:0]         readout_read,
  output logic [7:0]         readout_address,
  output logic [1:0]         release_valid,
  output logic [4:0]         release_group,
  output logic               res_valid,
  output logic               res_last,
  output logic [31:0]        res_data,
  input  logic               res_ready,
  output logic               busy
);

  typedef enum logic [1:0] {
    IDLE,
    TRACK,
    BIN
  } output_state_t;

  output_state_t output_state;
  logic [3:0]    word_count;
  logic          word_load;

  // Passes of the running frame. A record still due at the next frame start
  // is taken early in that frame and names frame_number - 1.
  logic [1:0]  ran_current;
  logic        taken_current;
  logic        record_due;
  logic [1:0]  record_ran;
  logic        late_snapshot;
  logic        early_snapshot;
  logic        snapshot;
  logic [1:0]  snapshot_ran;
  logic [15:0] record_frame;

  assign late_snapshot = record_due && pair_index == 11'(RECORD_PAIR);
  assign early_snapshot = !frame_start && !record_due && !taken_current && ran_current != 2'b00 && ran_current == placed && !pipeline_busy;
  assign snapshot = late_snapshot || early_snapshot;
  assign snapshot_ran = early_snapshot ? ran_current : record_ran;
  assign record_frame = early_snapshot ? frame_number : frame_number - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ran_current <= 2'b00;
      taken_current <= 1'b0;
      record_due <= 1'b0;
      record_ran <= 2'b00;
    end else begin
      if (frame_start) begin
        ran_current <= pass_begin;
        taken_current <= 1'b0;
        if (ran_current != 2'b00 && !taken_current && ran_current == placed) begin
          record_due <= 1'b1;
          record_ran <= ran_current;
        end
      end else begin
        ran_current <= ran_current | pass_begin;
        if (early_snapshot) begin
          taken_current <= 1'b1;
        end
        if (late_snapshot) begin
          record_due <= 1'b0;
        end
      end
    end
  end

  // Tracking record held for sending
  logic               track_pending;
  logic               track_free;
  logic [15:0]        drop_count;
  logic [1:0]         hold_ran;
  logic [15:0]        hold_frame;
  logic [9:0]         hold_phase0;
  logic [9:0]         hold_phase1;
  logic [11:0]        hold_position0;
  logic [11:0]        hold_position1;
  logic signed [28:0] hold_early0;
  logic signed [28:0] hold_early1;
  logic signed [28:0] hold_late0;
  logic signed [28:0] hold_late1;

  assign track_free = !track_pending || (output_state == TRACK && word_load && word_count == 4'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_pending <= 1'b0;
      drop_count <= 16'd0;
      hold_ran <= 2'b00;
      hold_frame <= 16'd0;
      hold_phase0 <= 10'd0;
      hold_phase1 <= 10'd0;
      hold_position0 <= 12'd0;
      hold_position1 <= 12'd0;
      hold_early0 <= 29'sd0;
      hold_early1 <= 29'sd0;
      hold_late0 <= 29'sd0;
      hold_late1 <= 29'sd0;
    end else begin
      if (output_state == TRACK && word_load && word_count == 4'd7) begin
        track_pending <= 1'b0;
      end
      if (snapshot && !track_free) begin
        if (drop_count != 16'hffff) begin
          drop_count <= drop_count + 16'd1;
        end
      end
      if (snapshot && track_free) begin
        track_pending <= 1'b1;
        hold_ran <= snapshot_ran;
        hold_frame <= record_frame;
        hold_phase0 <= phase0;
        hold_phase1 <= phase1;
        hold_position0 <= snapshot_ran[0] ? position0 : 12'd0;
        hold_position1 <= snapshot_ran[1] ? position1 : 12'd0;
        hold_early0 <= snapshot_ran[0] ? early0 : 29'sd0;
        hold_early1 <= snapshot_ran[1] ? early1 : 29'sd0;
        hold_late0 <= snapshot_ran[0] ? late0 : 29'sd0;
        hold_late1 <= snapshot_ran[1] ? late1 : 29'sd0;
      end
    end
  end

  // Next complete group, echo 0 first, lowest group first
  logic       select_found;
  logic       select_echo;
  logic [4:0] select_group;

  always_comb begin
    select_found = 1'b0;
    select_echo = 1'b0;
    select_group = 5'd0;
    for (int group = GROUP_COUNT - 1; group >= 0; group--) begin
      if (complete1[group]) begin
        select_found = 1'b1;
        select_echo = 1'b1;
        select_group = 5'(group);
      end
    end
    for (int group = GROUP_COUNT - 1; group >= 0; group--) begin
      if (complete0[group]) begin
        select_found = 1'b1;
        select_echo = 1'b0;
        select_group = 5'(group);
      end
    end
  end

  // Readout reads, at most two pairs buffered or in flight
  logic        readout_active;
  logic        readout_echo;
  logic [4:0]  readout_group;
  logic [3:0]  reads_issued;
  logic [1:0]  outstanding;
  logic        header_ready;
  logic        bin_started;
  logic        read_issue;
  logic        read_allowed;
  logic        pair_push;
  logic        pair_pop;
  logic [31:0] push_even;
  logic [31:0] push_odd;
  logic        release_event;

  assign read_allowed = readout_echo ? readout_allowed[1] : readout_allowed[0];
  assign read_issue = readout_active && reads_issued != 4'd8 && read_allowed && outstanding != 2'd2;
  assign readout_read[0] = read_issue && !readout_echo;
  assign readout_read[1] = read_issue && readout_echo;
  assign readout_address = {readout_group, reads_issued[2:0]};
  assign pair_push = readout_echo ? readout_valid[1] : readout_valid[0];
  assign push_even = readout_echo ? readout_even1 : readout_even0;
  assign push_odd = readout_echo ? readout_odd1 : readout_odd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_echo <= 1'b0;
      readout_group <= 5'd0;
      reads_issued <= 4'd0;
      outstanding <= 2'd0;
      header_ready <= 1'b0;
      bin_started <= 1'b0;
    end else begin
      if (!readout_active && !stop_req && select_found) begin
        readout_active <= 1'b1;
        readout_echo <= select_echo;
        readout_group <= select_group;
        reads_issued <= 4'd0;
        header_ready <= 1'b0;
        bin_started <= 1'b0;
      end
      if (release_event) begin
        readout_active <= 1'b0;
      end
      if (read_issue) begin
        reads_issued <= reads_issued + 4'd1;
      end
      outstanding <= outstanding + 2'(read_issue) - 2'(pair_pop);
      if (pair_push) begin
        header_ready <= 1'b1;
      end
      if (output_state == IDLE && word_load && !track_pending) begin
        bin_started <= 1'b1;
      end
    end
  end

  // Bin pair buffer
  logic [23:0] buffer_even [2];
  logic [23:0] buffer_odd [2];
  logic        buffer_write;
  logic        buffer_read;
  logic [1:0]  buffer_count;
  logic [15:0] header_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffer_count <= 2'd0;
      header_frame <= 16'd0;
    end else begin
      if (pair_push) begin
        buffer_write <= !buffer_write;
      end
      if (pair_pop) begin
        buffer_read <= !buffer_read;
      end
      buffer_count <= buffer_count + 2'(pair_push) - 2'(pair_pop);
      if (pair_push && !header_ready) begin
        header_frame <= {push_odd[31:24], push_even[31:24]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_push) begin
      buffer_even[buffer_write] <= push_even[23:0];
      buffer_odd[buffer_write] <= push_odd[23:0];
    end
  end

  // Tracking words
  logic [2:0]  track_index;
  logic [31:0] track_word;

  assign track_index = output_state == TRACK ? word_count[2:0] : 3'd0;

  always_comb begin
    case (track_index)
      3'd0: track_word = {4'b0000, hold_ran, 10'd0, hold_frame};
      3'd1: track_word = {6'd0, hold_phase0, 4'd0, hold_position0};
      3'd2: track_word = 32'(hold_early0);
      3'd3: track_word = 32'(hold_late0);
      3'd4: track_word = {6'd0, hold_phase1, 4'd0, hold_position1};
      3'd5: track_word = 32'(hold_early1);
      3'd6: track_word = 32'(hold_late1);
      default: track_word = {16'd0, drop_count};
    endcase
  end

  // Next word
  logic        word_available;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_release;
  logic [23:0] bin_value;

  assign bin_value = word_count[0] ? buffer_odd[buffer_read] : buffer_even[buffer_read];

  always_comb begin
    word_available = 1'b0;
    word_data = track_word;
    word_last = 1'b0;
    word_release = 1'b0;
    case (output_state)
      IDLE: begin
        if (track_pending) begin
          word_available = 1'b1;
        end else if (readout_active && header_ready && !bin_started) begin
          word_available = 1'b1;
          word_data = {2'b01, 2'b00, readout_echo, readout_group, 6'd0, header_frame};
        end
      end
      TRACK: begin
        word_available = 1'b1;
        word_last = word_count == 4'd7;
      end
      default: begin
        word_available = buffer_count != 2'd0;
        word_data = {{8{bin_value[23]}}, bin_value};
        word_last = word_count == 4'd15;
        word_release = word_count == 4'd15;
      end
    endcase
  end

  assign word_load = word_available && (!res_valid || res_ready);
  assign pair_pop = output_state == BIN && word_load && word_count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_state <= IDLE;
      word_count <= 4'd0;
    end else if (word_load) begin
      case (output_state)
        IDLE: begin
          if (track_pending) begin
            output_state <= TRACK;
            word_count <= 4'd1;
          end else begin
            output_state <= BIN;
            word_count <= 4'd0;
          end
        end
        TRACK: begin
          word_count <= word_count + 4'd1;
          if (word_count == 4'd7) begin
            output_state <= IDLE;
          end
        end
        default: begin
          word_count <= word_count + 4'd1;
          if (word_count == 4'd15) begin
            output_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Output register. A group is released when the last word of its record
  // has been taken.
  logic res_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_data <= 32'd0;
      res_release <= 1'b0;
    end else if (word_load) begin
      res_valid <= 1'b1;
      res_last <= word_last;
      res_data <= word_data;
      res_release <= word_release;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  assign release_event = res_valid && res_ready && res_release;
  assign release_valid[0] = release_event && !readout_echo;
  assign release_valid[1] = release_event && readout_echo;
  assign release_group = readout_group;

  assign busy = record_due || early_snapshot || track_pending || readout_active || res_valid || output_state != IDLE;

endmodule
