// AXI4-Stream monitor: protocol checks and record assembly
`timescale 1ns/1ps
module dcr_tb_stream_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic        tready,
  output logic        record_valid,
  output int          record_length,
  output logic [31:0] record_words [17]
);

  int unsigned errors = 0;
  int unsigned words = 0;
  int unsigned records = 0;
  int unsigned edges_since_reset = 0;

  logic [31:0] buffer [17];
  int          count = 0;
  logic        last_valid = 0;
  logic        last_ready = 0;
  logic [31:0] last_data = 0;
  logic        last_last = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t ns stream: %s", $realtime, text);
  endtask

  function automatic int expected_length(input logic [31:0] header);
    case (header[31:30])
      2'd0: return 8;
      2'd1: return 17;
      default: return 0;
    endcase
  endfunction

  initial record_valid = 1'b0;

  always @(posedge clk) begin
    record_valid <= 1'b0;
    if (!rst_n) edges_since_reset = 0;
    else edges_since_reset++;

    if (edges_since_reset <= 1) begin
      if (tvalid === 1'b1) report("TVALID during reset");
      count = 0;
      last_valid = 0;
    end else begin
      if ($isunknown(tvalid)) report("TVALID unknown");

      // Held words must not change until taken
      if (last_valid && !last_ready) begin
        if (!tvalid) report("TVALID dropped before TREADY");
        else if (tdata != last_data || tlast != last_last) report("TDATA changed before TREADY");
      end

      if (tvalid && tready) begin
        words++;
        if (count == 0 && expected_length(tdata) == 0) begin
          report($sformatf("header 0x%08h has no record type", tdata));
        end
        if (count < 17) buffer[count] = tdata;
        count++;
        if (count == expected_length(buffer[0]) && !tlast) begin
          report($sformatf("TLAST missing at word %0d of header 0x%08h", count - 1, buffer[0]));
        end
        if (tlast) begin
          if (count != expected_length(buffer[0])) begin
            report($sformatf("record of %0d words with header 0x%08h", count, buffer[0]));
          end else begin
            records++;
            record_words <= buffer;
            record_length <= count;
            record_valid <= 1'b1;
          end
          count = 0;
        end else if (count >= 17) begin
          count = 0;
        end
      end
      last_valid = tvalid;
      last_ready = tready;
      last_data = tdata;
      last_last = tlast;
    end
  end

endmodule
