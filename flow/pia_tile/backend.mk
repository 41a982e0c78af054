# BACK-END SETTINGS
# Repair after placement sees both corners. Hold keeps 10 ps beyond the 8 ps uncertainty: flat timing at
# the top reads hold inside the tile 4 to 6 ps worse than the tile alone, and detailed routing took 3 ps of
# the 5 ps margin of the first pass.
TILE_CORNERS      := slow fast
TILE_HOLD_MARGIN  := 10
TILE_CLOCK_BUFFER := BUFx12_ASAP7_75t_L
TILE_VIEWS        := $(TILE_BUILD)/views
TILE_BACKEND_SETTINGS := $(TILE_CORNERS) $(TILE_HOLD_MARGIN) $(TILE_CLOCK_BUFFER)

tile_backend_stage = $(call tile_stage,$(1),$(2),$(3),$(4)) \
	CORNERS='$(TILE_CORNERS)' SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES)' FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES)' \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' HOLD_SLACK_MARGIN=$(TILE_HOLD_MARGIN) TILE_CLOCK_BUFFER=$(TILE_CLOCK_BUFFER)

# The stamps take the settings above by value, so that a change to these rules alone rebuilds nothing.
TILE_BACKEND_COMMON := $(TILE_COMMON) flow/scripts/tile_backend_load.tcl

# CONTENT STAMPS
# The placed database is a prerequisite, so that a change ahead of placement reaches the back end.
# TILE_KEEP_PLACEMENT=1 takes the placed database as it stands, while placement is being reworked.
TILE_PLACED_PREREQ = $(if $(TILE_KEEP_PLACEMENT),,$(TILE_BUILD)/4_3_detail_place.odb)

$(TILE_STAMPS)/cts: tile-always $(TILE_PLACED_PREREQ)
	$(call tile_stamp,$@,$(TILE_BUILD)/4_3_detail_place.odb $(TILE_BACKEND_COMMON) flow/scripts/tile_cts.tcl,$(TILE_BACKEND_SETTINGS))

$(TILE_STAMPS)/grt: tile-always $(TILE_BUILD)/5_1_cts.odb
	$(call tile_stamp,$@,$(TILE_BUILD)/5_1_cts.odb $(TILE_BACKEND_COMMON) flow/scripts/tile_grt.tcl,$(TILE_BACKEND_SETTINGS))

$(TILE_STAMPS)/route: tile-always $(TILE_BUILD)/5_2_grt.odb
	$(call tile_stamp,$@,$(TILE_BUILD)/5_2_grt.odb $(TILE_BACKEND_COMMON) flow/scripts/tile_route.tcl,$(TILE_BACKEND_SETTINGS))

$(TILE_STAMPS)/eco: tile-always $(TILE_BUILD)/5_3_route.odb
	$(call tile_stamp,$@,$(TILE_BUILD)/5_3_route.odb $(TILE_BACKEND_COMMON) flow/scripts/tile_extract.tcl flow/scripts/tile_eco.tcl,$(TILE_BACKEND_SETTINGS))

$(TILE_STAMPS)/finish: tile-always $(TILE_BUILD)/5_4_eco.odb
	$(call tile_stamp,$@,$(TILE_BUILD)/5_4_eco.odb $(TILE_BACKEND_COMMON) flow/scripts/tile_finish.tcl,$(TILE_BACKEND_SETTINGS))

$(TILE_STAMPS)/gds: tile-always $(TILE_BUILD)/6_final.odb
	$(call tile_stamp,$@,$(TILE_RESULTS)/6_final.def,)

$(TILE_STAMPS)/views: tile-always $(TILE_BUILD)/6_final.odb
	$(call tile_stamp,$@,$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(TILE_SDC) flow/scripts/tile_load.tcl flow/scripts/tile_views.tcl,$(TILE_VIEW_CORNERS))

# STAGES
$(TILE_BUILD)/5_1_cts.odb: $(TILE_STAMPS)/cts
	$(call tile_backend_stage,tile_cts.tcl,5_1_cts,$(TILE_BUILD)/4_3_detail_place.odb,$@)

$(TILE_BUILD)/5_2_grt.odb: $(TILE_STAMPS)/grt
	$(call tile_backend_stage,tile_grt.tcl,5_2_grt,$(TILE_BUILD)/5_1_cts.odb,$@)

$(TILE_BUILD)/5_3_route.odb: $(TILE_STAMPS)/route
	$(call tile_backend_stage,tile_route.tcl,5_3_route,$(TILE_BUILD)/5_2_grt.odb,$@)

# The ECO repairs what the extracted routing misses, on the routed database, and copies it when nothing does.
$(TILE_BUILD)/5_4_eco.odb: $(TILE_STAMPS)/eco
	$(call tile_backend_stage,tile_extract.tcl,5_4_eco_extract,$(TILE_BUILD)/5_3_route.odb,$(TILE_BUILD)/5_4_eco_before.spef)
	$(call tile_backend_stage,tile_eco.tcl,5_4_eco,$(TILE_BUILD)/5_3_route.odb,$@)

# The final stage also writes the DEF, netlist, SPEF and constraints beside the database.
$(TILE_BUILD)/6_final.odb: $(TILE_STAMPS)/finish
	$(call tile_backend_stage,tile_finish.tcl,6_final,$(TILE_BUILD)/5_4_eco.odb,$@) \
		TILE_RESULTS=$(CURDIR)/$(TILE_RESULTS)

# The flow's KLayout stream-out reads the DEF from its own results folder, where the LEF paths of its
# layer file hold, and places the library's cells as instances.
$(TILE_BUILD)/6_final.gds: $(TILE_STAMPS)/gds
	$(TILE_ORFS) do-gds
	cp $(TILE_RESULTS)/6_final.gds $@

# VIEWS
# Each corner is written in its own session, because with several corners loaded every view takes the
# slow corner's clock-to-output. The top's sign-off also reads a typical view.
TILE_VIEW_CORNERS := SS FF TT

$(TILE_VIEWS)/pia_tile.lef: $(TILE_STAMPS)/views
	mkdir -p $(TILE_VIEWS)
	$(foreach corner,$(TILE_VIEW_CORNERS),$(call tile_backend_stage,tile_views.tcl,6_views_$(corner),$(TILE_BUILD)/6_final.odb,$(TILE_VIEWS)) TILE_VIEW_CORNER=$(corner) &&) true

$(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/pia_tile_$(corner).lib): $(TILE_VIEWS)/pia_tile.lef

# TARGETS
.PHONY: tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-views tile-backend

tile-cts: $(TILE_BUILD)/5_1_cts.odb
tile-grt: $(TILE_BUILD)/5_2_grt.odb
tile-route: $(TILE_BUILD)/5_3_route.odb
tile-eco: $(TILE_BUILD)/5_4_eco.odb
tile-final: $(TILE_BUILD)/6_final.odb
tile-gds: $(TILE_BUILD)/6_final.gds
tile-views: $(TILE_VIEWS)/pia_tile.lef
tile-backend: tile-gds tile-views
