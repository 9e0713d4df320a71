# Physical-design flow: RTL to a placed database on ASAP7, one folder per level
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
RTL_DIR ?= rtl
CORE_PERIOD_PS := 909

# The deskew depth has one source, the RTL's constants header
DESKEW_DEPTH := $(shell sed -n 's/^`define FGX_DESKEW_DEPTH[[:space:]]*\([0-9][0-9]*\).*/\1/p' $(RTL_DIR)/fgx_defs.vh)
ifeq ($(DESKEW_DEPTH),)
$(error no FGX_DESKEW_DEPTH in $(RTL_DIR)/fgx_defs.vh)
endif

# Flops and clock buffers take the first Vt
VT_LIST ?= LVT RVT SLVT
FLOP_VT := $(firstword $(VT_LIST))
FLOP_VT_TAG := $(patsubst %VT,%,$(FLOP_VT))

# Corners of the hand-off timing views, each written in a session of its own
VIEW_CORNERS := slow typical fast

LANE_MODULES := fgx_lane fgx_oh_locator fgx_deskew_buffer fgx_slot_tagger \
                fgx_sram_64x64 fgx_clock_gate fgx_reset_sync
RTL_FILES_fgx_lane = $(patsubst %,$(RTL_DIR)/%.v,$(LANE_MODULES))
RTL_PARAMS_fgx_lane =

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -no_init -no_splash -python -exit
YOSYS := yosys -q

.PHONY: FORCE

# Kit libraries
LIB_GROUPS := AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120 SEQ:220123
lib_files = $(foreach vt,$(VT_LIST),$(foreach group,$(LIB_GROUPS),\
  $(1)/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)_$(2)_nldm_$(word 2,$(subst :, ,$(group))).lib))
LIB_DIR := build/fgx_lane/lib

$(LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then gunzip -c $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@.tmp; \
	else cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@.tmp; fi
	@mv $@.tmp $@

SLOW_LIBS := $(call lib_files,$(LIB_DIR),SS)
FAST_LIBS := $(call lib_files,$(LIB_DIR),FF)
TYPICAL_LIBS := $(call lib_files,$(LIB_DIR),TT)

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change. Make compares dates, and a fresh checkout dates every file anew.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Macro list, built from the platform less the withdrawn shapes
%/macros.tcl: FORCE
	@mkdir -p $(@D)
	@tclsh flow/lib/macro_list.tcl $(PLATFORM_DIR) flow/withdrawn_macros.txt $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Synthesis: $(1) build folder, $(2) level, $(3) RTL parameters
define synth_rules
$(1)/1_synth.stamp: FORCE $(1)/macros.tcl $(SLOW_LIBS)
	$$(call stamp,flow/synth.tcl $(1)/macros.tcl $$(RTL_FILES_$(2)) $$(wildcard $(RTL_DIR)/*.vh),$(2) $(3) $(VT_LIST) $(CORE_PERIOD_PS))

$(1)/1_synth.v: $(1)/1_synth.stamp
	@mkdir -p $(1)/logs $(1)/reports
	@echo "synthesis of $(2) $(3)"
	@DESIGN=$(2) OUTPUT=$$@ BUILD_DIR=$(1) PERIOD_PS=$(CORE_PERIOD_PS) MACRO_LIST=$(1)/macros.tcl \
	  SYNTH_LIBS="$(SLOW_LIBS)" FLOP_VT=$(FLOP_VT) FLOP_VT_TAG=$(FLOP_VT_TAG) FLOW_HOME=$(FLOW_HOME) \
	  RTL_FILES="$$(RTL_FILES_$(2))" RTL_INCLUDE="$(RTL_DIR)" RTL_PARAMS="$(3)" \
	  $(YOSYS) -l $(1)/logs/1_synth.log -c flow/synth.tcl
endef

$(eval $(call synth_rules,build/fgx_lane,fgx_lane,$(RTL_PARAMS_fgx_lane)))

# Cell count against the deskew depth
STUDY_DEPTHS := 192 256 320
$(foreach depth,$(STUDY_DEPTHS),$(eval $(call synth_rules,build/synth_study/depth_$(depth),fgx_lane,DESKEW_DEPTH $(depth))))

build/synth_study/cells.txt: $(foreach depth,$(STUDY_DEPTHS),build/synth_study/depth_$(depth)/1_synth.v) scripts/synth_cells.py
	python3 scripts/synth_cells.py $(foreach depth,$(STUDY_DEPTHS),build/synth_study/depth_$(depth)) > $@.tmp
	@mv $@.tmp $@
	@cat $@

.PHONY: synth-study lane-synth
synth-study: build/synth_study/cells.txt
lane-synth: build/fgx_lane/1_synth.v

# Physical stages: $(1) build folder, $(2) level, $(3) deskew depth
FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) VT_LIST="$(VT_LIST)" FLOP_VT_TAG=$(FLOP_VT_TAG) \
  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" DESKEW_DEPTH=$(DESKEW_DEPTH)
FLOW_LIB := flow/lib/common.tcl flow/lib/scan.tcl flow/lib/pins.tcl

define physical_rules
$(1)/2_floorplan.stamp: FORCE $(1)/1_synth.v $(FAST_LIBS)
	$$(call stamp,$(1)/1_synth.v $(FLOW_LIB) flow/$(2)/setup.tcl flow/$(2)/floorplan.tcl constraints/$(2).sdc pins/$(2).pins,$(VT_LIST) $(3))

$(1)/2_floorplan.odb: $(1)/2_floorplan.stamp
	@echo "floorplan of $(2)"
	@$(FLOW_ENV) DESKEW_DEPTH=$(3) BUILD_DIR=$(1) $(OPENROAD) flow/$(2)/floorplan.tcl > $(1)/logs/2_floorplan.log 2>&1 || { tail -20 $(1)/logs/2_floorplan.log; exit 1; }

$(1)/3_1_global_place.stamp: FORCE $(1)/2_floorplan.odb
	$$(call stamp,$(1)/2_floorplan.odb $(FLOW_LIB) flow/$(2)/setup.tcl flow/lib/global_place.tcl constraints/$(2).sdc)

$(1)/3_1_global_place.odb: $(1)/3_1_global_place.stamp
	@echo "global placement of $(2)"
	@$(FLOW_ENV) DESKEW_DEPTH=$(3) BUILD_DIR=$(1) LEVEL=$(2) $(OPENROAD) flow/lib/global_place.tcl > $(1)/logs/3_1_global_place.log 2>&1 || { tail -20 $(1)/logs/3_1_global_place.log; exit 1; }

$(1)/3_place.stamp: FORCE $(1)/3_1_global_place.odb
	$$(call stamp,$(1)/3_1_global_place.odb $(FLOW_LIB) flow/$(2)/setup.tcl flow/lib/place.tcl constraints/$(2).sdc)

$(1)/3_place.odb: $(1)/3_place.stamp
	@echo "placement of $(2)"
	@$(FLOW_ENV) DESKEW_DEPTH=$(3) BUILD_DIR=$(1) LEVEL=$(2) $(OPENROAD) flow/lib/place.tcl > $(1)/logs/3_place.log 2>&1 || { tail -20 $(1)/logs/3_place.log; exit 1; }
endef

$(eval $(call physical_rules,build/fgx_lane,fgx_lane,$(DESKEW_DEPTH)))
$(foreach depth,$(STUDY_DEPTHS),$(eval $(call physical_rules,build/synth_study/depth_$(depth),fgx_lane,$(depth))))

.PHONY: lane-floorplan lane-global-place lane-place
lane-floorplan: build/fgx_lane/2_floorplan.odb
lane-global-place: build/fgx_lane/3_1_global_place.odb
lane-place: build/fgx_lane/3_place.odb

# Own checks
CHECK_FLOORPLAN = $(FLOW_ENV) LEVEL=$(1) BUILD_DIR=build/$(1) CHECK_DB=$(2) CHECK_CHAINS=$(3) CHECK_STAGE=$(4) \
  DESKEW_DEPTH=$(or $(5),$(DESKEW_DEPTH)) $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: check-lane-floorplan check-withdrawn ci-flow flow-cases
check-lane-floorplan: build/fgx_lane/3_place.odb
	@$(call CHECK_FLOORPLAN,fgx_lane,build/fgx_lane/3_place.odb,build/fgx_lane/reports/scan_chains.txt,detailed) \
	  > build/fgx_lane/reports/check_floorplan.txt 2>&1; status=$$?; grep -E '^(PASS|FAIL)|floorplan check' build/fgx_lane/reports/check_floorplan.txt; exit $$status

check-withdrawn:
	python3 scripts/find_withdrawn.py build/fgx_lane

# A failed own check may stand as open while signoff/pending lists it as
# fgx_lane_CHECK with its figure; it still prints FAIL. Fails on any other.
OPEN_ITEMS = grep -q '^floorplan check of' $(1) && { closed=0; \
	  for check in $$(grep -h '^FAIL' $(1) | awk '{print $$2}' | sort -u); do \
	    if grep -qs "^fgx_lane_$$check " signoff/pending; then echo "open: $$check (signoff/pending)"; \
	    else closed=1; fi; done; test $$closed = 0; }

# The lane through global placement, held to its constraints and floorplan,
# and its floorplan at the smallest and largest deskew depth
ci-flow: build/fgx_lane/3_1_global_place.odb build/synth_study/depth_192/2_floorplan.odb \
  build/synth_study/depth_320/2_floorplan.odb flow-cases
	@status=0; \
	$(call CHECK_FLOORPLAN,fgx_lane,build/fgx_lane/3_1_global_place.odb,build/fgx_lane/reports/scan_chains.txt,global) \
	  > build/fgx_lane/reports/check_global_place.txt 2>&1; \
	for depth in 192 320; do \
	  $(call CHECK_FLOORPLAN,fgx_lane,build/synth_study/depth_$$depth/2_floorplan.odb,none,floorplan,$$depth) \
	    > build/synth_study/depth_$$depth/reports/check_floorplan.txt 2>&1 || status=1; \
	done; \
	grep -hE '^(PASS|FAIL|SKIP)|floorplan check' build/fgx_lane/reports/check_global_place.txt \
	  build/synth_study/depth_192/reports/check_floorplan.txt build/synth_study/depth_320/reports/check_floorplan.txt; \
	python3 scripts/find_withdrawn.py build/fgx_lane build/synth_study || status=1; \
	$(call OPEN_ITEMS,build/fgx_lane/reports/check_global_place.txt) || status=1; \
	exit $$status

# Each own check must fail on its bad input, for the reason it is meant to find
flow-cases: build/fgx_lane/macros.tcl $(SLOW_LIBS) $(FAST_LIBS)
	@mkdir -p build/fgx_lane/cases
	@! python3 scripts/find_withdrawn.py tests/cases/flow_withdrawn > build/fgx_lane/cases/withdrawn.txt
	@grep -q 'holds fakeregfile_128x64' build/fgx_lane/cases/withdrawn.txt
	@! python3 scripts/find_withdrawn.py tests/cases/flow_withdrawn_none > build/fgx_lane/cases/withdrawn_none.txt
	@grep -q 'no netlist' build/fgx_lane/cases/withdrawn_none.txt
	@! $(call CHECK_FLOORPLAN,fgx_lane,tests/cases/flow_floorplan_bad.def,tests/cases/flow_floorplan_bad.chains,global) \
	  > build/fgx_lane/cases/floorplan.txt 2>&1
	@grep -q '^FAIL macro_orientation' build/fgx_lane/cases/floorplan.txt
	@grep -q '^FAIL pins .*on the north edge, planned south' build/fgx_lane/cases/floorplan.txt
	@grep -q "^FAIL scan_chains .*u_missing_flop, which is missing" build/fgx_lane/cases/floorplan.txt
	@grep -q '^FAIL scan_length .*chains of 1 and 3 flops' build/fgx_lane/cases/floorplan.txt
	@grep -q '^FAIL pins .*core_clk on the west edge, which the top cannot reach' build/fgx_lane/cases/floorplan.txt
	@grep -q '^FAIL vt_mix .*SLVT 75.0% of 4 cells' build/fgx_lane/cases/floorplan.txt
	@grep -q '^FAIL utilization' build/fgx_lane/cases/floorplan.txt
	@! $(FLOW_ENV) LEVEL=fgx_lane BUILD_DIR=build/fgx_lane CHECK_DB=tests/cases/flow_clock_slew_bad.def CHECK_CORNER=slow \
	  CHECK_SDC=tests/cases/flow_clock_slew_bad.sdc $(OPENROAD) scripts/check_clock_slew.tcl > build/fgx_lane/cases/clock_slew.txt 2>&1
	@grep -q '^FAIL clock_slew slow flow_clock_slew_bad: 65 of 66 pins over 60 ps' build/fgx_lane/cases/clock_slew.txt
	@! python3 scripts/bump_sources.py tests/cases/power_sources_bad.def -o /dev/null 2> build/fgx_lane/cases/power_sources.txt
	@grep -q 'VDD has no M9 strap' build/fgx_lane/cases/power_sources.txt
	@echo "flow cases: 5 passed, 0 failed"

# Placement picture
build/%/reports/3_place.png: build/%/3_place.odb flow/lib/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/lib/layout_image.py -rd boxes=build/$*/reports/3_place.boxes -rd png=$@

.PHONY: lane-image lane-final-image
lane-image: build/fgx_lane/reports/3_place.png

# Picture of the routed lane: macros, cells by kind and pins, from the
# boxes that the ECO writes. A picture of the stream showed the wires and
# little of the macros or cells.
build/fgx_lane/reports/6_final.png: build/fgx_lane/6_final.odb flow/lib/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/lib/layout_image.py -rd boxes=build/fgx_lane/reports/6_final.boxes -rd png=$@

lane-final-image: build/fgx_lane/reports/6_final.png

# Clock tree: $(1) build folder, $(2) level
define clock_rules
$(1)/4_cts.stamp: FORCE $(1)/3_place.odb
	$$(call stamp,$(1)/3_place.odb $(1)/reports/scan_chains.txt $(FLOW_LIB) flow/lib/clock_tree.tcl flow/$(2)/setup.tcl flow/$(2)/clock.tcl constraints/$(2).sdc)

$(1)/4_cts.odb: $(1)/4_cts.stamp $(TYPICAL_LIBS)
	@echo "clock tree of $(2)"
	@$(FLOW_ENV) BUILD_DIR=$(1) LEVEL=$(2) $(OPENROAD) flow/$(2)/clock.tcl > $(1)/logs/4_cts.log 2>&1 || { tail -20 $(1)/logs/4_cts.log; exit 1; }
	@$(call CLOCK_SLEW_ESTIMATE,$(1),$(2),4_cts,placement)
endef

# Clock-pin slew at TT on the flow's own wire estimate, against an aim below
# sign-off's 60 ps. It is a measurement that does not stop the flow, but it
# must give a figure.
CLOCK_SLEW_AIM_PS := 50
CLOCK_SLEW_ESTIMATE = $(FLOW_ENV) BUILD_DIR=$(1) LEVEL=$(2) CHECK_DB=$(1)/$(3).odb CHECK_CORNER=typical \
  CHECK_SDC=constraints/$(2)_func.sdc CHECK_ESTIMATE=$(4) CHECK_LIMIT_PS=$(CLOCK_SLEW_AIM_PS) CHECK_PINS=sinks \
  $(OPENROAD) scripts/check_clock_slew.tcl > $(1)/reports/$(3).clock_slew.txt 2>&1; \
  grep -h '^\(PASS\|FAIL\) clock_slew' $(1)/reports/$(3).clock_slew.txt | sed 's/^\(PASS\|FAIL\) clock_slew/clock-pin slew estimate at $(3):/' \
  || { echo "clock-pin slew estimate at $(3): no figure"; exit 1; }

$(eval $(call clock_rules,build/fgx_lane,fgx_lane))

# Routing: $(1) build folder, $(2) level. Timing and overflow are judged at
# global route before the long detailed route.
define route_rules
$(1)/5_1_global_route.stamp: FORCE $(1)/4_cts.odb
	$$(call stamp,$(1)/4_cts.odb $(FLOW_LIB) flow/lib/global_route.tcl flow/$(2)/setup.tcl constraints/$(2).sdc)

$(1)/5_1_global_route.odb: $(1)/5_1_global_route.stamp $(TYPICAL_LIBS)
	@echo "global route of $(2)"
	@$(FLOW_ENV) BUILD_DIR=$(1) LEVEL=$(2) $(OPENROAD) flow/lib/global_route.tcl > $(1)/logs/5_1_global_route.log 2>&1 || { tail -20 $(1)/logs/5_1_global_route.log; exit 1; }
	@grep -hE '^(worst|total|setup|hold|utilization)' $(1)/reports/5_1_global_route.summary.txt
	@$(call CLOCK_SLEW_ESTIMATE,$(1),$(2),5_1_global_route,global_route)

$(1)/5_2_route.stamp: FORCE $(1)/5_1_global_route.odb
	$$(call stamp,$(1)/5_1_global_route.odb $(FLOW_LIB) flow/lib/detail_route.tcl flow/$(2)/setup.tcl)

$(1)/5_2_route.odb: $(1)/5_2_route.stamp
	@echo "detailed route of $(2)"
	@$(FLOW_ENV) BUILD_DIR=$(1) LEVEL=$(2) $(OPENROAD) flow/lib/detail_route.tcl > $(1)/logs/5_2_route.log 2>&1 || { tail -20 $(1)/logs/5_2_route.log; exit 1; }
	@grep -h 'detailed route violations' $(1)/logs/5_2_route.log

$(1)/6_1_fill.stamp: FORCE $(1)/5_2_route.odb
	$$(call stamp,$(1)/5_2_route.odb $(FLOW_LIB) flow/lib/fill.tcl flow/$(2)/setup.tcl constraints/$(2).sdc)

$(1)/6_1_fill.odb: $(1)/6_1_fill.stamp
	@echo "fill and extraction of $(2)"
	@$(FLOW_ENV) BUILD_DIR=$(1) LEVEL=$(2) $(OPENROAD) flow/lib/fill.tcl > $(1)/logs/6_1_fill.log 2>&1 || { tail -20 $(1)/logs/6_1_fill.log; exit 1; }
	@grep -hE '^(worst|total|setup|hold|utilization)' $(1)/logs/6_1_fill.log

# ECO on the routed database, read with its extracted parasitics: clock
# leaves, slew, setup by sizing and hold buffers
# The stage reads every corner's cells: in a clean checkout the typical ones
# come from no earlier stage.
$(1)/6_final.stamp: FORCE $(1)/6_1_fill.odb $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	$$(call stamp,$(1)/6_1_fill.odb $(FLOW_LIB) flow/lib/eco.tcl flow/lib/eco_sessions.sh flow/lib/net_names.tcl $$(wildcard flow/$(2)/eco.tcl) flow/$(2)/setup.tcl constraints/$(2).sdc)

# Setup is planned in a session of its own, so that its Vt swaps need no
# new routing (flow/lib/eco.tcl)
$(1)/6_final.odb: $(1)/6_final.stamp
	@echo "ECO of $(2)"
	@$(FLOW_ENV) BUILD_DIR=$(1) LEVEL=$(2) ECO_PLAN_OUT=$(1)/reports/6_eco_plan.txt $(OPENROAD) flow/lib/eco.tcl \
	  > $(1)/logs/6_eco_plan.log 2>&1 || { tail -20 $(1)/logs/6_eco_plan.log; exit 1; }
	@grep -hE '^(before the ECO|ECO plan)' $(1)/logs/6_eco_plan.log
	@$(FLOW_ENV) BUILD_DIR=$(1) LEVEL=$(2) ECO_PLAN=$(1)/reports/6_eco_plan.txt flow/lib/eco_sessions.sh $(OPENROAD) \
	  > $(1)/logs/6_final.log 2>&1 || { tail -20 $(1)/logs/6_final.log; exit 1; }
	@grep -hE '^(before the ECO|ECO|worst|total|setup|hold|utilization)' $(1)/logs/6_final.log
	@$(FLOW_ENV) BUILD_DIR=$(1) LEVEL=$(2) $(OPENROAD) flow/lib/net_names.tcl > $(1)/logs/6_net_names.log 2>&1 \
	  || { tail -20 $(1)/logs/6_net_names.log; rm -f $$@; exit 1; }
	@grep -h '^nets renamed' $(1)/logs/6_net_names.log

# Stream with the platform's layer map, cells as instances. The kit's
# register file has no layout, so its cell is allowed to stay empty.
$(1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(1)/macros.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ --reference-dir $(1) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $$(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$$(patsubst %VT,%,$$(vt))_1x_220121a.lef) \
	  $$(shell tclsh <<< 'source $(1)/macros.tcl; puts $$$$macro_lefs')

$(1)/6_final.gds: $(1)/6_final.odb $(1)/klayout.lyt
	@echo "stream of $(2)"
	@GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def \
	  -rd in_files="$$(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$$(patsubst %VT,%,$$(vt))_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$(1)/6_final.tmp.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1 || { tail -20 $(1)/logs/6_gds.log; exit 1; }
	@mv $(1)/6_final.tmp.gds $$@
endef

$(eval $(call route_rules,build/fgx_lane,fgx_lane))


.PHONY: lane-global-route lane-route lane-gds lane-views
lane-global-route: build/fgx_lane/5_1_global_route.odb
lane-route: build/fgx_lane/6_final.odb
lane-gds: build/fgx_lane/6_final.gds
lane-views: $(addprefix build/fgx_lane/views/fgx_lane,.lef .v .sdc $(patsubst %,_%.lib,$(VIEW_CORNERS)))

.PHONY: lane-cts
lane-cts: build/fgx_lane/4_cts.odb

# Hand-off views: $(1) view folder, $(2) level, $(3) database, $(4) 1 once the
# clock tree is built, $(5) its SPEF, if any. The kit has one set of
# extraction rules, so every corner reads the same parasitics.

define view_rules
$(1)/$(2).lef $(1)/$(2).v $(1)/$(2).sdc &: $(3) flow/lib/views.tcl constraints/$(2).sdc
	@mkdir -p $(1)
	@$(FLOW_ENV) BUILD_DIR=build/$(2) LEVEL=$(2) VIEW_DB=$(3) VIEW_DIR=$(1) VIEW_CORNER=abstract VIEW_TREE=$(4) \
	  $(OPENROAD) flow/lib/views.tcl > $(1)/abstract.log 2>&1 || { tail -20 $(1)/abstract.log; exit 1; }

$(1)/$(2)_%.lib: $(3) $(5) flow/lib/views.tcl constraints/$(2).sdc constraints/$(2)_views.sdc \
  $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	@mkdir -p $(1)
	@$(FLOW_ENV) BUILD_DIR=build/$(2) LEVEL=$(2) VIEW_DB=$(3) VIEW_DIR=$(1) VIEW_CORNER=$$* VIEW_TREE=$(4) \
	  VIEW_SPEF=$(5) \
	  $(OPENROAD) flow/lib/views.tcl > $(1)/$$*.log 2>&1 || { tail -20 $(1)/$$*.log; exit 1; }
	@grep -h 'view:' $(1)/$$*.log
endef

# Early views of the placed lane, with an ideal clock, so that the top can start
$(eval $(call view_rules,build/fgx_lane/views_early,fgx_lane,build/fgx_lane/3_place.odb,0,))

.PHONY: lane-views-early
lane-views-early: $(addprefix build/fgx_lane/views_early/fgx_lane,.lef .v .sdc $(patsubst %,_%.lib,$(VIEW_CORNERS)))

# Hand-off views of the routed lane, timed on its extracted parasitics
$(eval $(call view_rules,build/fgx_lane/views,fgx_lane,build/fgx_lane/6_final.odb,1,build/fgx_lane/6_final.spef))

# The lane's constraints in each mode, written out whole for hand-off
build/fgx_lane/views/fgx_lane_%.sdc: build/fgx_lane/6_final.odb flow/lib/mode_sdc.tcl constraints/fgx_lane.sdc constraints/fgx_lane_%.sdc
	@mkdir -p $(@D)
	@$(FLOW_ENV) BUILD_DIR=build/fgx_lane LEVEL=fgx_lane VIEW_DB=$< MODE_SDC=constraints/fgx_lane_$*.sdc MODE_OUT=$@ \
	  $(OPENROAD) flow/lib/mode_sdc.tcl > $(@D)/$*_sdc.log 2>&1 || { tail -20 $(@D)/$*_sdc.log; exit 1; }

# Own checks on the routed lane, which sign-off does not measure: floorplan,
# scan, utilization and Vt targets, clock slew at every corner and mode, and
# the withdrawn shape in every netlist, LEF and GDS of the build
CLOCK_SLEW_CHECK = $(FLOW_ENV) LEVEL=fgx_lane BUILD_DIR=build/fgx_lane CHECK_DB=build/fgx_lane/6_final.odb \
  CHECK_SPEF=build/fgx_lane/6_final.spef CHECK_CORNER=$(1) CHECK_SDC=constraints/fgx_lane_$(2).sdc \
  $(OPENROAD) scripts/check_clock_slew.tcl

.PHONY: check-lane
check-lane: build/fgx_lane/6_final.odb build/fgx_lane/6_final.gds $(TYPICAL_LIBS) \
  $(addprefix build/fgx_lane/views/fgx_lane,.lef .v .sdc $(patsubst %,_%.lib,$(VIEW_CORNERS)))
	@status=0; \
	$(call CHECK_FLOORPLAN,fgx_lane,build/fgx_lane/6_final.odb,build/fgx_lane/reports/4_cts.scan_chains.txt,final) \
	  > build/fgx_lane/reports/check_final.txt 2>&1; \
	grep -hE '^(PASS|FAIL|SKIP)' build/fgx_lane/reports/check_final.txt; \
	$(call OPEN_ITEMS,build/fgx_lane/reports/check_final.txt) || status=1; \
	for corner in slow typical fast; do for mode in func shift; do \
	  $(call CLOCK_SLEW_CHECK,$$corner,$$mode) > build/fgx_lane/reports/clock_slew_$${corner}_$$mode.txt 2>&1 || status=1; \
	  grep -h '^\(PASS\|FAIL\) clock_slew' build/fgx_lane/reports/clock_slew_$${corner}_$$mode.txt \
	    || { echo "FAIL clock_slew $$corner $$mode: no verdict"; status=1; }; \
	done; done; \
	python3 scripts/find_withdrawn.py build/fgx_lane || status=1; \
	exit $$status

# Sign-off of the routed lane, with its own checks. It takes a while: run it
# in the background.
.PHONY: lane-signoff
lane-signoff: build/fgx_lane/6_final.odb build/fgx_lane/6_final.gds
	signoff run signoff/fgx_lane.toml --out build/signoff/fgx_lane -j $(THREADS)
