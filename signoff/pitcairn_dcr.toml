# Top-level sign-off
include = ["signoff/pitcairn_dcr.limits.toml", "signoff/pitcairn_dcr.power.toml"]
design = "signoff/designs/pitcairn_dcr.json"
# The top is a 9.5 mm2 die with four partitions inside; its decks and flat
# timing take several times a block's.
patience = 4

# core_clk and cfg_clk come from one chip clock tree with rising edges
# aligned, and the constraints time them together.
related_clocks = [["core_clk", "cfg_clk"]]

# The kit's extra DRC rules are left out at the top, as sign-off does for
# any release over 10,000 cells: on this 9.5 mm2 die they had not finished
# after two hours in the first pass (signoff-top-1), and the partition,
# which holds four fifths of the chip's cells, passes them in its own run.
# The main rules (front end, back end, wells) run here in full.
[decks]
extra_rules = false

[vars]
channel_views = "build/dcr_channel"

[files]
synth = "build/pitcairn_dcr/1_synth.v"
odb = "build/pitcairn_dcr/6_final.odb"
gds = "build/pitcairn_dcr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pitcairn_dcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pitcairn_dcr_shift.sdc"]

# Channel partition, hardened once and placed four times
[[macro]]
name = "dcr_channel"
lef = "$channel_views/dcr_channel.lef"
gds = "build/dcr_channel/6_final.gds"
lib = { slow = "$channel_views/dcr_channel_slow.lib", typical = "$channel_views/dcr_channel_typical.lib", fast = "$channel_views/dcr_channel_fast.lib" }
model = [
  "rtl/dcr_channel_pkg.sv",
  "rtl/dcr_clock_gate.sv",
  "rtl/dcr_sync.sv",
  "rtl/dcr_reset_sync.sv",
  "rtl/dcr_sram_256x32.sv",
  "rtl/dcr_frame_counter.sv",
  "rtl/dcr_sample_delay.sv",
  "rtl/dcr_template_store.sv",
  "rtl/dcr_window_tracker.sv",
  "rtl/dcr_loop_filter.sv",
  "rtl/dcr_span_accumulator.sv",
  "rtl/dcr_decimator.sv",
  "rtl/dcr_result_formatter.sv",
  "rtl/dcr_channel.sv",
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The top's own scan flops and chains are inserted after synthesis; the RTL ties scan_out[47:32] low."

# Chip reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The raw chip reset enters only the ten reset synchronizers."

# Channel crossings
[[crossing]]
scheme = "synchroniser"
from = [
  "u_slice*.u_env_fifo.write_gray",
  "u_slice*.u_env_fifo.read_gray",
  "u_slice*.u_result_fifo.write_gray",
  "u_slice*.u_result_fifo.read_gray",
  "u_slice*.u_place_fifo.write_gray",
  "u_slice*.u_env_fifo.write_binary",
  "u_slice*.u_result_fifo.write_binary",
  "u_slice*.u_place_fifo.write_binary",
  "u_slice*.u_place_fifo.read_gray",
]
reason = "Gray pointers, one bit changes per step, each bit through a two-stage synchronizer. Synthesis merges a Gray pointer's top bit with the equal top bit of the binary count, so that bit goes by write_binary in the netlist."

[[crossing]]
scheme = "qualified"
from = [
  "u_slice*.u_env_fifo.storage*",
  "u_slice*.u_result_fifo.storage*",
  "u_slice*.u_place_fifo.storage*",
]
reason = "FIFO words are written before the write pointer moves and are read only once the synchronized pointer shows them."

[[crossing]]
scheme = "synchroniser"
from = ["u_slice*.u_template.request", "u_slice*.u_template.acknowledge"]
reason = "Four-phase template handshake, request and acknowledge levels."

[[crossing]]
scheme = "qualified"
from = ["u_slice*.u_template.tap_hold"]
reason = "The tap is held from the request until the acknowledge returns, and is taken only on the synchronized request."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.stop_request", "u_slice*.u_stop.stop_ack"]
reason = "Four-phase stop request and acknowledge levels."

[[crossing]]
scheme = "static"
from = ["u_regs.g_settings*.setting_*"]
reason = "Channel settings are written only while the channel is stopped with its clock gate closed, so they never change while its partition is clocked."

# Register port bits that the register map never uses
[[allow]]
what = "constant_output"
names = ["s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "No register has a field in these bits and the ID value 0x44435231 has them at zero, so they always read zero (register map, reserved bits read as zero)."

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "Address bits [1:0] are ignored (word registers), and no writable field lies above bit 15, so those write-data bits are ignored as reserved."

# The bin header's frame number reaches bit 8 only after 256 frames of 1,336
# pairs, far past the bench's 40,000-cycle runs, so this run stands apart. It
# counts in coverage and mutants, and not at a release.
[[extra_bench]]
top = "pitcairn_dcr_tb"
files = ["tb/dcr_tb_clock.sv", "tb/dcr_tb_axil_master.sv", "tb/dcr_tb_stream_monitor.sv", "tb/pitcairn_dcr_tb.sv"]
plusargs = ["+test=frames"]
