// Span accumulator of one echo.
// Pair S + i of the span reads word i of the even and odd bin memories on
// port A, and port B writes the sum back two cycles later. Each group of 8
// words (16 bins) keeps only a fresh and a complete bit in flip-flops. Its
// frame count rides in the spare upper bits of word 1 and is incremented on
// the write-back, and word 0 carries the frame number for the record header.
// A fresh group stores instead of adding, and a complete group is skipped
// until the formatter has sent its record. After reset, group g completes its
// first record after A - (g mod 4) frames, so that only a quarter of the
// groups fall due in any one frame. Port A serves the readout in every cycle
// outside the span.
module dcr_span_accumulator
  import dcr_channel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic [10:0] pair_index,
  input  logic [15:0] frame_number,
  input  logic        running,
  input  logic        stop_req,
  input  logic [23:0] write_pair,
  input  logic [12:0] accum_frames,
  input  logic        place_valid,
  input  logic        place_enable,
  input  logic [10:0] place_half,
  input  logic        readout_read,
  input  logic [7:0]  readout_address,
  output logic        readout_allowed,
  output logic        readout_valid,
  output logic [31:0] readout_even,
  output logic [31:0] readout_odd,
  input  logic        release_valid,
  input  logic [4:0]  release_group,
  output logic [31:0] complete,
  output logic        busy
);

  // Span start from the placement
  logic signed [12:0] span_raw;
  logic [10:0]        span_clamped;

  assign span_raw = $signed({2'b00, place_half}) - 13'(SPAN_OFFSET);

  always_comb begin
    if (span_raw < 13'sd0) begin
      span_clamped = 11'd0;
    end else if (span_raw > 13'(SPAN_LIMIT)) begin
      span_clamped = 11'(SPAN_LIMIT);
    end else begin
      span_clamped = span_raw[10:0];
    end
  end

  // The placement inputs hold their values until the next placement
  logic span_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= place_valid;
    end
  end

  // Placement for the next frame, and for the running one
  logic        next_placed;
  logic [10:0] next_start_less_one;
  logic        next_start_zero;
  logic        active_placed;
  logic [10:0] active_start_less_one;
  logic        active_start_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_placed <= 1'b0;
      next_start_less_one <= 11'd0;
      next_start_zero <= 1'b0;
      active_placed <= 1'b0;
      active_start_less_one <= 11'd0;
      active_start_zero <= 1'b0;
    end else begin
      if (span_valid) begin
        next_placed <= place_enable;
        next_start_less_one <= span_clamped - 11'd1;
        next_start_zero <= span_clamped == 11'd0;
      end
      if (frame_start) begin
        active_placed <= next_placed;
        active_start_less_one <= next_start_less_one;
        active_start_zero <= next_start_zero;
      end
    end
  end

  // Span control, aligned with the input register
  logic        current_placed;
  logic [10:0] current_start_less_one;
  logic        current_start_zero;
  logic        start_match;
  logic        span_begin;
  logic        span_run;
  logic        span_now;
  logic [7:0]  span_word;

  assign current_placed = frame_start ? next_placed : active_placed;
  assign current_start_less_one = frame_start ? next_start_less_one : active_start_less_one;
  assign current_start_zero = frame_start ? next_start_zero : active_start_zero;

  assign span_begin = running && !stop_req && current_placed && (frame_start ? current_start_zero : start_match);
  assign span_now = span_begin || span_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_match <= 1'b0;
      span_run <= 1'b0;
      span_word <= 8'd0;
    end else begin
      start_match <= current_placed && !current_start_zero && pair_index == current_start_less_one;
      span_run <= span_now && span_word != 8'(SPAN_PAIRS - 1);
      if (span_now) begin
        span_word <= span_word + 8'd1;
      end else begin
        span_word <= 8'd0;
      end
    end
  end

  // Read stage
  logic       read_valid;
  logic [7:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_word <= 8'd0;
    end else begin
      read_valid <= span_now;
      read_word <= span_word;
    end
  end

  // Group state
  logic       group_fresh [GROUP_COUNT];
  logic       group_complete [GROUP_COUNT];
  logic [GROUP_COUNT-1:0] group_first;
  logic [4:0] read_group;
  logic       read_group_first;

  assign read_group = read_word[7:3];
  assign read_group_first = read_word[2:0] == 3'd0;

  // Add stage: the decision taken at a group's first word holds for its 8 words
  logic       add_valid;
  logic       add_take;
  logic       add_store;
  logic       add_first;
  logic [7:0] add_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_take <= 1'b0;
      add_store <= 1'b0;
      add_first <= 1'b0;
      add_word <= 8'd0;
    end else begin
      add_valid <= read_valid;
      add_word <= read_word;
      if (read_valid && read_group_first) begin
        add_take <= !group_complete[read_group];
        add_store <= group_fresh[read_group];
        add_first <= group_first[read_group];
      end
    end
  end

  // Write stage
  logic        write_valid;
  logic        write_store;
  logic        write_first;
  logic [7:0]  write_word;
  logic [31:0] even_data;
  logic [31:0] odd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_store <= 1'b0;
      write_first <= 1'b0;
      write_word <= 8'd0;
    end else begin
      write_valid <= add_valid && add_take;
      write_store <= add_store;
      write_first <= add_first;
      write_word <= add_word;
    end
  end

  // Read data goes straight into these registers, with no logic in front,
  // because the macro's read access leaves about 2 ns of the cycle.
  logic [31:0] even_read_data;
  logic [31:0] odd_read_data;

  always_ff @(posedge clk) begin
    even_data <= even_read_data;
    odd_data <= odd_read_data;
  end

  // Frame count in the spare bits of word 1. A fresh group's spare bits are
  // never read, since they are random until its first span has stored.
  logic [4:0]  write_group;
  logic        write_header;
  logic        write_count;
  logic [12:0] count_stored;
  logic [12:0] count_next;
  logic [12:0] count_target;

  assign write_group = write_word[7:3];
  assign write_header = write_word[2:0] == 3'd0;
  assign write_count = write_word[2:0] == 3'd1;
  assign count_stored = {odd_data[28:24], even_data[31:24]};
  assign count_next = write_store ? 13'd1 : count_stored + 13'd1;
  assign count_target = write_first ? accum_frames - {11'd0, write_group[1:0]} : accum_frames;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUP_COUNT; group++) begin
        group_fresh[group] <= 1'b1;
        group_complete[group] <= 1'b0;
      end
    end else begin
      for (int group = 0; group < GROUP_COUNT; group++) begin
        if (write_valid && write_count && write_group == 5'(group)) begin
          group_fresh[group] <= 1'b0;
          group_complete[group] <= count_next == count_target;
        end
        if (release_valid && release_group == 5'(group)) begin
          group_fresh[group] <= 1'b1;
          group_complete[group] <= 1'b0;
        end
      end
    end
  end

  // First-record flags, set by reset and cleared once the first record is
  // sent. Groups with g mod 4 = 0 keep the full count and need none.
  for (genvar group = 0; group < GROUP_COUNT; group++) begin : g_first
    if (group % 4 == 0) begin : g_full
      assign group_first[group] = 1'b0;
    end else begin : g_short
      logic flag;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          flag <= 1'b1;
        end else if (release_valid && release_group == 5'(group)) begin
          flag <= 1'b0;
        end
      end

      assign group_first[group] = flag;
    end
  end

  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      complete[group] = group_complete[group];
    end
  end

  // Sums and spare bits. Word 0 takes the frame number straight from the
  // frame counter. It is written three pairs after its read, by pair 1331 at
  // the latest, so the counter still holds the frame of the span.
  logic [23:0] even_sum;
  logic [23:0] odd_sum;
  logic [7:0]  even_spare;
  logic [7:0]  odd_spare;

  assign even_sum = (write_store ? 24'd0 : even_data[23:0]) + {{12{write_pair[11]}}, write_pair[11:0]};
  assign odd_sum = (write_store ? 24'd0 : odd_data[23:0]) + {{12{write_pair[23]}}, write_pair[23:12]};

  always_comb begin
    if (write_header) begin
      even_spare = frame_number[7:0];
      odd_spare = frame_number[15:8];
    end else if (write_count) begin
      even_spare = count_next[7:0];
      odd_spare = {3'd0, count_next[12:8]};
    end else begin
      even_spare = 8'd0;
      odd_spare = 8'd0;
    end
  end

  // Memories
  logic       memory_read;
  logic [7:0] memory_read_address;

  assign memory_read = read_valid || readout_read;
  assign memory_read_address = read_valid ? read_word : readout_address;
  assign readout_allowed = !read_valid;

  dcr_sram_256x32 u_even_sram (
    .clk           (clk),
    .read_enable   (memory_read),
    .read_address  (memory_read_address),
    .read_data     (even_read_data),
    .write_enable  (write_valid),
    .write_address (write_word),
    .write_data    ({even_spare, even_sum})
  );

  dcr_sram_256x32 u_odd_sram (
    .clk           (clk),
    .read_enable   (memory_read),
    .read_address  (memory_read_address),
    .read_data     (odd_read_data),
    .write_enable  (write_valid),
    .write_address (write_word),
    .write_data    ({odd_spare, odd_sum})
  );

  // Readout data
  logic readout_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_issued <= 1'b0;
      readout_valid <= 1'b0;
    end else begin
      readout_issued <= readout_read;
      readout_valid <= readout_issued;
    end
  end

  assign readout_even = even_data;
  assign readout_odd = odd_data;
  assign busy = span_now || read_valid || add_valid || write_valid;

endmodule
