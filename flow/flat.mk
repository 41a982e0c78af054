# FLAT TIMING AND CLOCK REPORT
# Both read what the sign-off runs of the tile and the top leave in their folders: layout/final.v, and
# parasitics/NAME.spef for each corner.
FLAT_TILE_RUN   ?= build/signoff/pia_tile
FLAT_TOP_RUN    ?= build/signoff/pia_top
FLAT_OUT        ?= build/flat_timing
FLAT_SPEF_SS    ?= SS
FLAT_SPEF_FF    ?= FF
FLAT_TILE_COUNT := 16
FLAT_VT         := LVT RVT SLVT
FLAT_PATH_COUNT := 20
FLAT_THREADS    := 1
FLAT_CLOCKS     := core_clk ring_clk

# Skew limits, derived in the specification (section Clock distribution) from the hop and interface budgets:
# tiles next to each other in the chain within the hold margin of their hops at FF, less the derate on their
# own clock paths and the views' tolerance,
# and the tiles' registers within the top's fastest launch of the top's registers.
FLAT_SKEW_LIMITS ?= core_clk top_to_tiles 25 core_clk neighbours 45 ring_clk top_to_tiles 25 ring_clk neighbours 80

FLAT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLAT_TILE_RUN=$(FLAT_TILE_RUN) FLAT_TOP_RUN=$(FLAT_TOP_RUN) \
  FLAT_REPORTS=$(FLAT_OUT) FLAT_VT="$(FLAT_VT)" FLAT_TILE_COUNT=$(FLAT_TILE_COUNT) FLAT_PATH_COUNT=$(FLAT_PATH_COUNT) \
  FLAT_CLOCKS="$(FLAT_CLOCKS)" FLAT_SKEW_LIMITS="$(FLAT_SKEW_LIMITS)"
FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit

# $(call flat_session,SCRIPT,CORNER,MODE,LOG[,SETTINGS]): the exit code goes to LOG's .rc file, so that every
# session runs to its end
flat_session = $(FLAT_ENV) FLAT_CORNER=$(2) FLAT_SPEF=$(FLAT_SPEF_$(2)) FLAT_MODE=$(3) FLAT_SDC=constraints/pia_top_$(3).sdc $(5) \
  $(FLAT_STA) flow/scripts/$(1) > $(4) 2>&1; echo $$? > $(basename $(4)).rc

# $(call flat_verdict,NAME,LOGS,EXPECTED): every PASS or FAIL line, and a count that fails on any FAIL, on a
# missing line or on a session that did not end cleanly
define flat_verdict
	@lines=$$(grep -h -E '^(PASS|FAIL) ' $(2)); \
	[ -z "$$lines" ] || printf '%s\n' "$$lines"; \
	total=$$(printf '%s' "$$lines" | grep -c -E '^(PASS|FAIL) '); \
	failed=$$(printf '%s' "$$lines" | grep -c '^FAIL '); \
	crashed=0; \
	for log in $(2); do \
	  rc=$$(cat $${log%.log}.rc); \
	  if [ "$$rc" != 0 ] && ! grep -q '^FAIL ' $$log; then echo "$$log: exit $$rc without a FAIL line"; tail -5 $$log; crashed=1; fi; \
	done; \
	echo "$(1): $$total of $(3) checks reported, $$((total - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$total -eq $(3) ] && [ $$crashed -eq 0 ]
endef

.PHONY: flat-always flat-timing clock-report flat-timing-fault
flat-always:

# SESSIONS
# One sta session for each corner and mode: setup and hold at SS, hold at FF.
$(FLAT_OUT)/timing_%.log: flat-always
	@mkdir -p $(FLAT_OUT)
	$(call flat_session,flat_timing.tcl,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$@)

$(FLAT_OUT)/clocks_%.log: flat-always
	@mkdir -p $(FLAT_OUT)
	$(call flat_session,flat_clocks.tcl,$*,func,$@)

# TARGETS
flat-timing: $(addprefix $(FLAT_OUT)/timing_,SS_func.log SS_shift.log FF_func.log FF_shift.log)
	$(call flat_verdict,flat timing,$^,6)

clock-report: $(FLAT_OUT)/clocks_SS.log $(FLAT_OUT)/clocks_FF.log
	$(call flat_verdict,clock report,$^,8)

# FAULT RUNS
# Each script must fail on a bad input: a tile run without its SPEF, a tile SPEF that holds one net only, and
# a skew limit that no tree meets. Each case passes only with its own FAIL line.
FLAT_FAULT := $(FLAT_OUT)/fault
flat-timing-fault:
	rm -rf $(FLAT_FAULT)
	mkdir -p $(FLAT_FAULT)/no_spef/layout $(FLAT_FAULT)/no_spef/parasitics $(FLAT_FAULT)/one_net/layout $(FLAT_FAULT)/one_net/parasitics
	ln -s $(abspath $(FLAT_TILE_RUN))/layout/final.v $(FLAT_FAULT)/no_spef/layout/final.v
	ln -s $(abspath $(FLAT_TILE_RUN))/layout/final.v $(FLAT_FAULT)/one_net/layout/final.v
	awk '/^\*D_NET/ && ++nets > 1 { exit } { print }' $(FLAT_TILE_RUN)/parasitics/$(FLAT_SPEF_SS).spef > $(FLAT_FAULT)/one_net/parasitics/$(FLAT_SPEF_SS).spef
	$(call flat_session,flat_timing.tcl,SS,func,$(FLAT_FAULT)/no_spef.log,FLAT_TILE_RUN=$(FLAT_FAULT)/no_spef FLAT_REPORTS=$(FLAT_FAULT))
	$(call flat_session,flat_timing.tcl,SS,func,$(FLAT_FAULT)/one_net.log,FLAT_TILE_RUN=$(FLAT_FAULT)/one_net FLAT_REPORTS=$(FLAT_FAULT))
	$(call flat_session,flat_clocks.tcl,SS,func,$(FLAT_FAULT)/tight_skew.log,FLAT_SKEW_LIMITS="core_clk top_to_tiles 0.1 core_clk neighbours 0.1 ring_clk top_to_tiles 0.1 ring_clk neighbours 0.1" FLAT_REPORTS=$(FLAT_FAULT))
	grep -H '^FAIL ' $(FLAT_FAULT)/no_spef.log $(FLAT_FAULT)/one_net.log $(FLAT_FAULT)/tight_skew.log || true
	grep -q -v '^0$$' $(FLAT_FAULT)/no_spef.rc && grep -q '^FAIL flat SS func read missing .*parasitics/$(FLAT_SPEF_SS).spef' $(FLAT_FAULT)/no_spef.log
	grep -q -v '^0$$' $(FLAT_FAULT)/one_net.rc && grep -q '^FAIL flat SS func read parasitics: ' $(FLAT_FAULT)/one_net.log
	grep -q -v '^0$$' $(FLAT_FAULT)/tight_skew.rc && grep -q '^FAIL clock SS core_clk ' $(FLAT_FAULT)/tight_skew.log
	@echo "flat-timing-fault: both scripts failed on each bad input as expected"
