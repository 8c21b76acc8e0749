// Round-robin record arbiter over the four result FIFOs
// A grant covers one whole record, up to and including its tlast word, and
// the channel number goes into bits [29:28] of the record's header. At the
// end of a record we hand over at once to the next channel with a word
// waiting, so a busy stream has no idle cycle between records.
module dcr_stream_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  result_valid,
  input  logic [3:0]  result_last,
  input  logic [31:0] result_data [4],
  output logic [3:0]  result_pop,
  output logic        out_valid,
  output logic        out_last,
  output logic [31:0] out_data,
  input  logic        out_ready
);

  logic        granted;
  logic [1:0]  grant_channel;
  logic        first_word;
  logic        transfer;
  logic        record_end;
  logic [3:0]  grant_mask;
  logic [3:0]  candidates;
  logic        next_found;
  logic [1:0]  next_channel;
  logic [31:0] selected_data;

  // Next owner, searched from the channel after the last grant
  assign grant_mask = 4'b0001 << grant_channel;
  assign candidates = granted ? (result_valid & ~grant_mask) : result_valid;

  always_comb begin
    next_found = 1'b0;
    next_channel = grant_channel;
    for (int step = 1; step <= 4; step++) begin
      if (!next_found && candidates[2'(grant_channel + step)]) begin
        next_found = 1'b1;
        next_channel = 2'(grant_channel + step);
      end
    end
  end

  // Word path
  assign selected_data = result_data[grant_channel];
  assign out_valid = granted & result_valid[grant_channel];
  assign out_last = result_last[grant_channel];
  assign out_data = first_word ? {selected_data[31:30], grant_channel, selected_data[27:0]} : selected_data;
  assign transfer = out_valid & out_ready;
  assign record_end = transfer & out_last;
  assign result_pop = transfer ? grant_mask : 4'b0000;

  // Grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 1'b0;
      grant_channel <= 2'd3;
      first_word <= 1'b0;
    end else begin
      if (transfer) begin
        first_word <= 1'b0;
      end
      if (!granted || record_end) begin
        granted <= next_found;
        if (next_found) begin
          grant_channel <= next_channel;
          first_word <= 1'b1;
        end
      end
    end
  end

endmodule
