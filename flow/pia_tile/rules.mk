TILE_BUILD   := build/pia_tile
TILE_CONFIG  := flow/pia_tile/config.mk
TILE_SDC     := constraints/pia_tile_func.sdc
TILE_RESULTS := $(TILE_BUILD)/results/asap7/pia_tile/base
TILE_STAMPS  := $(TILE_BUILD)/stamps
TILE_THREADS := 8
TILE_RTL     := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/pia_tile.json)

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line. DFFHQx4 has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(CURDIR)/$(TILE_BUILD) \
	NUM_CORES=$(TILE_THREADS) DONT_USE_CELLS='$(TILE_DONT_USE)'

# $(call tile_stage,SCRIPT,LOG,INPUT,OUTPUT)
tile_stage = $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1) RUN_LOG_NAME_STEM=$(2) \
	TILE_SCRIPTS=$(CURDIR)/flow/scripts TILE_SDC=$(CURDIR)/$(TILE_SDC) TILE_DIR=$(CURDIR)/$(TILE_BUILD) \
	TILE_INPUT=$(CURDIR)/$(3) TILE_OUTPUT=$(CURDIR)/$(4)

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a stage
# is redone when the content of its inputs changes and never for a newer date alone.
define tile_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); printf '%s\n' '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

TILE_COMMON := $(TILE_CONFIG) $(TILE_SDC) flow/scripts/tile_load.tcl

.PHONY: tile-always
tile-always:

# Synthesis reads only the clock period from the constraints and only the settings above the floorplan's.
TILE_SYNTH_PERIOD = $(shell sed -nE 's/.*-period +([0-9.]+).*/\1/p' $(TILE_SDC) | head -1)
TILE_SYNTH_SETTINGS = $(shell sed -n '1,/^\# FLOORPLAN/p' $(TILE_CONFIG) | sha256sum)

$(TILE_STAMPS)/synth: tile-always
	$(call tile_stamp,$@,$(TILE_RTL),$(TILE_DONT_USE) $(TILE_SYNTH_PERIOD) $(TILE_SYNTH_SETTINGS))

$(TILE_STAMPS)/floorplan: tile-always $(TILE_RESULTS)/1_synth.odb
	$(call tile_stamp,$@,$(TILE_RESULTS)/1_synth.odb $(TILE_COMMON) flow/scripts/tile_floorplan.tcl)

$(TILE_STAMPS)/pdn: tile-always $(TILE_BUILD)/2_floorplan.odb
	$(call tile_stamp,$@,$(TILE_BUILD)/2_floorplan.odb $(TILE_COMMON) flow/scripts/tile_pdn.tcl)

$(TILE_STAMPS)/global_place: tile-always $(TILE_BUILD)/3_pdn.odb
	$(call tile_stamp,$@,$(TILE_BUILD)/3_pdn.odb $(TILE_COMMON) flow/scripts/tile_global_place.tcl)

$(TILE_STAMPS)/resize: tile-always $(TILE_BUILD)/4_1_global_place.odb
	$(call tile_stamp,$@,$(TILE_BUILD)/4_1_global_place.odb $(TILE_COMMON) flow/scripts/tile_resize.tcl)

$(TILE_STAMPS)/detail_place: tile-always $(TILE_BUILD)/4_2_resize.odb
	$(call tile_stamp,$@,$(TILE_BUILD)/4_2_resize.odb $(TILE_COMMON) flow/scripts/tile_detail_place.tcl)

# STAGES
$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth

$(TILE_BUILD)/2_floorplan.odb: $(TILE_STAMPS)/floorplan
	$(call tile_stage,tile_floorplan.tcl,2_floorplan,$(TILE_RESULTS)/1_synth.odb,$@)

$(TILE_BUILD)/3_pdn.odb: $(TILE_STAMPS)/pdn
	$(call tile_stage,tile_pdn.tcl,3_pdn,$(TILE_BUILD)/2_floorplan.odb,$@)

$(TILE_BUILD)/4_1_global_place.odb: $(TILE_STAMPS)/global_place
	$(call tile_stage,tile_global_place.tcl,4_1_global_place,$(TILE_BUILD)/3_pdn.odb,$@)

$(TILE_BUILD)/4_2_resize.odb: $(TILE_STAMPS)/resize
	$(call tile_stage,tile_resize.tcl,4_2_resize,$(TILE_BUILD)/4_1_global_place.odb,$@)

$(TILE_BUILD)/4_3_detail_place.odb: $(TILE_STAMPS)/detail_place
	$(call tile_stage,tile_detail_place.tcl,4_3_detail_place,$(TILE_BUILD)/4_2_resize.odb,$@)

# TARGETS
.PHONY: tile-synth tile-floorplan tile-pdn tile-gpl tile-place tile-early tile-check-floorplan tile-ci

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pdn: $(TILE_BUILD)/3_pdn.odb
tile-gpl: $(TILE_BUILD)/4_1_global_place.odb
tile-place: $(TILE_BUILD)/4_3_detail_place.odb
tile-ci: tile-gpl tile-check-floorplan tile-early

# FLOORPLAN CHECK
# The check holds a placed database and the flow's settings to the floorplan and scan targets. Its own
# test runs it on a copy with one pin moved to the wrong edge and on settings with M7 for signals, and
# passes only if the check fails on both.
TILE_CHECK_DB ?= $(TILE_BUILD)/4_1_global_place.odb
TILE_CHECK = CHECK_DB=$(1) CHECK_CONFIG=$(2) openroad -exit -no_init -no_splash flow/scripts/tile_check_floorplan.tcl

tile-check-floorplan: tile-check-floorplan-test
	$(call TILE_CHECK,$(TILE_CHECK_DB),$(TILE_CONFIG))

tile-check-floorplan-test: $(TILE_CHECK_DB)
	@mkdir -p $(TILE_BUILD)/check_test
	CHECK_DB=$(TILE_CHECK_DB) CHECK_OUTPUT=$(TILE_BUILD)/check_test/wrong_edge.odb \
		openroad -exit -no_init -no_splash flow/pia_tile/check_wrong_edge.tcl
	sed 's/^\(export MAX_ROUTING_LAYER *=\).*/\1 M7/' $(TILE_CONFIG) > $(TILE_BUILD)/check_test/wrong_layer.mk
	! $(call TILE_CHECK,$(TILE_BUILD)/check_test/wrong_edge.odb,$(TILE_CONFIG)) > $(TILE_BUILD)/check_test/wrong_edge.log
	grep -q "FAIL pins on the wrong edge: chain_out_slot" $(TILE_BUILD)/check_test/wrong_edge.log
	! $(call TILE_CHECK,$(TILE_CHECK_DB),$(TILE_BUILD)/check_test/wrong_layer.mk) > $(TILE_BUILD)/check_test/wrong_layer.log
	grep -q "FAIL signal routing on M2 to M7" $(TILE_BUILD)/check_test/wrong_layer.log
	@echo "tile floorplan check fails on both wrong inputs, as it should"

# EARLY SIGN-OFF
tile-early: $(TILE_BUILD)/4_1_global_place.odb
	signoff run signoff/pia_tile.toml --early $(TILE_BUILD)/4_1_global_place.odb --out build/signoff_early_tile

# PICTURE
# The placer's picture is cut to twelve colours, which keeps it under 50 kB.
tile-image: $(TILE_BUILD)/4_3_detail_place.odb
	TILE_INPUT=$< TILE_IMAGE=$(TILE_BUILD)/place.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -exit -no_splash flow/scripts/tile_image.tcl
	convert $(TILE_BUILD)/place.png -colors 12 runs/pia_tile_place.png

.PHONY: tile-check-floorplan-test tile-image
