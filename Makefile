SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := build
SIGNOFF_CORES ?= 5
SIGNOFF_TOP_CORES ?= $(SIGNOFF_CORES)

.PHONY: all test test-model test-cases signoff-tile signoff-top check-lock signoff signoff-tile-full \
  signoff-top-full handoff scan-tile-final scan-top-final top-check-final

all: handoff

# TESTS
# CI runs this target with make -j3, so the two sign-off runs and the tile flow go side by side.
test: test-model test-cases xprop xprop-fault signoff-tile signoff-top tile-ci scan-tile scan-tile-fault top-ci

test-model:
	python3 tests/test_model.py

test-cases:
	python3 tests/cases/gen_cases.py --check

SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants
signoff-tile:
	signoff run signoff/pia_tile.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_ci_tile

signoff-top:
	signoff run signoff/pia_top.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_ci_top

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
# SIGNOFF_FLAGS passes --record or --release to the command on each level; the command takes them in runs of
# their own.
SIGNOFF_FLAGS ?=
signoff: signoff-tile-full signoff-top-full flat-timing clock-report views-check targets-check scan-tile-final \
  scan-top-final xprop top-check-final top-check-abstract

signoff-tile-full: tile-backend
	signoff run signoff/pia_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-full: signoff-tile-full top-gds
	signoff run signoff/pia_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)

# The views check reads the tile's sign-off folder, and flat timing and the clock report read both, so in a
# parallel make signoff their sessions wait for the runs.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(foreach case,$(VIEWS_CASES),$(VIEWS_OUT)/flat_$(case).log $(VIEWS_OUT)/view_$(case).log): | signoff-tile-full
$(addprefix $(FLAT_OUT)/,timing_SS_func.log timing_SS_shift.log timing_FF_func.log timing_FF_shift.log \
  clocks_SS.log clocks_FF.log): | signoff-top-full
endif

# The targets and abstract checks read the final databases as they stand.
targets-check: | tile-final top-final
top-check-abstract: | top-final

scan-tile-final: tile-backend
	$(MAKE) --no-print-directory scan-tile SCAN_DB=build/pia_tile/6_final.odb

scan-top-final: tile-backend top-final
	$(MAKE) --no-print-directory scan-top SCAN_TOP_DB=build/pia_top/results/6_final.odb \
	  SCAN_TILE_DB=build/pia_tile/6_final.odb

top-check-final: top-final
	$(MAKE) --no-print-directory top-check-floorplan TOP_CHECK_ODB=build/pia_top/results/6_final.odb

# HAND-OFF VIEWS
# GDS, LEF, netlist, SPEF and constraints of both levels, the tile's Liberty at SS, TT and FF, and the top's
# bump points. ASAP7 has one set of extraction rules, so each level has one SPEF, which serves every corner.
# Each mode's SDC is written out by OpenSTA on the final netlist and SPEF (flow/scripts/handoff_sdc.tcl), so
# that its port budgets stand as numbers and it needs none of the sign-off command's helpers.
HANDOFF := $(BUILD)/handoff
HANDOFF_SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
HANDOFF_TOP_LIBS_SS := $(HANDOFF_SRAM_LIBS) build/pia_tile/views/pia_tile_SS.lib
HANDOFF_TOP_LIBS_FF := $(HANDOFF_SRAM_LIBS) build/pia_tile/views/pia_tile_FF.lib
handoff_netlist = $(if $(filter pia_tile,$(1)),build/pia_tile/6_final.v,build/pia_top/results/6_final.v)
handoff_spef = $(if $(filter pia_tile,$(1)),build/pia_tile/6_final.spef,build/pia_top/results/6_final.spef)
# $(call handoff_sdc_run,LEVEL,SDC,OUTPUT,SS_LIBS,FF_LIBS)
handoff_sdc_run = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HANDOFF_NETLIST=$(call handoff_netlist,$(1)) \
  HANDOFF_SPEF=$(call handoff_spef,$(1)) HANDOFF_DESIGN=$(1) HANDOFF_SDC=$(2) HANDOFF_OUT=$(3) \
  HANDOFF_LIBS_SS='$(4)' HANDOFF_LIBS_FF='$(5)' sta -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl
# $(call handoff_sdc,LEVEL,MODE,SS_LIBS,FF_LIBS)
handoff_sdc = $(call handoff_sdc_run,$(1),constraints/$(1)_$(2).sdc,$(HANDOFF)/$(1)/$(1)_$(2).sdc,$(3),$(4)) \
  > $(HANDOFF)/$(1)_$(2)_sdc.log 2>&1 || (tail -20 $(HANDOFF)/$(1)_$(2)_sdc.log; exit 1)
handoff: tile-backend top-gds
	mkdir -p $(HANDOFF)/pia_tile $(HANDOFF)/pia_top
	cp build/pia_tile/6_final.gds $(HANDOFF)/pia_tile/pia_tile.gds
	cp build/pia_tile/views/pia_tile.lef build/pia_tile/views/pia_tile_{SS,TT,FF}.lib $(HANDOFF)/pia_tile/
	cp build/pia_tile/6_final.v $(HANDOFF)/pia_tile/pia_tile.v
	cp build/pia_tile/6_final.spef $(HANDOFF)/pia_tile/pia_tile.spef
	$(foreach mode,func shift,$(call handoff_sdc,pia_tile,$(mode),,) &&) true
	cp build/pia_top/results/6_final.gds $(HANDOFF)/pia_top/pia_top.gds
	cp build/pia_top/results/pia_top.lef $(HANDOFF)/pia_top/pia_top.lef
	cp build/pia_top/results/6_final.v $(HANDOFF)/pia_top/pia_top.v
	cp build/pia_top/results/6_final.spef $(HANDOFF)/pia_top/pia_top.spef
	cp build/pia_top/results/bumps.toml $(HANDOFF)/pia_top/pia_top_bumps.toml
	$(foreach mode,func shift,$(call handoff_sdc,pia_top,$(mode),$(HANDOFF_TOP_LIBS_SS),$(HANDOFF_TOP_LIBS_FF)) &&) true
	ls -l $(HANDOFF)/pia_tile $(HANDOFF)/pia_top

# The SDC must not be written when the mode's constraints name a port that the netlist lacks.
.PHONY: handoff-sdc-fault
handoff-sdc-fault:
	mkdir -p $(HANDOFF)/fault
	sed 's/get_ports scan_en/get_ports scan_enable/' constraints/pia_tile_func.sdc > $(HANDOFF)/fault/pia_tile_func.sdc
	! $(call handoff_sdc_run,pia_tile,$(HANDOFF)/fault/pia_tile_func.sdc,$(HANDOFF)/fault/written.sdc,,) \
	  > $(HANDOFF)/fault/run.log 2>&1
	grep -H 'names objects that do not exist' $(HANDOFF)/fault/run.log
	test ! -e $(HANDOFF)/fault/written.sdc
