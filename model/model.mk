# PROTOCOL MODELS
# Each model is turned into C by rumur (Debian package rumur) and compiled
# with four threads. A run fails on any error, on a missing tool and on
# passing the five-minute limit.
PROJECT_DIR ?= $(abspath .)
BUILD_DIR ?= $(PROJECT_DIR)/build
MODEL_SRC := $(PROJECT_DIR)/model
MODEL_OUT := $(BUILD_DIR)/model
MODEL_THREADS := 4
MODEL_LIMIT := 300
MODEL_NAMES := protocol pipeline
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-mutants model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "$(MODEL_CC) not found"; exit 1; }

$(MODEL_OUT)/%: $(MODEL_SRC)/%.m | model-tool
	mkdir -p $(MODEL_OUT)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

# The verifier prints a progress line every 10,000 states, kept out of the
# summary.
model: $(addprefix $(MODEL_OUT)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -a -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(MODEL_OUT)/$$name.log | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ] && grep -a -q 'No error found' $(MODEL_OUT)/$$name.log; then \
	    echo "model $$name: PASS, $$states, $$seconds s"; \
	  else \
	    echo "model $$name: FAIL (exit $$code), $$seconds s, see $(MODEL_OUT)/$$name.log"; \
	    grep -a -A2 'error trace for' $(MODEL_OUT)/$$name.log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# BROKEN VARIANTS
# Each entry is model:switch:value:message. The variant turns one rule of
# the design off and must fail with that message.
MODEL_MUTANTS := \
  protocol:HOST_RULE:false:single@writer,copy@survived \
  protocol:EVICT_RULE:false:single@writer,copy@survived \
  protocol:GROUP_WIDENING:false:copy@survived@a@WR_OWN \
  protocol:POISON_CLEAR_RULE:false:single@writer,copy@survived \
  protocol:POISONED_SET_FAILS:false:deadlock \
  protocol:SILENT_COPIES_FRESH:true:single@writer,copy@survived \
  pipeline:FORWARD_SAME_CYCLE:false:S5@sees@a@stale@table@entry \
  pipeline:FORWARD_CLEAR:false:S5@sees@a@stale@table@entry \
  pipeline:RECHECK_ON_INSERT:false:every@waiting@request@has@a@wakeup@coming \
  pipeline:RESERVE_IN_FLIGHT:false:completion@FIFO@overflow

model-mutants: | model-tool
	@mkdir -p $(MODEL_OUT)/mutants
	@status=0; \
	for entry in $(MODEL_MUTANTS); do \
	  name=$$(echo $$entry | cut -d: -f1); \
	  switch=$$(echo $$entry | cut -d: -f2); \
	  value=$$(echo $$entry | cut -d: -f3); \
	  message=$$(echo $$entry | cut -d: -f4 | tr @, ' |'); \
	  base=$(MODEL_OUT)/mutants/$$name-$$switch; \
	  sed "s/^\(  $$switch: \)[a-z]*;/\1$$value;/" $(MODEL_SRC)/$$name.m > $$base.m; \
	  if ! grep -q "^  $$switch: $$value;" $$base.m; then \
	    echo "mutant $$name $$switch: FAIL, switch not found"; status=1; continue; \
	  fi; \
	  $(RUMUR) --threads $(MODEL_THREADS) --output $$base.c $$base.m > /dev/null && \
	  $(MODEL_CC) -O2 -mcx16 -o $$base $$base.c -lpthread && \
	  timeout $(MODEL_LIMIT) $$base > $$base.log 2>&1; \
	  if grep -a -q "error trace for" $$base.log && grep -a -A2 "error trace for" $$base.log | grep -a -q -E "$$message"; then \
	    echo "mutant $$name $$switch=$$value: caught ($$message)"; \
	  else \
	    echo "mutant $$name $$switch=$$value: FAIL, not caught as '$$message'"; status=1; \
	  fi; \
	done; \
	exit $$status

# THROUGHPUT MODEL
# Least used bank under saturating load spread over every bank, for the
# ingress arrangements of the plan's throughput section.
.PHONY: throughput-model
throughput-model:
	mkdir -p $(MODEL_OUT)
	python3 $(MODEL_SRC)/throughput.py | tee $(MODEL_OUT)/throughput.txt
