// Dual-clock FIFO with Gray pointers and flop storage in the write domain
module dcr_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_empty,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]       storage [DEPTH];
  logic [ADDRESS_WIDTH:0] write_binary;
  logic [ADDRESS_WIDTH:0] write_binary_next;
  logic [ADDRESS_WIDTH:0] write_gray;
  logic [ADDRESS_WIDTH:0] write_gray_sync;
  logic [ADDRESS_WIDTH:0] read_binary;
  logic [ADDRESS_WIDTH:0] read_binary_next;
  logic [ADDRESS_WIDTH:0] read_gray;
  logic [ADDRESS_WIDTH:0] read_gray_sync;
  logic                   push;
  logic                   pop;

  // Pointer synchronizers
  for (genvar bit_index = 0; bit_index <= ADDRESS_WIDTH; bit_index++) begin : g_gray_sync
    dcr_sync u_write_gray_sync (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .async_in (write_gray[bit_index]),
      .sync_out (write_gray_sync[bit_index])
    );

    dcr_sync u_read_gray_sync (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .async_in (read_gray[bit_index]),
      .sync_out (read_gray_sync[bit_index])
    );
  end

  // Write side
  assign write_empty = (write_gray == read_gray_sync);
  assign write_ready = (write_gray != {~read_gray_sync[ADDRESS_WIDTH:ADDRESS_WIDTH-1], read_gray_sync[ADDRESS_WIDTH-2:0]});
  assign push = write_valid & write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  // Read side
  // The word is read straight from the write-domain storage, so the reader
  // must put it into a flop before any further logic.
  assign read_valid = (read_gray != write_gray_sync);
  assign read_data = storage[read_binary[ADDRESS_WIDTH-1:0]];
  assign pop = read_pop & read_valid;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
