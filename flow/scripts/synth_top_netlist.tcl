# Netlist of the top with the partition as a black box, for --early in CI,
# where the partition's views are not built.
yosys -import

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdlib $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib -overwrite $stdlib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -lib $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set files [lsort [glob rtl/*.sv]]
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top pitcairn_dcr \
  --blackboxed-module RM_IHPSG13_2P_256x16_c2_bm_bist --blackboxed-module RM_IHPSG13_2P_256x32_c2_bm_bist \
  --blackboxed-module sg13g2_slgcp_1 --blackboxed-module dcr_channel {*}$files
hierarchy -check -top pitcairn_dcr

synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine
synth -top pitcairn_dcr -run fine:
renames -wire
opt -purge
dfflibmap -liberty $stdlib
opt
abc -liberty $stdlib -D 7500
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
write_verilog -noexpr -nohex -nodec $::env(NETLIST)
