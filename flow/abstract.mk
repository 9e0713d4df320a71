# The top's abstract for chip integration, with the M7 reservation open
TOP_ABSTRACT := $(TOP_BUILD)/views/fgx_top.lef

$(TOP_ABSTRACT): $(TOP_BUILD)/6_final.odb flow/lib/top_abstract.tcl $(TOP_FLOW_LIB)
	@mkdir -p $(@D)
	@$(TOP_ENV) ABSTRACT_DB=$(TOP_BUILD)/6_final.odb ABSTRACT_OUT=$@ \
	  $(OPENROAD) flow/lib/top_abstract.tcl > $(@D)/abstract.log 2>&1 || { tail -20 $(@D)/abstract.log; exit 1; }

.PHONY: top-abstract check-top-abstract check-neighbour-bus
top-abstract: $(TOP_ABSTRACT)

check-top-abstract:
	@echo "FAIL top_abstract: not written yet"; exit 1

check-neighbour-bus:
	@echo "FAIL neighbour_bus: not written yet"; exit 1
