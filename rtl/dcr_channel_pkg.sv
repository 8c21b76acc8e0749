// Channel partition constants
package dcr_channel_pkg;

  localparam int TEMPLATE_TAPS = 64;
  localparam int PASS_PAIRS = TEMPLATE_TAPS / 2;
  localparam int FRAME_PAIRS = 1336;
  localparam int DELAY_PAIRS = 14;
  localparam int SPAN_PAIRS = 256;
  localparam int GROUP_COUNT = 32;

  // Window and span starts are clamped so that both lie inside the frame
  localparam int WINDOW_OFFSET = 16;
  localparam int WINDOW_LIMIT = 1304;
  localparam int SPAN_OFFSET = 128;
  localparam int SPAN_LIMIT = 1080;

  // Pair of the next frame at which the tracking record is taken. The last
  // pass of a frame can end on pair 1335 and its command settles 10 cycles
  // later, while no pass of the new frame finishes before pair 41.
  localparam int RECORD_PAIR = 12;

endpackage
