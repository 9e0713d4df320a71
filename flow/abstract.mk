# The top's abstract for chip integration, with the M7 reservation open
TOP_ABSTRACT := $(TOP_BUILD)/views/fgx_top.lef

$(TOP_ABSTRACT): $(TOP_FINAL).odb flow/lib/top_abstract.tcl $(TOP_FLOW_LIB)
	@mkdir -p $(@D)
	@$(TOP_ENV) ABSTRACT_DB=$(TOP_FINAL).odb ABSTRACT_OUT=$@ \
	  $(OPENROAD) flow/lib/top_abstract.tcl > $(@D)/abstract.log 2>&1 || { tail -20 $(@D)/abstract.log; exit 1; }

.PHONY: top-abstract check-top-abstract check-neighbour-bus
top-abstract: $(TOP_ABSTRACT)

# The checks read the routed top, its stream and its abstract where they
# stand. They are no prerequisites, so that a check never starts a layout
# rebuild, and the scripts fail on a missing file.
ABSTRACT_CHECKS := $(TOP_BUILD)/abstract
ABSTRACT_BAD := tests/cases/top_abstract_bloated.lef
CHECK_TOP_ABSTRACT = $(TOP_ENV) CHECK_DB=$(TOP_FINAL).odb CHECK_LEF=$(1) $(OPENROAD) scripts/check_top_abstract.tcl

# The abstract read back against the routed top, then the release 1.0
# abstract, with the whole of M7 obstructed, seen to fail
check-top-abstract:
	@mkdir -p $(ABSTRACT_CHECKS)
	@status=0; \
	$(call CHECK_TOP_ABSTRACT,$(TOP_ABSTRACT)) > $(ABSTRACT_CHECKS)/check.txt 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) ' $(ABSTRACT_CHECKS)/check.txt || { echo "FAIL top_abstract: no verdict in $(ABSTRACT_CHECKS)/check.txt"; status=1; }; \
	if $(call CHECK_TOP_ABSTRACT,$(ABSTRACT_BAD)) > $(ABSTRACT_CHECKS)/bad.txt 2>&1; then \
	  echo "FAIL top_abstract_case: the check passed on $(ABSTRACT_BAD)"; status=1; \
	elif line=$$(grep -m1 -E '^FAIL reservation_open +period 0 at [0-9.]+ um: 0 of 16 reserved M7 tracks open' $(ABSTRACT_CHECKS)/bad.txt); then \
	  echo "PASS top_abstract_case: $${line:0:120}"; \
	else echo "FAIL top_abstract_case: no closed period 0 in $(ABSTRACT_CHECKS)/bad.txt"; status=1; fi; \
	exit $$status

# A neighbour's bus across the abstract: routed, merged into the top's
# stream and held to the kit's DRC deck in windows round the bus over the
# block, beside the same windows of the top alone, since the deck flags the
# top's own via arrays there too. Over the release 1.0 abstract the bus of
# three periods must keep routing violations after one iteration of the
# detailed router.
NEIGHBOUR := $(ABSTRACT_CHECKS)/neighbour
NEIGHBOUR_RUN = $(TOP_ENV) NEIGHBOUR_DEF=$(1)/die.def $(OPENROAD) scripts/neighbour_bus.tcl
NEIGHBOUR_DRC = klayout -b -rd in_gds=$(NEIGHBOUR)/$(1)_windows.gds -rd report_file=$(abspath $(NEIGHBOUR)/$(1)_drc.lyrdb) \
  -r $(PLATFORM_DIR)/drc/asap7.lydrc > $(NEIGHBOUR)/$(1)_drc.log 2>&1

check-neighbour-bus:
	@rm -rf $(NEIGHBOUR) && mkdir -p $(NEIGHBOUR)/bad
	@test -f $(TOP_ABSTRACT) || { echo "FAIL neighbour_bus: no $(TOP_ABSTRACT)"; exit 1; }
	@test -f $(TOP_FINAL).gds || { echo "FAIL neighbour_bus: no $(TOP_FINAL).gds"; exit 1; }
	@NEIGHBOUR_STEP=die NEIGHBOUR_DB=$(TOP_FINAL).odb $(call NEIGHBOUR_RUN,$(NEIGHBOUR)) > $(NEIGHBOUR)/die.log 2>&1 \
	  || { tail -5 $(NEIGHBOUR)/die.log; echo "FAIL neighbour_bus: no test die"; exit 1; }
	@grep -h '^neighbour die' $(NEIGHBOUR)/die.log
	@NEIGHBOUR_STEP=route NEIGHBOUR_LEF=$(TOP_ABSTRACT) NEIGHBOUR_DIR=$(NEIGHBOUR) \
	  /usr/bin/time -f "neighbour route: %e s" -o $(NEIGHBOUR)/route.time env $(call NEIGHBOUR_RUN,$(NEIGHBOUR)) > $(NEIGHBOUR)/route.log 2>&1; \
	  status=$$?; cat $(NEIGHBOUR)/route.time; \
	  grep -h '^neighbour bus' $(NEIGHBOUR)/route.log || { tail -5 $(NEIGHBOUR)/route.log; status=1; }; \
	  test $$status = 0 || { echo "FAIL neighbour_bus: the bus does not route across $(TOP_ABSTRACT)"; exit 1; }
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(NEIGHBOUR)/klayout.lyt --reference-dir $(NEIGHBOUR) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_ABSTRACT) > $(NEIGHBOUR)/lyt.log
	@GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=neighbour -rd in_def=$(NEIGHBOUR)/neighbour.def \
	  -rd in_files=$(TOP_FINAL).gds -rd seal_file="" -rd out_file=$(NEIGHBOUR)/neighbour.gds \
	  -rd tech_file=$(NEIGHBOUR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(NEIGHBOUR)/stream.log 2>&1 \
	  || { tail -5 $(NEIGHBOUR)/stream.log; echo "FAIL neighbour_bus: no merged stream"; exit 1; }
	@! grep -E 'Invalid via|not found in LEF' $(NEIGHBOUR)/stream.log || { echo "FAIL neighbour_bus: the stream lost shapes"; exit 1; }
	@klayout -b -rd in_gds=$(NEIGHBOUR)/neighbour.gds -rd design_name=neighbour -rd block_name=fgx_top -rd bus_gds=$(NEIGHBOUR)/bus_windows.gds \
	  -rd top_gds=$(NEIGHBOUR)/top_windows.gds -r scripts/neighbour_windows.py > $(NEIGHBOUR)/windows.log 2>&1 \
	  || { tail -5 $(NEIGHBOUR)/windows.log; echo "FAIL neighbour_bus: no DRC windows"; exit 1; }
	@grep -h '^neighbour windows' $(NEIGHBOUR)/windows.log
	@/usr/bin/time -f "neighbour DRC: %e s" -o $(NEIGHBOUR)/drc.time sh -c '$(call NEIGHBOUR_DRC,bus) && $(call NEIGHBOUR_DRC,top)' \
	  || { tail -5 $(NEIGHBOUR)/bus_drc.log $(NEIGHBOUR)/top_drc.log; echo "FAIL neighbour_bus: the DRC deck did not run"; exit 1; }
	@cat $(NEIGHBOUR)/drc.time
	@python3 scripts/neighbour_drc.py $(NEIGHBOUR)/bus_drc.lyrdb $(NEIGHBOUR)/top_drc.lyrdb
	@NEIGHBOUR_STEP=die NEIGHBOUR_EVERY=1000 NEIGHBOUR_DB=$(TOP_FINAL).odb $(call NEIGHBOUR_RUN,$(NEIGHBOUR)/bad) > $(NEIGHBOUR)/bad/die.log 2>&1 \
	  || { tail -5 $(NEIGHBOUR)/bad/die.log; echo "FAIL neighbour_bus_case: no test die"; exit 1; }
	@if NEIGHBOUR_STEP=route NEIGHBOUR_ITERATIONS=1 NEIGHBOUR_LEF=$(ABSTRACT_BAD) NEIGHBOUR_DIR=$(NEIGHBOUR)/bad \
	  $(call NEIGHBOUR_RUN,$(NEIGHBOUR)/bad) > $(NEIGHBOUR)/bad/route.log 2>&1; then \
	  echo "FAIL neighbour_bus_case: the bus routed across $(ABSTRACT_BAD)"; exit 1; \
	elif line=$$(grep -m1 -E '^neighbour bus: .* [1-9][0-9]* routing violations' $(NEIGHBOUR)/bad/route.log); then \
	  echo "PASS neighbour_bus_case: $(ABSTRACT_BAD) gives $$line"; \
	else tail -5 $(NEIGHBOUR)/bad/route.log; echo "FAIL neighbour_bus_case: no verdict in $(NEIGHBOUR)/bad/route.log"; exit 1; fi
