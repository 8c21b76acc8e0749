# Pitcairn-DCR build. Results go to build/, which may be a link to a cache folder.

PYTHON ?= python3
SIGNOFF ?= signoff
CORES ?= 8
LEVELS := dcr_channel pitcairn_dcr

.PHONY: all test ci model cases bench xcheck early signoff clean

all: signoff

# Continuous integration
test: ci

ci: model
	$(SIGNOFF) run signoff/dcr_channel.toml --only lock,design,bench -j $(CORES) --out build/ci/dcr_channel
	$(SIGNOFF) run signoff/pitcairn_dcr.toml --only lock,design,bench -j $(CORES) --out build/ci/pitcairn_dcr
	$(MAKE) ci-flow
	$(MAKE) early
	$(PYTHON) scripts/check_floorplan.py --level dcr_channel

# Reference model and bench cases
model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) tests/make_cases.py

bench:
	$(SIGNOFF) run signoff/pitcairn_dcr.toml --only design,bench -j $(CORES) --out build/bench/signoff

# Constraints on the placed partition and the synthesized top
early:
	$(SIGNOFF) run signoff/dcr_channel.toml --early build/dcr_channel/3_3_place_gp.odb -j $(CORES) --out build/early/dcr_channel
	$(SIGNOFF) run signoff/pitcairn_dcr.toml --early build/pitcairn_dcr/1_synth.v -j $(CORES) --out build/early/pitcairn_dcr

# Full sign-off of both levels, partition first
signoff:
	$(SIGNOFF) run signoff/dcr_channel.toml -j $(CORES)
	$(SIGNOFF) run signoff/pitcairn_dcr.toml -j $(CORES)

clean:
	rm -rf build/*

-include flow/flow.mk
