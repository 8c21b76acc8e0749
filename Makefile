# Pitcairn-DCR build. Results go to build/, which may be a link to a cache folder.

PYTHON ?= python3
SIGNOFF ?= signoff
CORES ?= 8
LEVELS := dcr_channel pitcairn_dcr

.PHONY: all test ci model cases bench xcheck template-reset early signoff own-checks clean

all: signoff

# Continuous integration
test: ci

# The top's mutants are drawn over every module, the partition's included.
ci: model xcheck template-reset
	$(SIGNOFF) run signoff/pitcairn_dcr.toml --only lock,design,bench,mutants,coverage -j $(CORES) --out build/ci/pitcairn_dcr
	$(SIGNOFF) run signoff/dcr_channel.toml --only lock,design,bench,coverage -j $(CORES) --out build/ci/dcr_channel
	$(MAKE) ci-flow
	$(MAKE) early

# Reference model and bench cases
model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) tests/make_cases.py

bench:
	$(SIGNOFF) run signoff/pitcairn_dcr.toml --only design,bench -j $(CORES) --out build/bench/signoff

# Four-state check: no control output is unknown after reset
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref
xcheck:
	mkdir -p build
	iverilog -g2012 -o build/x_after_reset.vvp -s x_after_reset_tb tests/x_after_reset_tb.sv \
	  rtl/dcr_channel_pkg.sv $(filter-out rtl/dcr_channel_pkg.sv,$(wildcard rtl/*.sv)) \
	  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
	vvp -n build/x_after_reset.vvp

# Chip reset in the middle of a tap write, with the reset reaching the
# partition's tap registers at different times
template-reset:
	mkdir -p build
	iverilog -g2012 -o build/template_reset.vvp -s template_reset_tb tests/template_reset_tb.sv \
	  rtl/dcr_channel_pkg.sv $(filter-out rtl/dcr_channel_pkg.sv,$(wildcard rtl/*.sv)) \
	  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
	vvp -n build/template_reset.vvp

# Top netlist with the partition as a black box
build/early/pitcairn_dcr.v: $(wildcard rtl/*.sv) flow/scripts/synth_top_netlist.tcl
	mkdir -p build/early
	TMPDIR=/tmp NETLIST=$@ yosys -q -l build/early/pitcairn_dcr_synth.log -c flow/scripts/synth_top_netlist.tcl

# Constraints on the placed partition and on the top's netlist, with views
# of the globally placed partition
early: build/early/pitcairn_dcr.v
	$(MAKE) -f flow/flow.mk channel-views ABSTRACT_DB=$(CHANNEL_RESULTS)/3_3_place_gp.odb ABSTRACT_SPEF_DIR= \
	  ABSTRACT_DIR=$(CURDIR)/build/early/views
	$(SIGNOFF) run signoff/dcr_channel.toml --early $(CHANNEL_RESULTS)/3_3_place_gp.odb -j $(CORES) --out build/early/dcr_channel
	$(SIGNOFF) run signoff/pitcairn_dcr.toml --early build/early/pitcairn_dcr.v -D channel_views=build/early/views -j $(CORES) --out build/early/pitcairn_dcr

# Full sign-off: both levels from the sources to GDS, sign-off of each
# level, the hand-off views from sign-off's netlists and extraction, and the
# project's own checks. Every step runs, and the target fails at the end if
# any of them failed.
#
# The supply feed points need only the top's grid and partition places,
# which the floorplan fixes, so the partition's sign-off runs beside the
# top's placement, routing and ECO. The top's sign-off reads the partition's
# run, so it comes last.
OWN = build/own
signoff: top-floorplan
	mkdir -p $(OWN)
	rm -f $(OWN)/failed
	$(PYTHON) scripts/power_sources.py build/dcr_channel/6_final.odb build/pitcairn_dcr/2_floorplan.odb signoff
	($(SIGNOFF) run signoff/dcr_channel.toml -j $(CORES) || echo signoff/dcr_channel >> $(OWN)/failed) & \
	  ($(MAKE) -f flow/flow.mk top-eco TOP_NEEDS= || echo flow/pitcairn_dcr >> $(OWN)/failed); \
	  wait
	$(SIGNOFF) run signoff/pitcairn_dcr.toml -j $(CORES) || echo signoff/pitcairn_dcr >> $(OWN)/failed
	$(MAKE) -f flow/flow.mk handoff-views || echo handoff >> $(OWN)/failed
	$(MAKE) own-checks

own-checks:
	mkdir -p $(OWN)
	$(PYTHON) scripts/scan_shift.py dcr_channel --out $(OWN)/scan_shift_dcr_channel > $(OWN)/scan_shift_dcr_channel.txt 2>&1 || echo scan_shift >> $(OWN)/failed
	$(PYTHON) scripts/scan_shift.py pitcairn_dcr --out $(OWN)/scan_shift_pitcairn_dcr > $(OWN)/scan_shift_pitcairn_dcr.txt 2>&1 || echo scan_shift >> $(OWN)/failed
	$(PYTHON) scripts/check_area.py > $(OWN)/area.txt 2>&1 || echo area >> $(OWN)/failed
	for key in clock_tree_report flat_timing pulse_width; do \
	  openroad -exit -no_init -threads 4 scripts/$$key.tcl < /dev/null > $(OWN)/$$key.txt 2>&1 || echo $$key >> $(OWN)/failed; \
	done
	grep -h "^RESULT" $(OWN)/*.txt > $(OWN)/results.txt || true
	cat $(OWN)/results.txt
	test ! -s $(OWN)/failed

clean:
	rm -rf build/*

-include flow/flow.mk
