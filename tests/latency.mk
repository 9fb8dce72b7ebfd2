# LOOKUP LATENCY
# The limit is the one of the Mackenzie-BIR interface, section Latency and
# throughput: snp_valid at the farthest sharer 8 cycles after the request.
LATENCY_DIR     = $(BUILD_DIR)/latency
LATENCY_LIMIT   = 8
LATENCY_ARGS    = +test=latency +period_ns=0.952
LATENCY_CHECK   = python3 $(PROJECT_DIR)/tests/latency_check.py --limit $(LATENCY_LIMIT)
LATENCY_NETLIST ?= $(BUILD_DIR)/flow/6_final.v
LATE_SNOOP_PORT ?= 8

BENCH_SOURCES := $(PROJECT_DIR)/tb/bench.f $(addprefix $(PROJECT_DIR)/,$(shell cat $(PROJECT_DIR)/tb/bench.f)) $(wildcard $(PROJECT_DIR)/rtl/*.v)

# The RAM wrappers hold the kit's clock gate, whose model is read from the
# kit where it lies.
KIT_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: latency-rtl latency-gates latency-gates-bad

# RTL
# Built as tests/run_bench.sh builds the bench, in a folder of its own, with
# modules missing from tb/bench.f found in rtl/.
$(LATENCY_DIR)/rtl/bir_tb: $(BENCH_SOURCES)
	mkdir -p $(@D)
	cd $(PROJECT_DIR) && verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module bir_tb $(KIT_SEQ_MODEL) -f tb/bench.f -y rtl -Mdir $(@D) -o bir_tb > $(@D)/build.log 2>&1 \
	    || { grep -E '%Error' $(@D)/build.log | head -20; echo "bench build failed, see $(@D)/build.log"; exit 1; }

latency-rtl: $(LATENCY_DIR)/rtl/bir_tb
	start=$$(date +%s%N); \
	$< $(LATENCY_ARGS) > $(LATENCY_DIR)/rtl/run.log 2>&1; status=$$?; \
	echo "latency-rtl: bench exit $$status, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	$(LATENCY_CHECK) $(LATENCY_DIR)/rtl/run.log && [ $$status -eq 0 ]

# GATES
# Zero delay from an all-X start. The bench holds scan_en low.
latency-gates: $(LATENCY_NETLIST)
	$(GATESIM_RUN) bench $< $(LATENCY_DIR)/gates $(GATESIM_SEED) $(LATENCY_ARGS); status=$$?; \
	$(LATENCY_CHECK) $(LATENCY_DIR)/gates/sim.log && [ $$status -eq 0 ]

# One far port's snp_valid leaves through one more register, so its snoops
# arrive a cycle late. The bench must fail, and the check must fail on the
# figure. The patched testbench's copy of the netlist script finds the
# register behind the gate that withholds snp_valid during ACK_FLUSH.
LATE_SNOOP_SCRIPT = python3 $(TESTBENCH_DIR)/tb/gate/gate_netlist.py

latency-gates-bad: $(LATENCY_NETLIST) $(TESTBENCH_DIR)/applied
	mkdir -p $(LATENCY_DIR)/gates-bad
	$(LATE_SNOOP_SCRIPT) late-snoop --port $(LATE_SNOOP_PORT) --out $(LATENCY_DIR)/gates-bad/$(DESIGN)_late.v $<
	$(GATESIM_RUN) bench $(LATENCY_DIR)/gates-bad/$(DESIGN)_late.v $(LATENCY_DIR)/gates-bad $(GATESIM_SEED) \
	    $(LATENCY_ARGS); status=$$?; \
	    if [ $$status -ne 1 ]; then echo "the bench did not fail on the late snoop (exit $$status)"; exit 1; fi
	$(LATENCY_CHECK) $(LATENCY_DIR)/gates-bad/sim.log > $(LATENCY_DIR)/gates-bad/check.log; status=$$?; \
	    cat $(LATENCY_DIR)/gates-bad/check.log; \
	    if [ $$status -ne 1 ]; then echo "the latency check did not fail on the late snoop (exit $$status)"; exit 1; fi
	grep -q 'latency FAIL: lookup_latency [0-9]* is over the limit' $(LATENCY_DIR)/gates-bad/check.log
	grep -q 'ERROR .*lookup latency [0-9]* cycles exceeds $(LATENCY_LIMIT)' $(LATENCY_DIR)/gates-bad/sim.log
