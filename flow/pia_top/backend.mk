# BACK-END SETTINGS
# Repair after placement sees both corners. Hold keeps 5 ps beyond the 8 ps uncertainty. The tile keeps 10 ps
# for flat timing, which reads hold inside a block worse than the block alone.
TOP_HOLD_MARGIN   := 5
TOP_CLOCK_BUFFER  := BUFx12_ASAP7_75t_L
TOP_VT_SETUP_MARGIN := 5
TOP_GDS_DEF       := $(TOP_ORFS_HOME)/results/asap7/pia_top/base/6_final.def
TOP_BACKEND_ENV    = $(TOP_ENV) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_CLOCK_BUFFER=$(TOP_CLOCK_BUFFER) \
  TOP_GDS_DEF=$(TOP_GDS_DEF)
TOP_BACKEND_SETTINGS := $(TOP_HOLD_MARGIN) $(TOP_CLOCK_BUFFER) $(TOP_THREADS)
TOP_BACKEND_SCRIPTS  := $(TOP_SCRIPTS) flow/scripts/top_backend_load.tcl flow/scripts/top_clock.tcl constraints/pia_top_func.sdc \
  $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF) $(TOP_TILE_INSERTION)

# The detailed route is most of the top's run and takes the whole machine.
TOP_ROUTE_THREADS := 14

# $(call top_backend_run,SCRIPT,LOG[,THREADS[,SETTINGS]])
top_backend_run = $(TOP_BACKEND_ENV) $(4) openroad -exit -no_init -no_splash -threads $(or $(3),$(TOP_THREADS)) \
  flow/scripts/$(1) > $(TOP_LOGS)/$(2).log 2>&1 || (tail -20 $(TOP_LOGS)/$(2).log; exit 1)

# CONTENT STAMPS
$(TOP_STAMPS)/cts: top-always $(TOP_RESULTS)/4_place.odb
	$(call top_stamp,$@,$(TOP_RESULTS)/4_place.odb flow/scripts/top_cts.tcl $(TOP_BACKEND_SCRIPTS),$(TOP_BACKEND_SETTINGS))

$(TOP_STAMPS)/backend_grt: top-always $(TOP_RESULTS)/5_1_cts.odb
	$(call top_stamp,$@,$(TOP_RESULTS)/5_1_cts.odb flow/scripts/top_grt.tcl $(TOP_BACKEND_SCRIPTS),$(TOP_BACKEND_SETTINGS))

$(TOP_STAMPS)/route: top-always $(TOP_RESULTS)/5_2_grt.odb
	$(call top_stamp,$@,$(TOP_RESULTS)/5_2_grt.odb flow/scripts/top_route.tcl flow/scripts/top_drt.tcl $(TOP_BACKEND_SCRIPTS),$(TOP_BACKEND_SETTINGS) $(TOP_ROUTE_THREADS))

$(TOP_STAMPS)/eco: top-always $(TOP_RESULTS)/5_3_route.odb
	$(call top_stamp,$@,$(TOP_RESULTS)/5_3_route.odb flow/scripts/top_eco.tcl flow/scripts/top_swap_apply.tcl $(TOP_BACKEND_SCRIPTS),$(TOP_BACKEND_SETTINGS))

$(TOP_STAMPS)/reroute: top-always $(TOP_RESULTS)/5_4_eco.odb
	$(call top_stamp,$@,$(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/reports/5_3_route_drc.rpt flow/scripts/top_reroute.tcl flow/scripts/top_drt.tcl $(TOP_BACKEND_SCRIPTS),$(TOP_BACKEND_SETTINGS) $(TOP_ROUTE_THREADS))

$(TOP_STAMPS)/eco_route: top-always $(TOP_RESULTS)/5_5_reroute.odb
	$(call top_stamp,$@,$(TOP_RESULTS)/5_5_reroute.odb flow/scripts/top_eco_route.tcl flow/scripts/top_drt.tcl $(TOP_BACKEND_SCRIPTS),$(TOP_BACKEND_SETTINGS) $(TOP_ROUTE_THREADS) full trim)

$(TOP_STAMPS)/eco_route2: top-always $(TOP_RESULTS)/5_6_eco_route.odb
	$(call top_stamp,$@,$(TOP_RESULTS)/5_6_eco_route.odb flow/scripts/top_eco_route.tcl flow/scripts/top_drt.tcl $(TOP_BACKEND_SCRIPTS),$(TOP_BACKEND_SETTINGS) $(TOP_ROUTE_THREADS) full trim)

$(TOP_STAMPS)/vt_eco: top-always $(TOP_RESULTS)/5_7_eco_route.odb
	$(call top_stamp,$@,$(TOP_RESULTS)/5_7_eco_route.odb flow/scripts/top_vt_eco.tcl flow/scripts/top_swap_apply.tcl flow/scripts/top_drt.tcl $(TOP_BACKEND_SCRIPTS),$(TOP_BACKEND_SETTINGS) $(TOP_VT_SETUP_MARGIN))

$(TOP_STAMPS)/slew_eco: top-always $(TOP_RESULTS)/5_8_vt_eco.odb
	$(call top_stamp,$@,$(TOP_RESULTS)/5_8_vt_eco.odb flow/scripts/top_slew_eco.tcl flow/scripts/top_drt.tcl $(TOP_BACKEND_SCRIPTS),$(TOP_BACKEND_SETTINGS) $(TOP_ROUTE_THREADS))

$(TOP_STAMPS)/finish: top-always $(TOP_RESULTS)/5_9_slew_eco.odb
	$(call top_stamp,$@,$(TOP_RESULTS)/5_9_slew_eco.odb flow/scripts/top_finish.tcl $(TOP_BACKEND_SCRIPTS),$(TOP_BACKEND_SETTINGS))

$(TOP_STAMPS)/gds: top-always $(TOP_RESULTS)/6_final.odb build/pia_tile/6_final.gds
	$(call top_stamp,$@,$(TOP_GDS_DEF) build/pia_tile/6_final.gds $(TOP_TILE_LEF) flow/pia_top/backend.mk,)

# STAGES
$(TOP_RESULTS)/5_1_cts.odb: $(TOP_STAMPS)/cts
	$(call top_backend_run,top_cts.tcl,5_1_cts)

$(TOP_RESULTS)/5_2_grt.odb: $(TOP_STAMPS)/backend_grt
	$(call top_backend_run,top_grt.tcl,5_2_grt)

$(TOP_RESULTS)/5_3_route.odb: $(TOP_STAMPS)/route
	$(call top_backend_run,top_route.tcl,5_3_route,$(TOP_ROUTE_THREADS))

# The ECO judges the routed top on its extracted wires and swaps cells for their other VT, which keeps every wire.
$(TOP_RESULTS)/5_4_eco.odb: $(TOP_STAMPS)/eco
	$(call top_backend_run,top_eco.tcl,5_4_eco)
	$(call top_backend_run,top_swap_apply.tcl,5_4_eco_apply,,TOP_VT_INPUT=5_3_route TOP_VT_STAGE=5_4_eco)

# The nets of the detailed route's last markers are routed again on the swapped top, every other wire kept.
$(TOP_RESULTS)/5_5_reroute.odb: $(TOP_STAMPS)/reroute
	$(call top_backend_run,top_reroute.tcl,5_5_reroute,$(TOP_ROUTE_THREADS))

# An ECO that adds cells on the rerouted top: clock buffers for register clock pins over their slew bound, slew
# buffers and larger drivers, hold buffers, delay stages ahead of early port registers, and an incremental global
# route of the changed nets (runs/pia_top_eco_route.rst). Each round also sizes the clock gates for the port
# registers' spread and balances the levels' clock by VT swaps. The first round then routes the whole top again
# from its guides, since an incremental detailed route of its changes held markers in the spine
# (runs/pia_top_pass3.rst); the second round repairs on the first round's routed and extracted nets and routes
# the whole top again too, since its incremental route of 40 changed nets ended at 119 markers at the spine's
# south end. Both rounds first take hold delay cells off paths that miss setup where hold keeps its margin
# without them: the test of that step ran on the first round's own input. Both rounds' slew repair keeps a margin
# of 10% for the nets that it judges on the estimate, and both measure the port registers about the mean of all
# the clock's registers, as sign-off does.
$(TOP_RESULTS)/5_6_eco_route.odb: $(TOP_STAMPS)/eco_route
	$(call top_backend_run,top_eco_route.tcl,5_6_eco_route,$(TOP_ROUTE_THREADS),TOP_ECO_INPUT=5_5_reroute TOP_ECO_STAGE=5_6_eco_route TOP_ECO_ROUTE=full TOP_ECO_TRIM=1)

$(TOP_RESULTS)/5_7_eco_route.odb: $(TOP_STAMPS)/eco_route2
	$(call top_backend_run,top_eco_route.tcl,5_7_eco_route,$(TOP_ROUTE_THREADS),TOP_ECO_INPUT=5_6_eco_route TOP_ECO_STAGE=5_7_eco_route TOP_ECO_ROUTE=full TOP_ECO_TRIM=1)

# The last setup misses of the routed top are mended by VT swaps, which keep every wire (runs/pia_top_pass3.rst).
# The margin covers the difference between the flow's extraction and sign-off's. The swaps are found in one
# session and applied to the routed database in a second, since in the first they destroy the wires of the
# swapped cells' nets.
TOP_VT_ECO_ENV = TOP_VT_INPUT=5_7_eco_route TOP_VT_STAGE=5_8_vt_eco TOP_VT_SETUP_MARGIN=$(TOP_VT_SETUP_MARGIN)
$(TOP_RESULTS)/5_8_vt_eco.odb: $(TOP_STAMPS)/vt_eco
	$(call top_backend_run,top_vt_eco.tcl,5_8_vt_eco,,$(TOP_VT_ECO_ENV))
	$(call top_backend_run,top_swap_apply.tcl,5_8_vt_eco_apply,,$(TOP_VT_ECO_ENV))

# The slew misses that the last full route left at either corner, where the wire and not the driver makes the
# edge, are mended by buffers halfway along their nets, with only the changed nets routed again.
$(TOP_RESULTS)/5_9_slew_eco.odb: $(TOP_STAMPS)/slew_eco
	$(call top_backend_run,top_slew_eco.tcl,5_9_slew_eco,$(TOP_ROUTE_THREADS),TOP_SLEW_INPUT=5_8_vt_eco TOP_SLEW_STAGE=5_9_slew_eco)

# The final stage also writes the netlist, SPEF and the DEF for the stream-out.
$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/finish
	$(call top_backend_run,top_finish.tcl,6_final)

# The flow's KLayout stream-out merges the tile's GDS; the fakeram macros have an abstract only. ADDITIONAL_LEFS on
# the command line replaces the platform's own list, which adds the LEF of every VT after the first, so those are
# named here as the platform names them: without the RVT cells' LEF the stream-out made them dummy macros and
# placed 46,906 of them off their places.
TOP_OTHER_VT_LEFS = $(foreach vt,$(wordlist 2,$(words $(TOP_VT_LIST)),$(TOP_VT_LIST)),\
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)
$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/gds
	$(TOP_ORFS) do-gds ADDITIONAL_GDS=$(CURDIR)/build/pia_tile/6_final.gds \
	  ADDITIONAL_LEFS="$(strip $(TOP_OTHER_VT_LEFS)) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(CURDIR)/$(TOP_TILE_LEF)"
	cp $(TOP_ORFS_HOME)/results/asap7/pia_top/base/6_final.gds $@

# TARGETS
.PHONY: top-cts top-backend-grt top-route top-eco top-reroute top-eco-route top-vt-eco top-slew-eco top-final top-gds

top-cts: $(TOP_RESULTS)/5_1_cts.odb
top-backend-grt: $(TOP_RESULTS)/5_2_grt.odb
top-route: $(TOP_RESULTS)/5_3_route.odb
top-eco: $(TOP_RESULTS)/5_4_eco.odb
top-reroute: $(TOP_RESULTS)/5_5_reroute.odb
top-eco-route: $(TOP_RESULTS)/5_7_eco_route.odb
top-vt-eco: $(TOP_RESULTS)/5_8_vt_eco.odb
top-slew-eco: $(TOP_RESULTS)/5_9_slew_eco.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds
