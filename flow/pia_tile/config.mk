export DESIGN_NAME     = pia_tile
export DESIGN_NICKNAME = pia_tile
export PLATFORM        = asap7

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# SOURCES
export VERILOG_FILES ?= $(addprefix $(TILE_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_ROOT)/designs/pia_tile.json))
export SDC_FILE       = $(TILE_ROOT)/constraints/pia_tile_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
# The register file must keep its name for the path groups, so every module is kept.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_REPEATABLE_BUILD  = 1

# FLOORPLAN
export CORE_UTILIZATION  = 56
# The core keeps the outline that RTL freeze gave at 56%, because the top's grid and die goal are built around
# it. A netlist that moves utilization out of 56% +- 1 in this outline stops the floorplan.
export TILE_CORE_ROWS    = 378
export TILE_CORE_WIDTH   = 102.006
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SUPPLY_PIN_LAYER  = M6

# SCAN
export SCAN_CORE_CHAINS = 8
export SCAN_RING_CHAINS = 1

# PLACEMENT
export PLACE_DENSITY    = 0.70
export SETUP_SLACK_MARGIN = 20
