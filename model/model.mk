# Rumur models of the calendar handshake and the alignment loop (make model, outside CI)

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
MODEL_NAMES   := cal_switch align_loop
RUMUR         ?= rumur
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --value-type int16_t --deadlock-detection stuck

# Each pair turns one proposed rule back to the wording of the interface
# specification, and the model must then find its counterexample again.
MODEL_FINDINGS := \
  cal_switch:FIX_LEARN cal_switch:FIX_CALRX cal_switch:FIX_CA_VALUE \
  cal_switch:FIX_UNACKED cal_switch:FIX_ORDER cal_switch:FIX_JOIN_C \
  align_loop:FIX_START align_loop:FIX_PAUSE align_loop:FIX_START_LOCKED

.PHONY: model model-findings

model:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MODEL_NAMES); do \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c model/rumur/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    tail -n 40 $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name: FAIL (counterexample, error or over $(MODEL_TIMEOUT) s)"; exit 1; \
	  fi; \
	  grep -q "No error found" $(MODEL_BUILD)/$$name.log; \
	  echo "model $$name: PASS, $$(grep -h 'rules fired' $(MODEL_BUILD)/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//; s/[.]$$//'), $$(( $$(date +%s) - start )) s wall"; \
	done

model-findings:
	@mkdir -p $(MODEL_BUILD)/findings
	@set -e; for pair in $(MODEL_FINDINGS); do \
	  name=$${pair%%:*}; fix=$${pair##*:}; out=$(MODEL_BUILD)/findings/$$name.$$fix; \
	  sed "s/^  $$fix: true;/  $$fix: false;/" model/rumur/$$name.m > $$out.m; \
	  grep -q "^  $$fix: false;" $$out.m; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$out.c $$out.m; \
	  cc -O2 -mcx16 -o $$out $$out.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$out > $$out.log 2>&1; then \
	    echo "$$name with $$fix off: no counterexample, FAIL"; exit 1; \
	  fi; \
	  grep -q "error trace" $$out.log || { tail -n 20 $$out.log; echo "$$name with $$fix off: no trace, FAIL"; exit 1; }; \
	  echo "$$name with $$fix off: $$(grep -h -E 'Assertion failed|invariant .* failed|liveness .* failed' $$out.log | head -n 1 | sed 's/^[[:space:]]*//')"; \
	done
