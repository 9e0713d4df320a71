# Top level fgx_top: the eight lanes are hardened partitions, read by their views
TOP_BUILD := build/fgx_top
TOP_FINAL := $(TOP_BUILD)/7_feed

# The aligner and the sequencer join the list when their files exist
TOP_MODULES := fgx_top fgx_group_aligner fgx_cal_sequencer fgx_axi_regs fgx_core_status \
               fgx_pcs_stage fgx_client_stage fgx_clock_gate fgx_reset_sync
RTL_FILES_fgx_top = $(wildcard $(patsubst %,$(RTL_DIR)/%.v,$(TOP_MODULES)))
TOP_BLACK_BOXES := $(RTL_DIR)/fgx_lane.v

# Synthesis, with the lanes as black boxes
$(TOP_BUILD)/1_synth.stamp: FORCE $(TOP_BUILD)/macros.tcl $(SLOW_LIBS)
	$(call stamp,flow/synth.tcl $(TOP_BUILD)/macros.tcl $(RTL_FILES_fgx_top) $(TOP_BLACK_BOXES) $(RTL_DIR)/fgx_defs.vh,fgx_top $(VT_LIST) $(CORE_PERIOD_PS))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "synthesis of fgx_top"
	@DESIGN=fgx_top OUTPUT=$@ BUILD_DIR=$(@D) PERIOD_PS=$(CORE_PERIOD_PS) MACRO_LIST=$(@D)/macros.tcl \
	  SYNTH_LIBS="$(SLOW_LIBS)" FLOP_VT=$(FLOP_VT) FLOP_VT_TAG=$(FLOP_VT_TAG) FLOW_HOME=$(FLOW_HOME) \
	  RTL_FILES="$(RTL_FILES_fgx_top)" RTL_INCLUDE="$(RTL_DIR)" BLACK_BOX_FILES="$(TOP_BLACK_BOXES)" \
	  $(YOSYS) -l $(@D)/logs/1_synth.log -c flow/synth.tcl
	@python3 scripts/check_top_cells.py $(@D)/reports/synth_stat.json > $(@D)/reports/synth_cells.txt; status=$$?; cat $(@D)/reports/synth_cells.txt; exit $$status

.PHONY: top-synth
top-synth: $(TOP_BUILD)/1_synth.v

# Physical stages, on the lane's views: the hand-off views of the routed
# lane, which the top's floorplan waits for, or with LANE_VIEWS=views_early
# the early views of the placed lane. The choice is made on the command
# line, never by what the build folder holds: a clean build's make had
# chosen the early views when it started, before the lane's were written,
# and then stopped on their absence.
LANE_VIEWS ?= views
TOP_LANE_VIEWS := build/fgx_lane/$(LANE_VIEWS)
TOP_LANE_FILES = $(addprefix $(TOP_LANE_VIEWS)/fgx_lane,.lef _slow.lib _fast.lib)
TOP_FLOW_LIB := $(FLOW_LIB) flow/lib/top_outline.tcl flow/lib/top_views.tcl flow/fgx_top/setup.tcl constraints/fgx_top.sdc
TOP_ENV = $(FLOW_ENV) LANE_VIEWS=$(TOP_LANE_VIEWS) BUILD_DIR=$(TOP_BUILD) LEVEL=fgx_top

$(TOP_BUILD)/2_floorplan.stamp: FORCE $(TOP_BUILD)/1_synth.v $(FAST_LIBS) $(TOP_LANE_FILES)
	$(call stamp,$(TOP_BUILD)/1_synth.v $(TOP_LANE_FILES) $(TOP_FLOW_LIB) flow/fgx_top/floorplan.tcl pins/fgx_top.pins,$(VT_LIST))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	@echo "floorplan of fgx_top"
	@$(TOP_ENV) $(OPENROAD) flow/fgx_top/floorplan.tcl > $(@D)/logs/2_floorplan.log 2>&1 || { tail -20 $(@D)/logs/2_floorplan.log; exit 1; }

$(TOP_BUILD)/3_1_global_place.stamp: FORCE $(TOP_BUILD)/2_floorplan.odb
	$(call stamp,$(TOP_BUILD)/2_floorplan.odb $(TOP_LANE_FILES) $(TOP_FLOW_LIB) flow/lib/global_place.tcl)

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/3_1_global_place.stamp
	@echo "global placement of fgx_top"
	@$(TOP_ENV) $(OPENROAD) flow/lib/global_place.tcl > $(@D)/logs/3_1_global_place.log 2>&1 || { tail -20 $(@D)/logs/3_1_global_place.log; exit 1; }

$(TOP_BUILD)/3_place.stamp: FORCE $(TOP_BUILD)/3_1_global_place.odb
	$(call stamp,$(TOP_BUILD)/3_1_global_place.odb $(TOP_LANE_FILES) $(TOP_FLOW_LIB) flow/lib/place.tcl)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.stamp
	@echo "placement of fgx_top"
	@$(TOP_ENV) $(OPENROAD) flow/lib/place.tcl > $(@D)/logs/3_place.log 2>&1 || { tail -20 $(@D)/logs/3_place.log; exit 1; }

.PHONY: top-floorplan top-global-place top-place top-image top-pin-plan
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-global-place: $(TOP_BUILD)/3_1_global_place.odb
top-place: $(TOP_BUILD)/3_place.odb
top-image: $(TOP_BUILD)/reports/3_place.png

# The pin plan follows the lane's size; it is committed, so it is rebuilt
# only on request
top-pin-plan:
	LANE_VIEWS=$(TOP_LANE_VIEWS) FLOP_VT_TAG=$(FLOP_VT_TAG) tclsh flow/lib/top_pin_plan.tcl pins/fgx_top.pins

# Own checks of the placed top, and each seen to fail on its bad input
CHECK_TOP_FLOORPLAN = $(TOP_ENV) CHECK_DB=$(1) CHECK_CHAINS=$(2) CHECK_STAGE=$(3) $(OPENROAD) scripts/check_top_floorplan.tcl

.PHONY: check-top-floorplan top-cases top-early
check-top-floorplan: $(TOP_BUILD)/3_place.odb
	@$(call CHECK_TOP_FLOORPLAN,$(TOP_BUILD)/3_place.odb,$(TOP_BUILD)/reports/scan_chains.txt,detailed) \
	  > $(TOP_BUILD)/reports/check_floorplan.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SKIP)|floorplan check' $(TOP_BUILD)/reports/check_floorplan.txt; exit $$status

# The routed top against the same targets, its own cells under the routed ceiling
.PHONY: check-top-final
check-top-final: $(TOP_FINAL).odb
	@$(call CHECK_TOP_FLOORPLAN,$(TOP_FINAL).odb,$(TOP_BUILD)/reports/scan_chains.txt,final) \
	  > $(TOP_BUILD)/reports/check_final.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SKIP)|floorplan check' $(TOP_BUILD)/reports/check_final.txt; exit $$status

top-cases: $(TOP_BUILD)/macros.tcl
	@mkdir -p $(TOP_BUILD)/cases
	@! $(call CHECK_TOP_FLOORPLAN,tests/cases/flow_top_floorplan_bad.def,none,floorplan) > $(TOP_BUILD)/cases/floorplan.txt 2>&1
	@grep -q '^FAIL lanes .*u_lane5 is R0, planned MY' $(TOP_BUILD)/cases/floorplan.txt
	@grep -q '^FAIL channels .*u_lane6 to u_lane7 1[0-9.]* um' $(TOP_BUILD)/cases/floorplan.txt
	@grep -q '^FAIL pins .*pcs_data\[0\] on the north edge, planned south' $(TOP_BUILD)/cases/floorplan.txt
	@grep -q '^FAIL reservation .*period 3 at .* has 15 obstructed tracks' $(TOP_BUILD)/cases/floorplan.txt
	@! $(TOP_ENV) CHECK_DB=tests/cases/flow_top_clock_bad.def CHECK_SDC=tests/cases/flow_top_clock_bad.sdc \
	  CHECK_CORNER=slow CHECK_MODE=func $(OPENROAD) scripts/check_top_clock.tcl > $(TOP_BUILD)/cases/clock.txt 2>&1
	@grep -q '^FAIL port_register_skew slow func: core_clk port registers up to' $(TOP_BUILD)/cases/clock.txt
	@grep -qE '^FAIL lane_(clock|insertion) slow func' $(TOP_BUILD)/cases/clock.txt
	@echo "top cases: 2 passed, 0 failed"

# Sign-off's early check of the top's constraints and taps
top-early: $(TOP_BUILD)/3_1_global_place.odb
	signoff run signoff/fgx_top.toml --early $(TOP_BUILD)/3_1_global_place.odb --out build/signoff/early_fgx_top

# The top through global placement, held to its floorplan and constraints,
# for CI next to the lane's flow
.PHONY: ci-top
ci-top: $(TOP_BUILD)/3_1_global_place.odb top-cases
	@$(call CHECK_TOP_FLOORPLAN,$(TOP_BUILD)/3_1_global_place.odb,$(TOP_BUILD)/reports/scan_chains.txt,global) \
	  > $(TOP_BUILD)/reports/check_global_place.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SKIP)|floorplan check' $(TOP_BUILD)/reports/check_global_place.txt; exit $$status

# Clock trees, routing and the final layout. Each stage's summary names the
# lane views that it read, and its run time goes to reports/STAGE.time.
TOP_STAGE = /usr/bin/time -f "$(1): %e s" -o $(TOP_BUILD)/reports/$(1).time env $(TOP_ENV) $(OPENROAD) $(2) \
  > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }
TOP_SUMMARY = grep -hE '^(before the ECO|ECO|lane views|worst|total|setup|hold|utilization|detailed route)' $(TOP_BUILD)/logs/$(1).log

$(TOP_BUILD)/4_cts.stamp: FORCE $(TOP_BUILD)/3_place.odb
	$(call stamp,$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/reports/scan_chains.txt $(TOP_LANE_FILES) $(TOP_FLOW_LIB) \
	  flow/lib/clock_tree.tcl flow/lib/top_clock.tcl flow/fgx_top/clock.tcl)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.stamp
	@echo "clock tree of fgx_top on $(TOP_LANE_VIEWS)"
	@$(call TOP_STAGE,4_cts,flow/fgx_top/clock.tcl)
	@$(call TOP_SUMMARY,4_cts)

$(TOP_BUILD)/5_1_global_route.stamp: FORCE $(TOP_BUILD)/4_cts.odb
	$(call stamp,$(TOP_BUILD)/4_cts.odb $(TOP_LANE_FILES) $(TOP_FLOW_LIB) flow/fgx_top/route.tcl flow/fgx_top/edges.tcl)

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/5_1_global_route.stamp
	@echo "global route of fgx_top on $(TOP_LANE_VIEWS)"
	@$(call TOP_STAGE,5_1_global_route,flow/fgx_top/route.tcl)
	@grep -hA12 'Final congestion report' $(TOP_BUILD)/logs/5_1_global_route.log | tail -12
	@$(call TOP_SUMMARY,5_1_global_route)

$(TOP_BUILD)/5_2_route.stamp: FORCE $(TOP_BUILD)/5_1_global_route.odb
	$(call stamp,$(TOP_BUILD)/5_1_global_route.odb $(TOP_LANE_FILES) $(TOP_FLOW_LIB) flow/lib/detail_route.tcl)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_2_route.stamp
	@echo "detailed route of fgx_top on $(TOP_LANE_VIEWS)"
	@$(call TOP_STAGE,5_2_route,flow/lib/detail_route.tcl)
	@$(call TOP_SUMMARY,5_2_route)

$(TOP_BUILD)/6_1_fill.stamp: FORCE $(TOP_BUILD)/5_2_route.odb
	$(call stamp,$(TOP_BUILD)/5_2_route.odb $(TOP_LANE_FILES) $(TOP_FLOW_LIB) flow/lib/fill.tcl)

$(TOP_BUILD)/6_1_fill.odb: $(TOP_BUILD)/6_1_fill.stamp
	@echo "fill and extraction of fgx_top"
	@$(call TOP_STAGE,6_1_fill,flow/lib/fill.tcl)
	@$(call TOP_SUMMARY,6_1_fill)

$(TOP_BUILD)/6_final.stamp: FORCE $(TOP_BUILD)/6_1_fill.odb $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(TOP_LANE_VIEWS)/fgx_lane_typical.lib
	$(call stamp,$(TOP_BUILD)/6_1_fill.odb $(TOP_LANE_FILES) $(TOP_LANE_VIEWS)/fgx_lane_typical.lib $(TOP_FLOW_LIB) flow/lib/eco.tcl flow/lib/eco_sessions.sh flow/lib/top_clock.tcl flow/fgx_top/eco.tcl flow/fgx_top/edges.tcl scripts/eco_round_clean.py,$(TOP_ECO_ROUNDS) $(TOP_ECO_HOLD_FLOOR_PS))

# Every round after the first starts from the one before, routed and
# extracted. In the first, the clock leaves' new gates and wires moved the
# capture clock of some PCS-stage registers after hold had been repaired on
# the old parasitics, and 38 endpoints came out up to 19.5 ps short at FF.
# The later rounds (ECO_ROUND 2 and on) change no clock, and give the spans
# that are still slow a repeater (flow/fgx_top/eco.tcl). The second round
# routes some 2,800 nets again, and in the release candidate's tree the new
# wires that came to run beside two spans raised their capacitance by 22%
# and 41% on unchanged routes: 277.6 to 332.9 ps and 217.2 to 330.5 ps at SS,
# over the 320 ps limit at sign-off. The third round repairs what the
# second's extraction shows, and routes only the nets near what it changes.
# Its own slew repair can add a driver that no later step upsizes: on a copy
# of release_1_2_rebuild's build, with 2ba5dba's span list, the third round
# left lane_corner_155/A at 325.0 ps behind such a BUFx2, and a fourth
# round on it ended with no slew, capacitance or setup violation and hold
# +9.6 ps on the flow's timing. The fourth runs only while the third leaves
# a violation.
TOP_ECO_ROUNDS := 4
TOP_ECO_FILES := 6_final.odb 6_final.def 6_final.v 6_final.spef reports/6_final.boxes reports/6_final.summary.txt \
  reports/6_final.timing.txt reports/6_final.internal.txt

# A later round runs only while the last one's extraction shows a setup or
# slew or capacitance violation, or hold under TOP_ECO_HOLD_FLOOR_PS. Flat
# timing read hold 6 ps lower than the flow at the lanes' inputs in the
# release 1.2 preview (+2.7 ps at FF against +8.7 ps), so the floor keeps 8.
TOP_ECO_HOLD_FLOOR_PS := 8.0
top_eco_clean = python3 scripts/eco_round_clean.py $(TOP_BUILD)/reports/6_final.summary.txt --hold-floor $(TOP_ECO_HOLD_FLOOR_PS)

define top_eco_round
	@if $(top_eco_clean); then \
	  echo "ECO round $(1) of fgx_top: not run"; \
	else \
	  echo "ECO round $(1) of fgx_top" && \
	  rm -rf $(TOP_BUILD)/eco_round$(1) && mkdir -p $(TOP_BUILD)/eco_round$(1)/reports $(TOP_BUILD)/eco_round$(1)/logs && \
	  cp $(TOP_BUILD)/macros.tcl $(TOP_BUILD)/eco_round$(1)/ && \
	  cp $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/eco_round$(1)/6_1_fill.odb && \
	  cp $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/eco_round$(1)/6_1_fill.spef && \
	  { /usr/bin/time -f "6_final_round$(1): %e s" -o $(TOP_BUILD)/reports/6_final_round$(1).time \
	    env $(TOP_ENV) BUILD_DIR=$(TOP_BUILD)/eco_round$(1) ECO_ROUND=$(1) flow/lib/eco_sessions.sh $(OPENROAD) \
	    > $(TOP_BUILD)/logs/6_final_round$(1).log 2>&1 || { tail -20 $(TOP_BUILD)/logs/6_final_round$(1).log; exit 1; }; } && \
	  $(call TOP_SUMMARY,6_final_round$(1)) && \
	  for file in $(TOP_ECO_FILES); do mv $(TOP_BUILD)/eco_round$(1)/$$file $(TOP_BUILD)/$$file || exit 1; done; \
	fi

endef

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.stamp
	@echo "ECO of fgx_top on $(TOP_LANE_VIEWS)"
	@/usr/bin/time -f "6_final: %e s" -o $(TOP_BUILD)/reports/6_final.time \
	  env $(TOP_ENV) flow/lib/eco_sessions.sh $(OPENROAD) > $(TOP_BUILD)/logs/6_final.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/6_final.log; exit 1; }
	@$(call TOP_SUMMARY,6_final)
	$(foreach round,$(wordlist 2,$(TOP_ECO_ROUNDS),1 2 3 4 5 6 7 8 9),$(call top_eco_round,$(round)))

# Rail feeds on the routed top (flow/lib/rail_feed.py). Via stacks and M3
# jumpers tie the follow-pin rails that no strap of their net crosses, such
# as the north band's lowest VSS rail at the lanes' halo, to the grid. They
# are metal only and keep clear of every routed wire, so no signal net is
# routed again. The stage's session writes the final views.
$(TOP_BUILD)/7_feed.stamp: FORCE $(TOP_BUILD)/6_final.odb
	$(call stamp,$(TOP_BUILD)/6_final.odb flow/lib/rail_feed.py flow/fgx_top/feed.tcl $(TOP_LANE_FILES) $(TOP_FLOW_LIB))

$(TOP_FINAL).odb: $(TOP_BUILD)/7_feed.stamp
	@echo "rail feeds of fgx_top"
	@$(OPENROAD_PYTHON) flow/lib/rail_feed.py -- add $(TOP_BUILD)/6_final.odb $@ $(TOP_BUILD)/reports/7_rail_feed.txt \
	  > $(TOP_BUILD)/logs/7_rail_feed.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/7_rail_feed.log; exit 1; }
	@tail -n 1 $(TOP_BUILD)/reports/7_rail_feed.txt
	@$(call TOP_STAGE,7_feed,flow/fgx_top/feed.tcl)
	@$(call TOP_SUMMARY,7_feed)

# Release 1.1's functional patch runs at commit fcdb658: flow/fgx_top/patch.tcl, scripts/start_patch.py, flow/lib/patch.tcl, scripts/check_patch.tcl and tests/cases/patch_bad.tcl

# The rail feeds read back from the final top: each shape that the feed
# report lists is its net's and clear of every other net's shapes. The same
# report fails on the start database, which has no feed, and a report with
# a VSS shape over a VDD strap and an unparsed line fails.
RAIL_FEED_CHECK = $(OPENROAD_PYTHON) flow/lib/rail_feed.py -- check $(1) $(2) $(3)

.PHONY: check-rail-feed
check-rail-feed:
	@test -f $(TOP_FINAL).odb || { echo "FAIL rail_feed: no $(TOP_FINAL).odb"; exit 1; }
	@mkdir -p $(TOP_BUILD)/cases
	@! $(call RAIL_FEED_CHECK,$(TOP_BUILD)/6_final.odb,$(TOP_BUILD)/reports/7_rail_feed.txt,$(TOP_BUILD)/cases/rail_feed_unfed.txt) > $(TOP_BUILD)/cases/rail_feed_unfed.log 2>&1
	@grep -q '^FAIL VSS .* is not a shape of VSS in the database' $(TOP_BUILD)/cases/rail_feed_unfed.txt
	@! $(call RAIL_FEED_CHECK,$(TOP_FINAL).odb,tests/cases/rail_feed_bad.txt,$(TOP_BUILD)/cases/rail_feed_bad.txt) > $(TOP_BUILD)/cases/rail_feed_bad.log 2>&1
	@grep -q '^FAIL VSS M5 .* is within .* um of VDD' $(TOP_BUILD)/cases/rail_feed_bad.txt
	@grep -q '^FAIL unparsed line' $(TOP_BUILD)/cases/rail_feed_bad.txt
	@echo "rail feed cases: the start database and the bad report fail"
	@$(call RAIL_FEED_CHECK,$(TOP_FINAL).odb,$(TOP_BUILD)/reports/7_rail_feed.txt,$(TOP_BUILD)/reports/rail_feed_check.txt) > $(TOP_BUILD)/reports/rail_feed_check.log 2>&1; status=$$?; \
	  tail -n 1 $(TOP_BUILD)/reports/rail_feed_check.txt; exit $$status

# Stream with the lane's own layout as its cell. The kit's register file
# has no layout, so its cell is allowed to stay empty. The lane's files are
# read, never made, here: they stand in stamps and recipes only, since a
# prerequisite would let this rule rebuild the lane. The stamp fails while
# the lane's stream is missing.
TOP_LANE_GDS := build/fgx_lane/6_final.gds
TOP_STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(shell tclsh <<< 'source $(TOP_BUILD)/macros.tcl; puts $$macro_lefs') $(TOP_LANE_VIEWS)/fgx_lane.lef

$(TOP_BUILD)/6_gds.stamp: FORCE $(TOP_FINAL).odb
	$(call stamp,$(TOP_FINAL).def $(TOP_LANE_GDS) $(TOP_LANE_VIEWS)/fgx_lane.lef)

$(TOP_FINAL).gds: $(TOP_BUILD)/6_gds.stamp
	@echo "stream of fgx_top with $(TOP_LANE_GDS)"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --reference-dir $(TOP_BUILD) --lef-files $(TOP_STREAM_LEFS) > $(TOP_BUILD)/logs/6_lyt.log
	@GDS_ALLOW_EMPTY='fakeregfile_.*' /usr/bin/time -f "6_gds: %e s" -o $(TOP_BUILD)/reports/6_gds.time \
	  klayout -zz -rd design_name=fgx_top -rd in_def=$(TOP_FINAL).def \
	  -rd in_files="$(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds) $(TOP_LANE_GDS)" \
	  -rd seal_file="" -rd out_file=$(TOP_FINAL).tmp.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	@mv $(TOP_FINAL).tmp.gds $@

# Picture of the routed top
$(TOP_BUILD)/reports/7_feed.png: $(TOP_FINAL).odb flow/lib/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/lib/layout_image.py -rd boxes=$(TOP_BUILD)/reports/7_feed.boxes -rd png=$@

# Picture of the rail feeds at the north band's east end, over the cells
$(TOP_BUILD)/reports/7_rail_feed.png: $(TOP_FINAL).odb flow/lib/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/lib/layout_image.py -rd boxes=$(TOP_BUILD)/reports/7_feed.boxes \
	  -rd report=$(TOP_BUILD)/reports/7_rail_feed.txt -rd window="290 235.5 371 241.5" -rd png=$@

.PHONY: top-cts top-global-route top-route top-feed top-gds top-final-image
top-cts: $(TOP_BUILD)/4_cts.odb
top-global-route: $(TOP_BUILD)/5_1_global_route.odb
top-route: $(TOP_BUILD)/6_final.odb
top-feed: $(TOP_FINAL).odb
top-gds: $(TOP_FINAL).gds
top-final-image: $(TOP_BUILD)/reports/7_feed.png $(TOP_BUILD)/reports/7_rail_feed.png

# Own clock check: insertion and skew at the top's registers, its port
# registers and the lanes' clock pins, at every corner in both modes. It
# reads the final layout with its parasitics, or another stage's database
# (TOP_CLOCK_STAGE=4_cts) with estimates.
TOP_CLOCK_STAGE ?= 7_feed
CHECK_TOP_CLOCK = $(TOP_ENV) CHECK_DB=$(TOP_BUILD)/$(TOP_CLOCK_STAGE).odb CHECK_CORNER=$(1) CHECK_MODE=$(2) \
  CHECK_SPEF=$(if $(filter 7_feed,$(TOP_CLOCK_STAGE)),$(TOP_FINAL).spef) $(OPENROAD) scripts/check_top_clock.tcl

# Skew between the axi_clk and core_clk pins that the routed top tolerates,
# from the worst paths between the two clocks at SS and FF (Itzehoe-FGX
# integration notes, Clocks). The bad case cuts the paths one way.
CHECK_CLOCK_PIN_SKEW = $(TOP_ENV) CHECK_DB=$(TOP_FINAL).odb CHECK_SPEF=$(TOP_FINAL).spef CHECK_CORNER=$(1) \
  $(if $(2),CHECK_SDC=$(2)) $(OPENROAD) scripts/clock_pin_skew.tcl

.PHONY: check-clock-pin-skew
check-clock-pin-skew: $(TOP_FINAL).odb $(SLOW_LIBS) $(FAST_LIBS) tests/cases/clock_pin_skew_bad.sdc
	@mkdir -p $(TOP_BUILD)/cases $(TOP_BUILD)/reports
	@! $(call CHECK_CLOCK_PIN_SKEW,slow,tests/cases/clock_pin_skew_bad.sdc) > $(TOP_BUILD)/cases/clock_pin_skew.txt 2>&1
	@grep -q '^FAIL clock_pin_skew slow: no max path from core_clk to axi_clk' $(TOP_BUILD)/cases/clock_pin_skew.txt
	@echo "clock pin skew case: the cut paths fail"
	@status=0; \
	for corner in slow fast; do \
	  $(call CHECK_CLOCK_PIN_SKEW,$$corner) > $(TOP_BUILD)/reports/clock_pin_skew_$$corner.txt 2>&1 || status=1; \
	  grep -hE '^(PASS|FAIL)|slack|allowed' $(TOP_BUILD)/reports/clock_pin_skew_$$corner.txt \
	    || { echo "FAIL clock pin skew $$corner: no verdict"; status=1; }; \
	done; \
	exit $$status

.PHONY: check-top-clock
check-top-clock: $(TOP_BUILD)/$(TOP_CLOCK_STAGE).odb $(TYPICAL_LIBS)
	@status=0; \
	for corner in slow typical fast; do for mode in func shift; do \
	  $(call CHECK_TOP_CLOCK,$$corner,$$mode) > $(TOP_BUILD)/reports/clock_$(TOP_CLOCK_STAGE)_$${corner}_$$mode.txt 2>&1 || status=1; \
	  grep -hE '^(PASS|FAIL)|registers,|lane pins' $(TOP_BUILD)/reports/clock_$(TOP_CLOCK_STAGE)_$${corner}_$$mode.txt \
	    || { echo "FAIL clock check $$corner $$mode: no verdict"; status=1; }; \
	done; done; \
	exit $$status

# The top's feed points for sign-off's IR drop are committed: they must
# match the bump array over the routed top's M9 straps
.PHONY: check-power-sources
check-power-sources:
	@test -f $(TOP_FINAL).def || { echo "FAIL power_sources: no $(TOP_FINAL).def"; exit 1; }
	@python3 scripts/bump_sources.py $(TOP_FINAL).def -o $(TOP_BUILD)/reports/power_sources.toml
	@if cmp -s $(TOP_BUILD)/reports/power_sources.toml signoff/fgx_top_power.toml; then \
	  echo "PASS power_sources: signoff/fgx_top_power.toml matches the routed top"; \
	else echo "FAIL power_sources: signoff/fgx_top_power.toml differs from the routed top's bumps"; exit 1; fi

# The top's own timing model at each corner, from the routed top with its
# parasitics and the lane's model of the same corner, one corner a session
TOP_VIEWS := $(TOP_BUILD)/views
TOP_MODELS := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/fgx_top_$(corner).lib)

$(TOP_VIEWS)/fgx_top_%.lib: $(TOP_FINAL).odb $(TOP_LANE_VIEWS)/fgx_lane_%.lib $(TOP_FLOW_LIB) \
  flow/lib/views.tcl constraints/fgx_top_views.sdc $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	@mkdir -p $(@D)
	@$(TOP_ENV) VIEW_DB=$(TOP_FINAL).odb VIEW_SPEF=$(TOP_FINAL).spef VIEW_DIR=$(@D) VIEW_CORNER=$* \
	  VIEW_TREE=1 VIEW_SDC=constraints/fgx_top_views.sdc VIEW_BLOCK_LIBS=$(TOP_LANE_VIEWS)/fgx_lane_$*.lib \
	  $(OPENROAD) flow/lib/views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@grep -h 'view:' $(@D)/$*.log

# The top's constraints in each mode, written out whole for hand-off
$(TOP_VIEWS)/fgx_top_%.sdc: $(TOP_FINAL).odb flow/lib/mode_sdc.tcl constraints/fgx_top.sdc constraints/fgx_top_%.sdc \
  $(TOP_LANE_FILES)
	@mkdir -p $(@D)
	@$(TOP_ENV) VIEW_DB=$< MODE_SDC=constraints/fgx_top_$*.sdc MODE_OUT=$@ \
	  $(OPENROAD) flow/lib/mode_sdc.tcl > $(@D)/$*_sdc.log 2>&1 || { tail -20 $(@D)/$*_sdc.log; exit 1; }

# Each model against the routed top's own timing at its corner, after the
# check is seen to fail on a doctored copy of the slow one
CHECK_TOP_VIEWS = $(TOP_ENV) CHECK_LIB=$(1) CHECK_CORNER=$(2) CHECK_DB=$(TOP_FINAL).odb \
  CHECK_SPEF=$(TOP_FINAL).spef $(OPENROAD) scripts/check_top_views.tcl

.PHONY: top-views check-top-views
top-views: $(TOP_MODELS)

check-top-views: $(TOP_MODELS) tests/cases/top_views_bad.sed
	@mkdir -p $(TOP_BUILD)/cases $(TOP_BUILD)/reports
	@sed -f tests/cases/top_views_bad.sed $(TOP_VIEWS)/fgx_top_slow.lib > $(TOP_BUILD)/cases/top_views_bad.lib
	@! $(call CHECK_TOP_VIEWS,$(TOP_BUILD)/cases/top_views_bad.lib,slow) > $(TOP_BUILD)/cases/top_views.txt 2>&1
	@grep -q '^FAIL setup_rising slow pcs_valid\[0\] rise to core_clk: model -500.0 ps' $(TOP_BUILD)/cases/top_views.txt
	@grep -q '^FAIL rising_edge slow cal_ca rise to core_clk: the model has no arc' $(TOP_BUILD)/cases/top_views.txt
	@grep -q '^FAIL max_clock_tree_path slow core_clk rise to core_clk: model 230.0 ps' $(TOP_BUILD)/cases/top_views.txt
	@echo "top views case: the doctored model fails"
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(call CHECK_TOP_VIEWS,$(TOP_VIEWS)/fgx_top_$$corner.lib,$$corner) > $(TOP_BUILD)/reports/views_$$corner.txt 2>&1 || status=1; \
	  grep -h '^\(PASS\|FAIL\) top views' $(TOP_BUILD)/reports/views_$$corner.txt \
	    || { echo "FAIL top views $$corner: no verdict"; status=1; }; \
	done; \
	exit $$status
