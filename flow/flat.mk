# Flat timing: the top with the lane's netlist and parasitics in all eight
# lane instances, at each mode, setup at the slow corner and hold at the fast
FLAT_BUILD := build/flat
FLAT_TOP_NETLIST ?= $(TOP_FINAL).v
FLAT_TOP_SPEF ?= $(TOP_FINAL).spef
FLAT_LANE_NETLIST ?= build/fgx_lane/6_final.v
FLAT_LANE_SPEF ?= build/fgx_lane/6_final.spef
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF) build/fgx_lane/macros.tcl
FLAT_THREADS := 4
FLAT_TIMING = env FLAT_MODE=$(1) FLAT_CORNER=$(2) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  FLAT_LANE_SPEFS=$(FLAT_LANE_SPEF) FLAT_OUT=$(FLAT_BUILD) $(3) \
  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

# The routed databases are read as they stand. Listing them as prerequisites
# would let make rebuild the lane or the top.
define flat_inputs_present
	@for file in $(FLAT_INPUTS); do \
	  [ -s $$file ] || { echo "FAIL flat_timing: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(FLAT_BUILD)
endef

.PHONY: check-flat flat-cases
check-flat: $(SLOW_LIBS) $(FAST_LIBS)
	$(flat_inputs_present)
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  /usr/bin/time -f "%e s, %M kB" -o $(FLAT_BUILD)/$${mode}_$$corner.time \
	    $(call FLAT_TIMING,$$mode,$$corner) > $(FLAT_BUILD)/$${mode}_$$corner.rpt 2>&1 || status=1; \
	  grep -h '^\(PASS\|FAIL\) flat_timing' $(FLAT_BUILD)/$${mode}_$$corner.rpt \
	    || { echo "FAIL flat_timing $$mode $$corner: no verdict"; status=1; }; \
	done; done; \
	exit $$status

# Each case must fail: a clock that no path meets, a lane SPEF cut short
# after its first net and a lane SPEF that is not there
FLAT_LANE_SPEFS_BAD := $(foreach lane,0 1 2 3 4 5 6 7,$(if $(filter 5,$(lane)),tests/cases/flat_timing_bad.spef,$(FLAT_LANE_SPEF)))
flat-cases: $(SLOW_LIBS) $(FAST_LIBS)
	$(flat_inputs_present)
	@mkdir -p $(FLAT_BUILD)/cases
	@! $(call FLAT_TIMING,func,slow,FLAT_SDC=tests/cases/flat_timing_bad.sdc FLAT_OUT=$(FLAT_BUILD)/cases) \
	  > $(FLAT_BUILD)/cases/short_clock.rpt 2>&1
	@grep -q '^FAIL flat_timing func slow: setup -[0-9.]* ps, [1-9][0-9]* violating endpoints' $(FLAT_BUILD)/cases/short_clock.rpt \
	  || { tail -1 $(FLAT_BUILD)/cases/short_clock.rpt; exit 1; }
	@! $(call FLAT_TIMING,func,fast,FLAT_LANE_SPEFS="$(FLAT_LANE_SPEFS_BAD)" FLAT_OUT=$(FLAT_BUILD)/cases) \
	  > $(FLAT_BUILD)/cases/short_spef.rpt 2>&1
	@grep -q '^FAIL flat_timing func fast: [1-9][0-9]* nets without parasitics (.*[1-9][0-9]* in u_lane5[,)]' $(FLAT_BUILD)/cases/short_spef.rpt \
	  || { tail -1 $(FLAT_BUILD)/cases/short_spef.rpt; exit 1; }
	@! $(call FLAT_TIMING,func,fast,FLAT_LANE_SPEFS=$(FLAT_BUILD)/cases/no_such.spef FLAT_OUT=$(FLAT_BUILD)/cases) \
	  > $(FLAT_BUILD)/cases/missing_spef.rpt 2>&1
	@grep -q '^FAIL flat_timing func fast: missing file $(FLAT_BUILD)/cases/no_such.spef' $(FLAT_BUILD)/cases/missing_spef.rpt \
	  || { tail -1 $(FLAT_BUILD)/cases/missing_spef.rpt; exit 1; }
	@echo "flat cases: 3 passed, 0 failed"
