// Reset synchronizer: asynchronous assertion, release after three stages.
// In test mode the output is held inactive so that scan shift is not disturbed.
module dcr_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic       reset_n;
  logic [2:0] stage;

  assign reset_n = async_rst_n | test_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 3'b000;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  assign sync_rst_n = stage[2] | test_mode;

endmodule
