# Channel partition sign-off
include = ["signoff/dcr_channel.limits.toml", "signoff/dcr_channel.power.toml"]
design = "signoff/designs/dcr_channel.json"

[files]
synth = "build/dcr_channel/1_synth.v"
odb = "build/dcr_channel/6_final.odb"
gds = "build/dcr_channel/6_final.gds"

# The top's search memory, which the partition's bench runs inside the top
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dcr_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcr_channel_shift.sdc"]

# Port budgets, derived from the top's in the plan
[[timing.port]]
name = ["ch_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["fe_sample*", "fe_frame"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["fe_phase*"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.2, 1.0]

[[timing.port]]
name = ["stop_req", "place_*", "tmpl_*", "scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["stat_idle", "env_*", "res_valid", "res_last", "res_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["fe_sample*", "fe_frame", "stop_req", "res_ready", "place_*", "tmpl_*", "scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 10.5]

[[timing.port]]
name = ["fe_phase*", "stat_idle", "env_*", "res_valid", "res_last", "res_data*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.5]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are inserted after synthesis; the RTL ties scan_out low."

[[crossing]]
scheme = "static"
from = ["set_*"]
reason = "Settings are written only while the channel is stopped with its clock gate closed, so they never change while ch_clk runs."

# The bin header's frame number reaches bit 8 only after 256 frames of 1,336
# pairs, far past the bench's 40,000-cycle runs, so this run stands apart. It
# counts in coverage and mutants, and not at a release.
[[extra_bench]]
top = "pitcairn_dcr_tb"
files = [
  "rtl/dcr_sram_256x16.sv",
  "rtl/dcr_async_fifo.sv",
  "rtl/dcr_template_bridge.sv",
  "rtl/dcr_stop_controller.sv",
  "rtl/dcr_channel_slice.sv",
  "rtl/dcr_coarse_search.sv",
  "rtl/dcr_register_file.sv",
  "rtl/dcr_skid_buffer.sv",
  "rtl/dcr_stream_arbiter.sv",
  "rtl/pitcairn_dcr.sv",
  "tb/dcr_tb_clock.sv",
  "tb/dcr_tb_axil_master.sv",
  "tb/dcr_tb_stream_monitor.sv",
  "tb/pitcairn_dcr_tb.sv",
]
plusargs = ["+test=frames"]
