# Itzehoe-FGX build: flow, sign-off, models and the CI test
SHELL := /bin/bash
THREADS ?= 8
export THREADS

.PHONY: all ci check-bench check-early test-model model signoff handoff

# A stage that fails leaves no output behind: the ECO saves its database
# before its last checks, and a later make took that database for done
.DELETE_ON_ERROR:
all: handoff

-include flow/flow.mk
-include flow/top.mk
-include model/model.mk
-include flow/flat.mk
-include flow/gatesim.mk
-include flow/bench.mk
-include flow/abstract.mk

# CI: benches, latencies, the group start and the directed cases at the lane
# ports, early constraints, the lane through global placement and own checks
ci: check-bench check-latency check-latency-case check-group-start check-directed test-model ci-flow check-early
	@echo "ci: 8 passed, 0 failed"

# The lane early on its placed database, the top on its netlist with the placed lane's views
check-early: build/fgx_lane/3_1_global_place.odb $(TOP_BUILD)/1_synth.v lane-views-early
	signoff run signoff/fgx_lane.toml --early build/fgx_lane/3_1_global_place.odb --out build/signoff/early_fgx_lane
	signoff run signoff/fgx_top.toml --early $(TOP_BUILD)/1_synth.v -D lane_views=views_early --out build/signoff/early_fgx_top

# Benches at both levels, with mutants since the bench passes and coverage since RTL freeze
check-bench:
	signoff run signoff/fgx_lane.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci_lane_bench
	signoff run signoff/fgx_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci_top_bench

test-model:
	python3 -m pytest -q -p no:cacheprovider model

# Hand-off views for chip integration: the top's GDS with the lanes merged,
# the lane's abstract, timing models, netlist, parasitics and constraints,
# the top's abstract, timing models, netlist, parasitics and constraints,
# and the pin orders
HANDOFF := build/handoff
LANE_VIEW_FILES := $(addprefix build/fgx_lane/views/fgx_lane,.lef .v .sdc _slow.lib _typical.lib _fast.lib)
TOP_VIEW_FILES := $(addprefix build/fgx_top/views/fgx_top,.lef _slow.lib _typical.lib _fast.lib)
MODE_SDC_FILES := $(addprefix build/fgx_lane/views/fgx_lane,_func.sdc _shift.sdc) \
  $(addprefix build/fgx_top/views/fgx_top,_func.sdc _shift.sdc)

# The top's stream reads the lane's, which no rule of the top makes
handoff: $(LANE_VIEW_FILES) $(TOP_VIEW_FILES) $(MODE_SDC_FILES) build/fgx_lane/6_final.spef build/fgx_lane/6_final.gds $(TOP_FINAL).gds $(TOP_FINAL).odb
	@mkdir -p $(HANDOFF)
	cp $(LANE_VIEW_FILES) $(TOP_VIEW_FILES) $(HANDOFF)/
	cp build/fgx_lane/6_final.spef $(HANDOFF)/fgx_lane.spef
	cp build/fgx_lane/6_final.gds $(HANDOFF)/fgx_lane.gds
	cp $(TOP_FINAL).gds $(HANDOFF)/fgx_top.gds
	cp $(TOP_FINAL).spef $(HANDOFF)/fgx_top.spef
	cp $(MODE_SDC_FILES) pins/fgx_lane.pins pins/fgx_top.pins $(HANDOFF)/
	echo "read_db $(TOP_FINAL).odb; write_verilog $(HANDOFF)/fgx_top.v" \
	  | openroad -no_init -no_splash -threads $(THREADS) -exit
	@ls -l $(HANDOFF)

# Every level rebuilt to GDS, the sign-off command at each, then the
# project's own checks. Every step runs; any failure fails the target.
# The RTL benches start at once, and the lane's sign-off as soon as its
# views are out, beside the top's layout, which reads nothing that they
# write. The top's sign-off reads the lane's report, so it waits for it.
LANE_HANDOFF_FILES := $(LANE_VIEW_FILES) $(filter build/fgx_lane/%,$(MODE_SDC_FILES)) \
  build/fgx_lane/6_final.spef build/fgx_lane/6_final.gds
RTL_CHECKS := check-latency check-group-start check-directed
LAYOUT_CHECKS := check-lane check-rail-feed check-top-final check-top-clock check-top-views check-top-abstract \
  check-neighbour-bus check-flat check-power-sources check-clock-pin-skew
SIMULATION_CHECKS := check-scan-shift check-reset-x gatesim-cases check-latency-gates
OWN_CHECKS := $(RTL_CHECKS) $(LAYOUT_CHECKS) $(SIMULATION_CHECKS)

# The own checks read only the build and hand-off folders, so they run
# beside the sign-off runs, into logs that are printed when all end. The
# sign-off runs take SIGNOFF_JOBS cores, so that with the checks' own
# THREADS the machine's cores are not oversubscribed.
SIGNOFF_JOBS ?= 6
LANE_SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=
own_check_stream = ( own=0; for check in $(1); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; own=1; }; \
	done; exit $$own ) > build/signoff/own_checks_$(2).log 2>&1

signoff:
	@mkdir -p build/signoff; status=0; streams="rtl"; \
	$(call own_check_stream,$(RTL_CHECKS),rtl) & rtl_checks=$$!; \
	if $(MAKE) --no-print-directory $(LANE_HANDOFF_FILES); then \
	  signoff run signoff/fgx_lane.toml -j $(LANE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fgx_lane \
	    > build/signoff/fgx_lane.log 2>&1 & lane_signoff=$$!; \
	  if $(MAKE) --no-print-directory handoff $(TOP_BUILD)/1_synth.v; then \
	    streams="rtl layout simulation"; \
	    $(call own_check_stream,$(LAYOUT_CHECKS),layout) & layout_checks=$$!; \
	    $(call own_check_stream,$(SIMULATION_CHECKS),simulation) & simulation_checks=$$!; \
	    wait $$lane_signoff || status=1; \
	    signoff run signoff/fgx_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fgx_top || status=1; \
	    wait $$layout_checks || status=1; \
	    wait $$simulation_checks || status=1; \
	  else \
	    echo "FAIL the top's layout"; status=1; wait $$lane_signoff || status=1; \
	  fi; \
	  echo "== sign-off of fgx_lane (build/signoff/fgx_lane.log)"; cat build/signoff/fgx_lane.log; \
	else \
	  echo "FAIL the lane's layout"; status=1; \
	fi; \
	wait $$rtl_checks || status=1; \
	for stream in $$streams; do \
	  echo "== own checks, $$stream (build/signoff/own_checks_$$stream.log)"; cat build/signoff/own_checks_$$stream.log; \
	done; \
	python3 scripts/find_withdrawn.py build/fgx_lane build/fgx_top $(HANDOFF) || status=1; \
	exit $$status
