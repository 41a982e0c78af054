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

# Skew limits, derived in the specification (section Skew bounds between the levels) from the hop and
# interface budgets. Chain neighbours stay within the hold margin of their hops at FF, less the derate on their
# own clock paths and the views' tolerance, and the tiles' registers within the top's fastest launch.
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
# Each script must fail on a bad input: a tile run without its SPEF, a tile SPEF that holds one net only, a
# mode's SDC whose port budgets no longer call the sign-off helper (flat_load.tcl replaces those calls with the
# top's own reference), and a skew limit that no tree meets. Each case passes only with its own FAIL line.
FLAT_FAULT := $(FLAT_OUT)/fault
flat-timing-fault:
	rm -rf $(FLAT_FAULT)
	mkdir -p $(FLAT_FAULT)/no_spef/layout $(FLAT_FAULT)/no_spef/parasitics $(FLAT_FAULT)/one_net/layout $(FLAT_FAULT)/one_net/parasitics
	ln -s $(abspath $(FLAT_TILE_RUN))/layout/final.v $(FLAT_FAULT)/no_spef/layout/final.v
	ln -s $(abspath $(FLAT_TILE_RUN))/layout/final.v $(FLAT_FAULT)/one_net/layout/final.v
	awk '/^\*D_NET/ && ++nets > 1 { exit } { print }' $(FLAT_TILE_RUN)/parasitics/$(FLAT_SPEF_SS).spef > $(FLAT_FAULT)/one_net/parasitics/$(FLAT_SPEF_SS).spef
	$(call flat_session,flat_timing.tcl,SS,func,$(FLAT_FAULT)/no_spef.log,FLAT_TILE_RUN=$(FLAT_FAULT)/no_spef FLAT_REPORTS=$(FLAT_FAULT))
	$(call flat_session,flat_timing.tcl,SS,func,$(FLAT_FAULT)/one_net.log,FLAT_TILE_RUN=$(FLAT_FAULT)/one_net FLAT_REPORTS=$(FLAT_FAULT))
	sed 's/\[at_mean_arrival \(core_clk\|ring_clk\)\]/"-clock \1"/' constraints/pia_top_func.sdc > $(FLAT_FAULT)/no_helper.sdc
	$(call flat_session,flat_timing.tcl,SS,func,$(FLAT_FAULT)/no_helper.log,FLAT_SDC=$(FLAT_FAULT)/no_helper.sdc FLAT_REPORTS=$(FLAT_FAULT))
	$(call flat_session,flat_clocks.tcl,SS,func,$(FLAT_FAULT)/tight_skew.log,FLAT_SKEW_LIMITS="core_clk top_to_tiles 0.1 core_clk neighbours 0.1 ring_clk top_to_tiles 0.1 ring_clk neighbours 0.1" FLAT_REPORTS=$(FLAT_FAULT))
	grep -H '^FAIL ' $(FLAT_FAULT)/no_spef.log $(FLAT_FAULT)/one_net.log $(FLAT_FAULT)/no_helper.log $(FLAT_FAULT)/tight_skew.log || true
	grep -q -v '^0$$' $(FLAT_FAULT)/no_spef.rc && grep -q '^FAIL flat SS func read missing .*parasitics/$(FLAT_SPEF_SS).spef' $(FLAT_FAULT)/no_spef.log
	grep -q -v '^0$$' $(FLAT_FAULT)/one_net.rc && grep -q '^FAIL flat SS func read parasitics: ' $(FLAT_FAULT)/one_net.log
	grep -q -v '^0$$' $(FLAT_FAULT)/no_helper.rc && grep -q '^FAIL flat SS func read sdc .*: 0 calls of at_mean_arrival' $(FLAT_FAULT)/no_helper.log
	grep -q -v '^0$$' $(FLAT_FAULT)/tight_skew.rc && grep -q '^FAIL clock SS core_clk ' $(FLAT_FAULT)/tight_skew.log
	@echo "flat-timing-fault: both scripts failed on each bad input as expected"

# VIEWS CHECK
# The tile's Liberty views against flat timing of the tile's netlist and SPEF at every boundary pin, at SS and
# FF. Each case is CORNER_DATASLEW_CLOCKSLEW in ps: zero slew, and the pair off the views' slew grid that gave
# the largest difference at that corner when the views were measured (runs/pia_tile_views.rst).
VIEWS_TILE_RUN  ?= $(FLAT_TILE_RUN)
VIEWS_DIR       ?= build/pia_tile/views
VIEWS_SDC       ?= constraints/pia_tile_func.sdc
VIEWS_OUT       ?= build/views_check
VIEWS_SLEWS_SS  ?= 0_0 36_100
VIEWS_SLEWS_FF  ?= 0_0 300_70
VIEWS_TOLERANCE ?= 5
VIEWS_CASES = $(addprefix SS_,$(VIEWS_SLEWS_SS)) $(addprefix FF_,$(VIEWS_SLEWS_FF))

VIEWS_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS_TILE_RUN=$(VIEWS_TILE_RUN) VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_SDC=$(VIEWS_SDC) VIEWS_VT="$(FLAT_VT)"
views_word = $(word $(1),$(subst _, ,$(2)))

# $(call views_session,SIDE,CASE,LOG[,SETTINGS]): the table goes beside LOG
views_session = $(VIEWS_ENV) VIEWS_SIDE=$(1) VIEWS_CORNER=$(call views_word,1,$(2)) \
  VIEWS_SPEF=$(FLAT_SPEF_$(call views_word,1,$(2))) VIEWS_DATA_SLEW=$(call views_word,2,$(2)) \
  VIEWS_CLOCK_SLEW=$(call views_word,3,$(2)) VIEWS_TABLE=$(basename $(3)).tsv $(4) \
  $(FLAT_STA) flow/scripts/views_check.tcl > $(3) 2>&1; echo $$? > $(basename $(3)).rc

# $(call views_compare,CASE,FLAT_TABLE,VIEW_TABLE,LOG): the differences pin by pin go beside LOG
views_compare = python3 flow/scripts/views_compare.py \
  "$(call views_word,1,$(1)) $(call views_word,2,$(1))/$(call views_word,3,$(1))" $(2) $(3) \
  --tolerance $(VIEWS_TOLERANCE) --detail $(basename $(4)).tsv > $(4) 2>&1; echo $$? > $(basename $(4)).rc

.PHONY: views-check views-check-fault

$(VIEWS_OUT)/flat_%.log: flat-always
	@mkdir -p $(VIEWS_OUT)
	$(call views_session,flat,$*,$@)

$(VIEWS_OUT)/view_%.log: flat-always
	@mkdir -p $(VIEWS_OUT)
	$(call views_session,view,$*,$@)

$(VIEWS_OUT)/compare_%.log: $(VIEWS_OUT)/flat_%.log $(VIEWS_OUT)/view_%.log
	$(call views_compare,$*,$(VIEWS_OUT)/flat_$*.tsv,$(VIEWS_OUT)/view_$*.tsv,$@)

# Each comparison gives four checks: setup and hold at the inputs, latest and earliest clock-to-output. The
# sessions' logs are named here too, so that make keeps them and the verdict reads their exit codes.
views-check: $(foreach case,$(VIEWS_CASES),$(addprefix $(VIEWS_OUT)/,flat_$(case).log view_$(case).log compare_$(case).log))
	@grep -h '^NOTE ' $^ || true
	$(call flat_verdict,views check,$^,$$((4 * $(words $(VIEWS_CASES)))))

# FAULT RUN
# The check must fail on a copy of the SS view whose first setup table is 10 ps lower, which makes that
# input 10 ps optimistic, on a view folder without its Liberty, and on a flat table that lacks its last
# line or has a line that does not parse. Each case passes only with its own FAIL line.
VIEWS_FAULT := $(VIEWS_OUT)/fault
views-check-fault:
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)/optimistic $(VIEWS_FAULT)/no_view
	awk -v pin_file=$(VIEWS_FAULT)/optimistic/pin.txt ' \
	  /^ *pin\("/ { pin = $$0; sub(/^[^"]*"/, "", pin); sub(/".*/, "", pin) } \
	  /timing_type : setup_rising;/ && !done { armed = 1 } \
	  armed && /values\(/ { \
	    line = ""; rest = $$0; \
	    while (match(rest, /-?[0-9]+\.[0-9]+/)) { \
	      line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) - 10); \
	      rest = substr(rest, RSTART + RLENGTH) \
	    } \
	    $$0 = line rest; armed = 0; done = 1; print pin > pin_file \
	  } \
	  { print }' $(VIEWS_DIR)/pia_tile_SS.lib > $(VIEWS_FAULT)/optimistic/pia_tile_SS.lib
	$(call views_session,flat,SS_0_0,$(VIEWS_FAULT)/flat.log)
	$(call views_session,view,SS_0_0,$(VIEWS_FAULT)/optimistic.log,VIEWS_DIR=$(VIEWS_FAULT)/optimistic)
	$(call views_session,view,SS_0_0,$(VIEWS_FAULT)/no_view.log,VIEWS_DIR=$(VIEWS_FAULT)/no_view)
	head -n -1 $(VIEWS_FAULT)/flat.tsv > $(VIEWS_FAULT)/short.tsv
	{ cat $(VIEWS_FAULT)/flat.tsv; echo 'scan_in[0]	input	max	rise'; } > $(VIEWS_FAULT)/unparsed.tsv
	$(call views_compare,SS_0_0,$(VIEWS_FAULT)/flat.tsv,$(VIEWS_FAULT)/optimistic.tsv,$(VIEWS_FAULT)/compare_optimistic.log)
	$(call views_compare,SS_0_0,$(VIEWS_FAULT)/flat.tsv,$(VIEWS_FAULT)/no_view.tsv,$(VIEWS_FAULT)/compare_no_view.log)
	$(call views_compare,SS_0_0,$(VIEWS_FAULT)/short.tsv,$(VIEWS_FAULT)/flat.tsv,$(VIEWS_FAULT)/compare_short.log)
	$(call views_compare,SS_0_0,$(VIEWS_FAULT)/unparsed.tsv,$(VIEWS_FAULT)/flat.tsv,$(VIEWS_FAULT)/compare_unparsed.log)
	grep -H '^FAIL ' $(VIEWS_FAULT)/*.log || true
	grep -q -v '^0$$' $(VIEWS_FAULT)/compare_optimistic.rc && grep '^FAIL views SS 0/0 setup +' $(VIEWS_FAULT)/compare_optimistic.log \
	  | grep -q -F " ps at $$(cat $(VIEWS_FAULT)/optimistic/pin.txt) rise,"
	grep -q -v '^0$$' $(VIEWS_FAULT)/no_view.rc && grep -q '^FAIL views SS 0/0 view read missing .*/no_view/pia_tile_SS.lib' $(VIEWS_FAULT)/no_view.log
	grep -q -v '^0$$' $(VIEWS_FAULT)/compare_no_view.rc && grep -q '^FAIL views SS 0/0 table .*no_view.tsv: No such file' $(VIEWS_FAULT)/compare_no_view.log
	grep -q -v '^0$$' $(VIEWS_FAULT)/compare_short.rc && grep -q '^FAIL views SS 0/0 [a-z_]* .* timed on one side only' $(VIEWS_FAULT)/compare_short.log
	grep -q -v '^0$$' $(VIEWS_FAULT)/compare_unparsed.rc && grep -q '^FAIL views SS 0/0 table .*unparsed.tsv:[0-9]*: unparsed line' $(VIEWS_FAULT)/compare_unparsed.log
	@echo "views-check-fault: the check failed on each bad input as expected"
