# firenze-PIA build and test entry points
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := build
SIGNOFF_CORES ?= 5

.PHONY: all test test-model test-cases signoff-tile signoff-top check-lock signoff signoff-tile-full signoff-top-full handoff scan-tile-final scan-top-final top-check-final

all: handoff

# TESTS
# CI runs this target with make -j3, so the two sign-off runs and the tile flow go side by side.
test: test-model test-cases xprop xprop-fault signoff-tile signoff-top tile-ci scan-tile scan-tile-fault top-ci

test-model:
	python3 tests/test_model.py

test-cases:
	python3 tests/cases/gen_cases.py --check

signoff-tile:
	signoff run signoff/pia_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_ci_tile

signoff-top:
	signoff run signoff/pia_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_ci_top

check-lock:
	signoff lock

include flow/pia_tile/rules.mk
include flow/pia_tile/backend.mk
include flow/pia_top/rules.mk
include flow/pia_top/backend.mk
include flow/targets.mk
include flow/flat.mk
include tests/xprop/rules.mk
include tests/scan/rules.mk

# Both reset-check targets write into build/xprop, so the fault run waits for the plain one.
xprop-fault: | xprop

# The scan checks read the tile's globally placed database, which tile-ci builds.
scan-tile: | tile-ci
scan-tile-fault: | scan-tile

# The top's floorplan in CI is built against views of the tile's global placement.
top-ci: | tile-ci

# SIGN-OFF
# Both levels from the checkout to GDS, the command on each level and the project's own checks. The tile's run
# stays in build/signoff/pia_tile, where the top's run reads its verdict. make -k runs every check past a miss.
signoff: signoff-tile-full signoff-top-full flat-timing clock-report views-check targets-check scan-tile-final \
  scan-top-final xprop top-check-final

signoff-tile-full: tile-backend
	signoff run signoff/pia_tile.toml -j $(SIGNOFF_CORES)

signoff-top-full: signoff-tile-full top-gds
	signoff run signoff/pia_top.toml -j $(SIGNOFF_CORES)

# The targets check reads the final databases as they stand.
targets-check: | tile-final top-final

scan-tile-final: tile-backend
	$(MAKE) --no-print-directory scan-tile SCAN_DB=build/pia_tile/6_final.odb

scan-top-final: tile-backend top-final
	$(MAKE) --no-print-directory scan-top SCAN_TOP_DB=build/pia_top/results/6_final.odb SCAN_TILE_DB=build/pia_tile/6_final.odb

top-check-final: top-final
	$(MAKE) --no-print-directory top-check-floorplan TOP_CHECK_ODB=build/pia_top/results/6_final.odb

# HAND-OFF VIEWS
# GDS, LEF, netlist, SPEF and constraints of both levels, the tile's Liberty at SS, TT and FF, and the top's
# bump points. ASAP7 has one set of extraction rules, so each level has one SPEF, which serves every corner.
HANDOFF := $(BUILD)/handoff
handoff: tile-backend top-gds
	mkdir -p $(HANDOFF)/pia_tile $(HANDOFF)/pia_top
	cp build/pia_tile/6_final.gds $(HANDOFF)/pia_tile/pia_tile.gds
	cp build/pia_tile/views/pia_tile.lef build/pia_tile/views/pia_tile_{SS,TT,FF}.lib $(HANDOFF)/pia_tile/
	cp build/pia_tile/6_final.v $(HANDOFF)/pia_tile/pia_tile.v
	cp build/pia_tile/6_final.spef $(HANDOFF)/pia_tile/pia_tile.spef
	cp constraints/pia_tile_func.sdc constraints/pia_tile_shift.sdc $(HANDOFF)/pia_tile/
	cp build/pia_top/results/6_final.gds $(HANDOFF)/pia_top/pia_top.gds
	cp build/pia_top/results/pia_top.lef $(HANDOFF)/pia_top/pia_top.lef
	cp build/pia_top/results/6_final.v $(HANDOFF)/pia_top/pia_top.v
	cp build/pia_top/results/6_final.spef $(HANDOFF)/pia_top/pia_top.spef
	cp build/pia_top/results/bumps.toml $(HANDOFF)/pia_top/pia_top_bumps.toml
	cp constraints/pia_top_func.sdc constraints/pia_top_shift.sdc $(HANDOFF)/pia_top/
	ls -l $(HANDOFF)/pia_tile $(HANDOFF)/pia_top
