# Physical design: channel partition and top, through OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_ROOT)/flow
FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
PYTHON ?= python3

CHANNEL_BUILD ?= $(PROJECT_ROOT)/build/dcr_channel
TOP_BUILD ?= $(PROJECT_ROOT)/build/pitcairn_dcr
CHANNEL_SDC ?= $(PROJECT_ROOT)/constraints/dcr_channel_func.sdc
TOP_SDC ?= $(PROJECT_ROOT)/constraints/pitcairn_dcr_func.sdc
FLOW_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHANNEL_RESULTS = $(CHANNEL_BUILD)/results/ihp-sg13g2/dcr_channel/base
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/pitcairn_dcr/base

# One ORFS make per level. The SDC path goes in twice: SDC_FILE is erased
# after synthesis, and the clock tree hook reads it again.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  NUM_CORES=$(FLOW_CORES) \
  OPENROAD_EXE=$(shell command -v openroad) \
  YOSYS_EXE=$(shell command -v yosys) \
  VERILOG_FILES="$(FLOW_RTL)"
CHANNEL_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/dcr_channel/config.mk WORK_HOME=$(CHANNEL_BUILD) \
  SDC_FILE=$(CHANNEL_SDC) FLOW_SDC_FILE=$(CHANNEL_SDC)
CHANNEL_VIEWS ?= $(CHANNEL_BUILD)
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/pitcairn_dcr/config.mk WORK_HOME=$(TOP_BUILD) \
  SDC_FILE=$(TOP_SDC) FLOW_SDC_FILE=$(TOP_SDC) CHANNEL_VIEWS=$(CHANNEL_VIEWS)

.PHONY: channel-views channel-floorplan-tcl channel-synth channel-floorplan channel-global-place channel-place channel-abstract \
  channel-cts channel-route channel-final channel-eco channel-eco-step channel-report channel-check \
  top-floorplan-tcl top-synth top-floorplan top-place top-cts top-route top-final top-eco top-eco-step top-report top-check \
  ci-flow flow-pictures handoff handoff-views top-steps channel-steps

# Channel partition

channel-floorplan-tcl:
	$(PYTHON) $(FLOW_DIR)/floorplan.py dcr_channel $(CHANNEL_BUILD)/floorplan

# ORFS reads a copy of the SDC in the results folder after synthesis, so the
# file that the SDC sources goes beside it
channel-synth:
	mkdir -p $(CHANNEL_RESULTS)
	cp $(PROJECT_ROOT)/constraints/neighbours.tcl $(CHANNEL_RESULTS)/
	$(CHANNEL_ORFS) synth
	ln -sfn $(CHANNEL_RESULTS)/1_2_yosys.v $(CHANNEL_BUILD)/1_synth.v
	ln -sfn $(CHANNEL_RESULTS)/1_synth.odb $(CHANNEL_BUILD)/1_synth.odb

channel-floorplan: channel-synth channel-floorplan-tcl
	$(CHANNEL_ORFS) floorplan
	ln -sfn $(CHANNEL_RESULTS)/2_floorplan.odb $(CHANNEL_BUILD)/2_floorplan.odb

channel-global-place: channel-floorplan
	$(CHANNEL_ORFS) $(CHANNEL_RESULTS)/3_3_place_gp.odb

channel-place: channel-floorplan
	$(CHANNEL_ORFS) place
	ln -sfn $(CHANNEL_RESULTS)/3_place.odb $(CHANNEL_BUILD)/3_place.odb
	ln -sfn $(CHANNEL_RESULTS)/3_place.sdc $(CHANNEL_BUILD)/3_place.sdc

# Views of the routed partition for the top, one corner a session, each from
# sign-off's extraction of that corner
CHANNEL_ABSTRACT_SOURCE ?= 6_final
CHANNEL_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
CHANNEL_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
CHANNEL_TYPICAL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
ABSTRACT_DB ?= $(CHANNEL_ECO)/$(CHANNEL_ABSTRACT_SOURCE).odb
ABSTRACT_DIR ?= $(CHANNEL_BUILD)
CHANNEL_VIEW_EXTRACTION = $(CHANNEL_BUILD)/views_extraction
ABSTRACT_SPEF_DIR ?= $(CHANNEL_VIEW_EXTRACTION)/parasitics
abstract_spef = $(if $(ABSTRACT_SPEF_DIR),$(ABSTRACT_SPEF_DIR)/$(1))
ABSTRACT = ABSTRACT_DB=$(ABSTRACT_DB) ABSTRACT_SDC=$(CHANNEL_SDC) \
  ABSTRACT_DIR=$(ABSTRACT_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  SLOW_LIB_FILES="$(CHANNEL_SLOW_LIBS)" FAST_LIB_FILES="$(CHANNEL_FAST_LIBS)" \
  TYPICAL_LIB_FILES="$(CHANNEL_TYPICAL_LIBS)"

channel-abstract: channel-eco
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/dcr_channel.toml --only parasitics -j $(FLOW_CORES) --out $(CHANNEL_VIEW_EXTRACTION)
	$(MAKE) -f $(FLOW_DIR)/flow.mk channel-views

channel-views:
	mkdir -p $(ABSTRACT_DIR)
	$(ABSTRACT) ABSTRACT_CORNER=slow ABSTRACT_SPEF=$(call abstract_spef,slow_1p08V_125C.spef) \
	  openroad -exit -no_init -threads $(FLOW_CORES) \
	  -log $(ABSTRACT_DIR)/abstract_slow.log $(FLOW_DIR)/scripts/abstract.tcl < /dev/null
	$(ABSTRACT) ABSTRACT_CORNER=typical ABSTRACT_SPEF=$(call abstract_spef,typ_1p20V_25C.spef) \
	  openroad -exit -no_init -threads $(FLOW_CORES) \
	  -log $(ABSTRACT_DIR)/abstract_typical.log $(FLOW_DIR)/scripts/abstract.tcl < /dev/null
	$(ABSTRACT) ABSTRACT_CORNER=fast ABSTRACT_SPEF=$(call abstract_spef,fast_1p32V_m40C.spef) \
	  openroad -exit -no_init -threads $(FLOW_CORES) \
	  -log $(ABSTRACT_DIR)/abstract_fast.log $(FLOW_DIR)/scripts/abstract.tcl < /dev/null

channel-cts: channel-place
	$(CHANNEL_ORFS) cts
	ln -sfn $(CHANNEL_RESULTS)/4_cts.odb $(CHANNEL_BUILD)/4_cts.odb

channel-route: channel-cts
	$(CHANNEL_ORFS) route
	ln -sfn $(CHANNEL_RESULTS)/5_route.odb $(CHANNEL_BUILD)/5_route.odb

channel-final: channel-route
	$(CHANNEL_ORFS) finish

# Timing ECO on the routed partition, as a variant of its own; the links
# name the result that the views and sign-off read
ECO_VARIANT ?= eco10
ECO_SETTINGS ?=
ECO_INPUT ?= $(CHANNEL_RESULTS)
CHANNEL_ECO = $(CHANNEL_BUILD)/results/ihp-sg13g2/dcr_channel/$(ECO_VARIANT)
PLATFORM_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
# Nine rounds: the second mends what the first round's new wires broke.
# The third keeps 0.3 ns of setup where sign-off's extraction (12% more
# capacitance at the slow corner) took 0.27 ns from the flow's slack, makes
# delay cells on those paths smaller where hold allows, holds capacitance
# 20% under the limit, buffers ports again after hold repair, and repairs
# antennas after its reroute. The fourth keeps those settings, moves every
# SRAM capture register that stands more than 25 um from its macro pin next
# to the pin, and repairs slew and capacitance on a global route of the
# edited nets instead of on the previous round's SPEF. The fifth repairs
# setup and capacitance on the fourth's extraction, where the moved
# registers' nets and the new buffers have parasitics of their own. The
# sixth keeps 0.45 ns of setup: on the fifth's result sign-off read the
# tracker's tap select 0.34 ns worse than the flow, a chain of buf_1 cells
# whose loads its extraction puts 12% higher.
ECO_ROUND4 = ECO_SETUP_MARGIN=0.3 ECO_TRIM_MARGIN=0.3 ECO_CAP_MARGIN=20 ECO_ANTENNA_ITERS=3 ECO_PORTS_AFTER_REPAIR=1
ECO_ROUND5 = $(ECO_ROUND4) ECO_CAPTURE_DISTANCE=25 ECO_ROUTE_ESTIMATE=1
ECO_ROUND6 = $(ECO_ROUND4) ECO_ROUTE_ESTIMATE=1
ECO_ROUND7 = ECO_SETUP_MARGIN=0.45 ECO_TRIM_MARGIN=0.45 ECO_CAP_MARGIN=20 ECO_ANTENNA_ITERS=3 ECO_PORTS_AFTER_REPAIR=1 ECO_ROUTE_ESTIMATE=1
# The seventh round repairs on sign-off's own extraction of the sixth's
# result, whose rules differ from the flow's: on a rebuilt partition the
# flow's report read the formatter's worst path at -0.25 ns and sign-off at
# -0.86 ns, on size-1 gates driving long wires, which it buffers under a
# slew limit of 1.0 ns. It also moves register clock pins that stand over
# 300 um from their driver to a nearer leaf.
SIGNOFF ?= signoff
ECO_EXTRACTION = $(CHANNEL_BUILD)/eco7_extraction
ECO_ROUND8 = ECO_SETUP_MARGIN=0.3 ECO_TRIM_MARGIN=0.3 ECO_CAP_MARGIN=20 ECO_ANTENNA_ITERS=3 ECO_PORTS_AFTER_REPAIR=1 \
  ECO_ROUTE_ESTIMATE=1 ECO_CLOCK_REACH=300 ECO_MAX_SLEW=1.0 ECO_SLOW_SPEF=$(ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef \
  ECO_FAST_SPEF=$(ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef
# The eighth round repairs hold and the clock slew that the seventh left
# (a scan path 0.008 ns short at the fast corner, and a register 174 um from
# its clock driver at 151 ps against 150 ps), on sign-off's extraction of
# the seventh's result. A register over 150 um from its clock driver goes to
# a leaf, or takes a clock buffer of its own.
ECO_EXTRACTION8 = $(CHANNEL_BUILD)/eco8_extraction
ECO_ROUND9 = ECO_SETUP_MARGIN=0.3 ECO_TRIM_MARGIN=0.3 ECO_CAP_MARGIN=20 ECO_ANTENNA_ITERS=3 ECO_PORTS_AFTER_REPAIR=1 \
  ECO_ROUTE_ESTIMATE=1 ECO_CLOCK_REACH=150 ECO_MAX_SLEW=1.0 ECO_SLOW_SPEF=$(ECO_EXTRACTION8)/parasitics/slow_1p08V_125C.spef \
  ECO_FAST_SPEF=$(ECO_EXTRACTION8)/parasitics/fast_1p32V_m40C.spef
# The ninth round moves the registers that the tree builder hung on upper
# nodes of the tree, where the net also drives the next level of buffers, to
# a leaf: those 14 registers were clocked one stage early and set ch_clk's
# skew through the partition at 0.609 ns against 0.6.
ECO_EXTRACTION9 = $(CHANNEL_BUILD)/eco9_extraction
ECO_ROUND10 = ECO_SETUP_MARGIN=0.3 ECO_TRIM_MARGIN=0.3 ECO_CAP_MARGIN=20 ECO_ANTENNA_ITERS=3 ECO_PORTS_AFTER_REPAIR=1 \
  ECO_ROUTE_ESTIMATE=1 ECO_CLOCK_REACH=150 ECO_CLOCK_EARLY=1 ECO_MAX_SLEW=1.0 \
  ECO_SLOW_SPEF=$(ECO_EXTRACTION9)/parasitics/slow_1p08V_125C.spef \
  ECO_FAST_SPEF=$(ECO_EXTRACTION9)/parasitics/fast_1p32V_m40C.spef
channel-eco: channel-final
	$(MAKE) -f $(FLOW_DIR)/flow.mk channel-eco-step ECO_INPUT=$(CHANNEL_RESULTS) ECO_VARIANT=eco2
	$(MAKE) -f $(FLOW_DIR)/flow.mk channel-eco-step ECO_INPUT=$(CHANNEL_BUILD)/results/ihp-sg13g2/dcr_channel/eco2 ECO_VARIANT=eco3
	$(MAKE) -f $(FLOW_DIR)/flow.mk channel-eco-step ECO_INPUT=$(CHANNEL_BUILD)/results/ihp-sg13g2/dcr_channel/eco3 ECO_VARIANT=eco4 \
	  ECO_SETTINGS="$(ECO_ROUND4)"
	$(MAKE) -f $(FLOW_DIR)/flow.mk channel-eco-step ECO_INPUT=$(CHANNEL_BUILD)/results/ihp-sg13g2/dcr_channel/eco4 ECO_VARIANT=eco5 \
	  ECO_SETTINGS="$(ECO_ROUND5)"
	$(MAKE) -f $(FLOW_DIR)/flow.mk channel-eco-step ECO_INPUT=$(CHANNEL_BUILD)/results/ihp-sg13g2/dcr_channel/eco5 ECO_VARIANT=eco6 \
	  ECO_SETTINGS="$(ECO_ROUND6)"
	$(MAKE) -f $(FLOW_DIR)/flow.mk channel-eco-step ECO_INPUT=$(CHANNEL_BUILD)/results/ihp-sg13g2/dcr_channel/eco6 ECO_VARIANT=eco7 \
	  ECO_SETTINGS="$(ECO_ROUND7)"
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/dcr_channel.toml --only parasitics -j $(FLOW_CORES) --out $(ECO_EXTRACTION)
	$(MAKE) -f $(FLOW_DIR)/flow.mk channel-eco-step ECO_INPUT=$(CHANNEL_BUILD)/results/ihp-sg13g2/dcr_channel/eco7 ECO_VARIANT=eco8 \
	  ECO_SETTINGS="$(ECO_ROUND8)"
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/dcr_channel.toml --only parasitics -j $(FLOW_CORES) --out $(ECO_EXTRACTION8)
	$(MAKE) -f $(FLOW_DIR)/flow.mk channel-eco-step ECO_INPUT=$(CHANNEL_BUILD)/results/ihp-sg13g2/dcr_channel/eco8 ECO_VARIANT=eco9 \
	  ECO_SETTINGS="$(ECO_ROUND9)"
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/dcr_channel.toml --only parasitics -j $(FLOW_CORES) --out $(ECO_EXTRACTION9)
	$(MAKE) -f $(FLOW_DIR)/flow.mk channel-eco-step ECO_INPUT=$(CHANNEL_BUILD)/results/ihp-sg13g2/dcr_channel/eco9 ECO_VARIANT=eco10 \
	  ECO_SETTINGS="$(ECO_ROUND10)"

# One ECO round on a routed level, as a variant of its own, and the links
# to its result: $(call eco_round,SETTINGS,INPUT,OUTPUT,SDC,SLOW_LIBS,
# FAST_LIBS,LOG,ORFS,VARIANT,LEVEL_BUILD)
define eco_round
	mkdir -p $(3) $(dir $(7))
	$(1) ECO_DB=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef ECO_SDC=$(4) \
	  ECO_DIR=$(3) SLOW_LIB_FILES="$(5)" FAST_LIB_FILES="$(6)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FASTROUTE_TCL=$(FLOW_DIR)/scripts/fastroute.tcl \
	  DONT_USE_CELLS="$(PLATFORM_DONT_USE)" FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" TEST_CONTROLS=free \
	  openroad -exit -no_init -threads $(FLOW_CORES) -log $(7) $(FLOW_DIR)/scripts/eco_timing.tcl < /dev/null > /dev/null
	cp $(3)/6_1_fill.sdc $(3)/6_final.sdc
	$(8) FLOW_VARIANT=$(9) do-6_report do-gds
	ln -sfn $(3)/6_final.odb $(10)/6_final.odb
	ln -sfn $(3)/6_final.gds $(10)/6_final.gds
endef

channel-eco-step:
	$(call eco_round,$(ECO_SETTINGS),$(ECO_INPUT),$(CHANNEL_ECO),$(CHANNEL_SDC),$(CHANNEL_SLOW_LIBS),$(CHANNEL_FAST_LIBS),$(CHANNEL_BUILD)/logs/ihp-sg13g2/dcr_channel/$(ECO_VARIANT)/6_0_eco.log,$(CHANNEL_ORFS),$(ECO_VARIANT),$(CHANNEL_BUILD))

channel-report:
	REPORT_DB=$(CHANNEL_BUILD)/3_place.odb REPORT_SDC=$(CHANNEL_SDC) REPORT_DIR=$(CHANNEL_BUILD) TEST_CONTROLS=free \
	  SLOW_LIB_FILES="$(CHANNEL_SLOW_LIBS)" FAST_LIB_FILES="$(CHANNEL_FAST_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FASTROUTE_TCL=$(FLOW_DIR)/scripts/fastroute.tcl \
	  openroad -exit -no_init -threads $(FLOW_CORES) -log $(CHANNEL_BUILD)/3_place_report.log \
	  $(FLOW_DIR)/scripts/report_place.tcl < /dev/null > /dev/null

channel-check:
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py dcr_channel $(CHANNEL_BUILD)/3_place.odb

# Top

top-floorplan-tcl:
	$(PYTHON) $(FLOW_DIR)/floorplan.py pitcairn_dcr $(TOP_BUILD)/floorplan

# The top waits for the routed partition's views, unless other views are
# given (CHANNEL_VIEWS and TOP_NEEDS empty)
TOP_NEEDS ?= channel-abstract
top-synth: $(TOP_NEEDS)
	mkdir -p $(TOP_RESULTS)
	cp $(PROJECT_ROOT)/constraints/neighbours.tcl $(TOP_RESULTS)/
	$(TOP_ORFS) synth
	ln -sfn $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v
	ln -sfn $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/1_synth.odb

top-floorplan: top-synth top-floorplan-tcl
	$(TOP_ORFS) floorplan
	ln -sfn $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/2_floorplan.odb

top-place: top-floorplan
	$(TOP_ORFS) place
	ln -sfn $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/3_place.odb
	ln -sfn $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/3_place.sdc

top-cts: top-place
	$(TOP_ORFS) cts
	ln -sfn $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/4_cts.odb

top-route: top-cts
	$(TOP_ORFS) route
	ln -sfn $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/5_route.odb

top-final: top-route
	$(TOP_ORFS) finish
	ln -sfn $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/6_final.odb
	ln -sfn $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/6_final.gds

TOP_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib $(CHANNEL_VIEWS)/dcr_channel_slow.lib
TOP_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib $(CHANNEL_VIEWS)/dcr_channel_fast.lib

# Top ECO on sign-off's own extraction
# With the corrected partition views, the routed top missed hold by 0.5 ps
# at the fast corner on sign-off's extraction, and the extraction left one
# SRAM tie pin off its net. The round repairs hold to a small margin on that
# extraction and mends the partly extracted nets, and leaves slew and
# capacitance as the flow repaired them, but for the size-1 drivers below.
# Sign-off's extraction run
# fails on such a net but still writes every corner's SPEF, which the round
# needs, so only a missing SPEF stops the target.
#
# The whole top is routed again after the edits. An incremental detailed
# route there left 36 to 41 clock nets that it had not been asked to touch
# open (the trunks with their wide rule, clones and port nets), with or
# without antenna repair. The clock layers are those of the flow's route.
TOP_ECO_EXTRACTION = $(TOP_BUILD)/eco_extraction
TOP_ECO = $(TOP_BUILD)/results/ihp-sg13g2/pitcairn_dcr/eco
#
# The round repairs hold only. With the neighbours' budgets the skid
# buffer's tready path came within the 0.15 ns setup margin, and the
# resizer's first cell swap on it stopped the session with signal 11 in the
# global router's callback (GlobalRouter::addDirtyNet from swapMaster). The
# routed top meets setup at sign-off before the round, so its margin is 0.
#
# Size-1 drivers within 20% of their capacitance limit, or on an SRAM
# input, take size 2 before the round's edits: the reroute moved two nets
# over their limits at sign-off (top-v6-eco1). Drivers of partition pins
# get the partition's assumed drive (drivers.mk).
include $(FLOW_DIR)/pitcairn_dcr/drivers.mk
TOP_ECO_SETTINGS = ECO_SETUP_MARGIN=0.0 ECO_HOLD_MARGIN=0.05 ECO_ANTENNA_ITERS=3 ECO_REPAIR_DESIGN=0 \
  ECO_WEAK_DRIVER_MARGIN=20 PARTITION_INPUT_DRIVER=$(PARTITION_INPUT_DRIVER) \
  PARTITION_INPUT_WEAKER="$(PARTITION_INPUT_WEAKER)" \
  ECO_FULL_REROUTE=1 CLOCK_ROUTING_LAYERS=Metal4-Metal5 \
  ECO_SRAM_BUFFERS=0 ECO_PORT_SKIP=* ECO_PARTIAL_NETS=1 \
  ECO_SLOW_SPEF=$(TOP_ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef \
  ECO_FAST_SPEF=$(TOP_ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef
top-eco: top-final
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/pitcairn_dcr.toml --only parasitics -j $(FLOW_CORES) --out $(TOP_ECO_EXTRACTION) \
	  || test -s $(TOP_ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef
	$(MAKE) -f $(FLOW_DIR)/flow.mk top-eco-step

top-eco-step:
	$(call eco_round,$(TOP_ECO_SETTINGS),$(TOP_RESULTS),$(TOP_ECO),$(TOP_SDC),$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS),$(TOP_BUILD)/logs/ihp-sg13g2/pitcairn_dcr/eco/6_0_eco.log,$(TOP_ORFS),eco,$(TOP_BUILD))

top-report:
	REPORT_DB=$(TOP_BUILD)/3_place.odb REPORT_SDC=$(TOP_SDC) REPORT_DIR=$(TOP_BUILD) TEST_CONTROLS=free \
	  SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FASTROUTE_TCL=$(FLOW_DIR)/scripts/fastroute.tcl \
	  openroad -exit -no_init -threads $(FLOW_CORES) -log $(TOP_BUILD)/3_place_report.log \
	  $(FLOW_DIR)/scripts/report_place.tcl < /dev/null > /dev/null

top-check:
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py pitcairn_dcr $(TOP_BUILD)/3_place.odb

# ORFS steps of one level without their prerequisites, after a change whose
# effect starts at those steps (make top-steps STEPS="do-cts do-route")
top-steps:
	$(TOP_ORFS) $(STEPS)

channel-steps:
	$(CHANNEL_ORFS) $(STEPS)

# Hand-off views of both routed levels: GDS, LEF, Liberty per corner,
# netlist, SPEF per corner and the constraints of each mode. The netlist and
# the SPEF are sign-off's own (its final netlist and its extraction at each
# corner), so the views follow a sign-off run of each level.
HANDOFF ?= $(PROJECT_ROOT)/build/handoff
SIGNOFF_OUT ?= $(PROJECT_ROOT)/build/signoff
TOP_TYPICAL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib $(CHANNEL_VIEWS)/dcr_channel_typical.lib
TOP_VIEWS = ABSTRACT_NAME=pitcairn_dcr ABSTRACT_DB=$(TOP_ECO)/6_final.odb \
  ABSTRACT_SDC=$(TOP_SDC) ABSTRACT_DIR=$(HANDOFF)/pitcairn_dcr PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" TYPICAL_LIB_FILES="$(TOP_TYPICAL_LIBS)"

handoff: channel-abstract top-eco
	$(MAKE) -f $(FLOW_DIR)/flow.mk handoff-views

# Stand-alone constraints of one level in both modes, with the reference
# registers resolved on sign-off's extraction, then read back in OpenSTA on
# the hand-off netlist: $(call handoff_sdc,LEVEL,DB,SLOW_LIBS,FAST_LIBS)
define handoff_sdc
	for mode in func shift; do \
	  HANDOFF_DB=$(2) HANDOFF_SLOW_SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef HANDOFF_FAST_SPEF=$(HANDOFF)/$(1)/$(1)_fast.spef \
	    HANDOFF_SDC_DIR=$(PROJECT_ROOT)/constraints HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF)/$(1) \
	    SLOW_LIB_FILES="$(3)" FAST_LIB_FILES="$(4)" openroad -exit -no_init -threads $(FLOW_CORES) \
	    -log $(HANDOFF)/$(1)/sdc_$$mode.log $(PROJECT_ROOT)/scripts/handoff_sdc.tcl < /dev/null > /dev/null || exit 1; \
	  for corner in slow fast; do \
	    libs="$(3)"; test $$corner = slow || libs="$(4)"; \
	    CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_TOP=$(1) CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$$corner.spef \
	      CHECK_SDC=$(HANDOFF)/$(1)/$(1)_$$mode.sdc CHECK_LIBS="$$libs" sta -no_init -exit \
	      $(PROJECT_ROOT)/scripts/check_handoff_sdc.tcl < /dev/null > $(HANDOFF)/$(1)/check_$${mode}_$$corner.txt 2>&1; \
	    tail -1 $(HANDOFF)/$(1)/check_$${mode}_$$corner.txt; \
	    grep -q "^RESULT handoff_sdc PASS" $(HANDOFF)/$(1)/check_$${mode}_$$corner.txt || exit 1; \
	  done; \
	done
endef

handoff-views:
	mkdir -p $(HANDOFF)/dcr_channel $(HANDOFF)/pitcairn_dcr
	$(MAKE) -f $(FLOW_DIR)/flow.mk channel-views ABSTRACT_DIR=$(HANDOFF)/dcr_channel \
	  ABSTRACT_SPEF_DIR=$(SIGNOFF_OUT)/dcr_channel/parasitics
	# The top was built and signed off on the partition's views
	for corner in slow typical fast; do \
	  cmp $(HANDOFF)/dcr_channel/dcr_channel_$$corner.lib $(CHANNEL_VIEWS)/dcr_channel_$$corner.lib || exit 1; \
	done
	for corner in slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  $(TOP_VIEWS) ABSTRACT_CORNER=$${corner%%:*} ABSTRACT_SPEF=$(SIGNOFF_OUT)/pitcairn_dcr/parasitics/$${corner#*:}.spef \
	    TEST_CONTROLS=free openroad -exit -no_init -threads $(FLOW_CORES) \
	    -log $(HANDOFF)/pitcairn_dcr/views_$${corner%%:*}.log $(FLOW_DIR)/scripts/abstract.tcl < /dev/null || exit 1; \
	done
	cp $(CHANNEL_ECO)/6_final.gds $(HANDOFF)/dcr_channel/dcr_channel.gds
	cp $(TOP_ECO)/6_final.gds $(HANDOFF)/pitcairn_dcr/pitcairn_dcr.gds
	for level in dcr_channel pitcairn_dcr; do \
	  cp $(SIGNOFF_OUT)/$$level/layout/final.v $(HANDOFF)/$$level/$$level.v || exit 1; \
	  cp $(SIGNOFF_OUT)/$$level/parasitics/slow_1p08V_125C.spef $(HANDOFF)/$$level/$${level}_slow.spef || exit 1; \
	  cp $(SIGNOFF_OUT)/$$level/parasitics/typ_1p20V_25C.spef $(HANDOFF)/$$level/$${level}_typical.spef || exit 1; \
	  cp $(SIGNOFF_OUT)/$$level/parasitics/fast_1p32V_m40C.spef $(HANDOFF)/$$level/$${level}_fast.spef || exit 1; \
	done
	$(call handoff_sdc,dcr_channel,$(CHANNEL_ECO)/6_final.odb,$(CHANNEL_SLOW_LIBS),$(CHANNEL_FAST_LIBS))
	$(call handoff_sdc,pitcairn_dcr,$(TOP_ECO)/6_final.odb,$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS))

# CI: the partition through global placement, then its grid, constraints
# and floorplan are checked.
ci-flow: channel-global-place
	CHECK_DB=$(CHANNEL_RESULTS)/2_floorplan.odb openroad -exit -no_init \
	  -log $(CHANNEL_BUILD)/ci_grid.log $(FLOW_DIR)/scripts/ci_grid.tcl < /dev/null
	CHECK_DB=$(CHANNEL_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CHANNEL_SDC) CHECK_LIBS="$(CHANNEL_SLOW_LIBS)" \
	  CHECK_LOG=$(CHANNEL_BUILD)/ci_constraints.log TEST_CONTROLS=free openroad -exit -no_init \
	  -log $(CHANNEL_BUILD)/ci_constraints.log $(FLOW_DIR)/scripts/ci_constraints.tcl < /dev/null
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py dcr_channel $(CHANNEL_RESULTS)/3_3_place_gp.odb

# Pictures of the placed levels
flow-pictures:
	openroad -python -exit -no_init $(FLOW_DIR)/scripts/layout_picture.py $(CHANNEL_BUILD)/3_place.odb $(CHANNEL_BUILD)/3_place.png 500
	openroad -python -exit -no_init $(FLOW_DIR)/scripts/layout_picture.py $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.png 900
