# SCAN SHIFT SIMULATION
# Both targets read the database as it stands and never build it, so CI runs them after tile-gpl.
SCAN_DB ?= build/pia_tile/4_1_global_place.odb
SCAN_ROOT ?= build/scan

.PHONY: scan-tile scan-tile-fault scan-top scan-top-fault

scan-tile:
	SCAN_ROOT=$(SCAN_ROOT) SCAN_DB=$(SCAN_DB) SCAN_NAME=pia_tile tests/scan/run_scan.sh

# A fault run passes only when the copy with chain 3 a flop short fails on that chain and nowhere else.
# $(call scan_fault,NAME,ENVIRONMENT)
define scan_fault
	@mkdir -p $(SCAN_ROOT)/fault
	$(2) SCAN_FAULT_CHAIN=3 tests/scan/run_scan.sh --fault > $(SCAN_ROOT)/fault/$(1).log; status=$$?; \
	  sed "s/^/expected to fail: /" $(SCAN_ROOT)/fault/$(1).log; \
	  test $$status -ne 0 && grep -q '^FAIL chain 3: ' $(SCAN_ROOT)/fault/$(1).log && \
	  test $$(grep -c '^FAIL ' $(SCAN_ROOT)/fault/$(1).log) -eq 1
endef

scan-tile-fault:
	$(call scan_fault,pia_tile,SCAN_ROOT=$(SCAN_ROOT) SCAN_DB=$(SCAN_DB) SCAN_NAME=pia_tile)

# TOP
# The top's chains pass through the 16 tiles, which are simulated from the netlist of the tile database that the
# top's views were written from. The SRAMs have no scan and are modelled with their outputs low.
SCAN_TOP_DB ?= $(TOP_RESULTS)/4_place.odb
SCAN_TILE_DB ?= $(TILE_ODB)
SCAN_TOP = SCAN_ROOT=$(SCAN_ROOT) SCAN_DB=$(SCAN_TOP_DB) SCAN_NAME=pia_top SCAN_PARTITION_DB=$(SCAN_TILE_DB) \
  SCAN_PARTITION=pia_tile SCAN_MACROS="fakeram_256x64 fakeram_256x128"

scan-top:
	$(SCAN_TOP) tests/scan/run_scan.sh

# The broken chain is cut among the top's own flops, behind the tiles.
scan-top-fault:
	$(call scan_fault,pia_top,$(SCAN_TOP))
