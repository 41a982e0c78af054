# TARGETS OUTSIDE SIGN-OFF
# The check reads the databases as they stand and never builds them, so a missing one fails its items.
TARGETS_DIR             ?= build/targets
TARGETS_TILE_ODB        ?= build/pia_tile/6_final.odb
TARGETS_TILE_PLACED_ODB ?= build/pia_tile/4_3_detail_place.odb
TARGETS_TILE_SPEF       ?= $(wildcard $(basename $(TARGETS_TILE_ODB)).spef)
TARGETS_TOP_ODB         ?= build/pia_top/results/6_final.odb
TARGETS_THREADS         ?= 2

# The tile is timed at SS, so it runs under the tile's own flow settings, whose libraries are the SS ones.
# $(call targets_tile,ODB,SPEF,LOG)
targets_tile = TARGETS_LEVEL=tile TARGETS_ODB=$(abspath $(1)) TARGETS_SPEF=$(if $(2),$(abspath $(2))) \
	TARGETS_PLACED_ODB=$(abspath $(TARGETS_TILE_PLACED_ODB)) TARGETS_DIR=$(CURDIR)/$(TARGETS_DIR) \
	TILE_SCRIPTS=$(CURDIR)/flow/scripts TILE_SDC=$(CURDIR)/$(TILE_SDC) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) \
	WORK_HOME=$(CURDIR)/$(TARGETS_DIR)/orfs NUM_CORES=$(TARGETS_THREADS) DONT_USE_CELLS='$(TILE_DONT_USE)' \
	run RUN_SCRIPT=$(CURDIR)/flow/scripts/targets_check.tcl RUN_LOG_NAME_STEM=$(3)

# $(call targets_top,ODB,LOG)
targets_top = set -o pipefail; TARGETS_LEVEL=top TARGETS_ODB=$(abspath $(1)) TARGETS_DIR=$(CURDIR)/$(TARGETS_DIR) \
	TILE_SCRIPTS=$(CURDIR)/flow/scripts PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -exit -no_init -no_splash -threads $(TARGETS_THREADS) flow/scripts/targets_check.tcl \
	2>&1 | tee $(TARGETS_DIR)/$(2).log

.PHONY: targets-check targets-check-fault

# Both levels run before the verdict, so that one report shows every item.
targets-check:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	$(call targets_tile,$(TARGETS_TILE_ODB),$(TARGETS_TILE_SPEF),targets_tile) || status=1; \
	( $(call targets_top,$(TARGETS_TOP_ODB),targets_top) ) || status=1; \
	if [ $$status -eq 0 ]; then echo "targets check: all passed"; else echo "targets check: failed"; fi; \
	exit $$status

# FAULT RUN
# A copy of the tile gets one signal net routed across the core on M7, and the SLVT limit is tightened
# to 1%. The run must fail, and on both of these items with figures that were read.
TARGETS_FAULT_DIR := $(TARGETS_DIR)/fault

define TARGETS_M7_WIRE
read_db $$::env(TARGETS_FAULT_INPUT)
set block [ord::get_db_block]
foreach net [$$block getNets] {
  if {[$$net getSigType] eq "SIGNAL" && [llength [$$net getITerms]] > 1} break
}
set wire [$$net getWire]
set encoder [odb::dbWireEncoder]
if {$$wire eq "NULL"} {
  $$encoder begin [odb::dbWire_create $$net]
} else {
  $$encoder append $$wire
}
set core [$$block getCoreArea]
$$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$$encoder addPoint [$$core xMin] [$$core yMin]
$$encoder addPoint [$$core xMax] [$$core yMin]
$$encoder end
puts "net [$$net getName] routed on M7"
write_db $$::env(TARGETS_FAULT_OUTPUT)
endef

targets-check-fault: export TARGETS_M7_WIRE := $(TARGETS_M7_WIRE)
targets-check-fault:
	@mkdir -p $(TARGETS_FAULT_DIR)
	TARGETS_FAULT_INPUT=$(TARGETS_TILE_ODB) TARGETS_FAULT_OUTPUT=$(TARGETS_FAULT_DIR)/m7_wire.odb \
		openroad -exit -no_init -no_splash /dev/stdin <<< "$$TARGETS_M7_WIRE"
	! TARGETS_SLVT_PCT=1 $(call targets_tile,$(TARGETS_FAULT_DIR)/m7_wire.odb,,targets_fault) \
		> $(TARGETS_FAULT_DIR)/tile.log 2>&1
	grep -Eq '^FAIL tile_signal_layers [^ ]*M7[^ ]* M1-M6$$' $(TARGETS_FAULT_DIR)/tile.log
	grep -Eq '^FAIL tile_slvt [0-9.]+% <=1.0%$$' $(TARGETS_FAULT_DIR)/tile.log
	@echo "targets check fails on the M7 wire and on the tightened SLVT limit, as it should"
