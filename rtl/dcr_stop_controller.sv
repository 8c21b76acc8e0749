// Channel stop and restart sequencer
// We run on the ungated channel clock. A stop drains the partition and the
// crossings, closes the root gate and then asserts the partition reset. A
// restart opens the gate with the reset still asserted, releases it, and
// drops the acknowledge once the gated synchronizer has let go.
module dcr_stop_controller (
  input  logic clk,
  input  logic rst_n,
  input  logic stop_request,
  input  logic partition_idle,
  input  logic crossings_idle,
  output logic gate_enable,
  output logic reset_request,
  output logic stop_ack,
  output logic partition_stop,
  output logic running
);

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    GATE_OFF,
    STOPPED,
    OPEN,
    RELEASE
  } state_t;

  state_t     state;
  logic [2:0] count;
  logic       stop_request_sync;

  dcr_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (stop_request),
    .sync_out (stop_request_sync)
  );

  // Chip reset enters at OPEN, so every channel runs the restart sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OPEN;
      count <= '0;
      gate_enable <= 1'b1;
      reset_request <= 1'b1;
      stop_ack <= 1'b1;
      partition_stop <= 1'b0;
    end else begin
      count <= count + 1'b1;
      case (state)
        RUN: begin
          count <= '0;
          if (stop_request_sync) begin
            state <= DRAIN;
            partition_stop <= 1'b1;
          end
        end
        DRAIN: begin
          count <= '0;
          if (partition_idle && crossings_idle) begin
            state <= GATE_OFF;
            gate_enable <= 1'b0;
          end
        end
        GATE_OFF: begin
          if (count == 3'd1) begin
            state <= STOPPED;
            reset_request <= 1'b1;
            stop_ack <= 1'b1;
            partition_stop <= 1'b0;
          end
        end
        STOPPED: begin
          count <= '0;
          if (!stop_request_sync) begin
            state <= OPEN;
            gate_enable <= 1'b1;
          end
        end
        OPEN: begin
          if (count == 3'd3) begin
            state <= RELEASE;
            count <= '0;
            reset_request <= 1'b0;
          end
        end
        RELEASE: begin
          if (count == 3'd4) begin
            state <= RUN;
            stop_ack <= 1'b0;
          end
        end
        default: begin
          state <= OPEN;
          gate_enable <= 1'b1;
          reset_request <= 1'b1;
          stop_ack <= 1'b1;
        end
      endcase
    end
  end

  assign running = (state == RUN) & ~stop_request_sync;

endmodule
