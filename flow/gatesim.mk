GATESIM_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifndef ORFS
include $(GATESIM_FLOW_DIR)/flow.mk
endif

# GATE-LEVEL SIMULATION
# Each check runs on the netlist that its variable names, so the same
# targets serve the synthesized, the scan-stitched and the routed netlist.
GATESIM_DIR    = $(BUILD_DIR)/gatesim
GATESIM_RUN    = $(PROJECT_DIR)/tools/gatesim.sh
GATESIM_SEED  ?= 1
GATE_SCRIPT    = python3 $(PROJECT_DIR)/tb/gate/gate_netlist.py
SCAN_DEF      ?= $(BUILD_DIR)/scan/$(DESIGN).def
SCAN_NETLIST  ?= $(GATESIM_DIR)/netlist/$(DESIGN)_scan.v
RESET_NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
BROKEN_RESET_PORT ?= p05_ack_credit

.PHONY: scan-netlist scan-shift scan-shift-bad reset-x reset-x-bad

# SCAN NETLIST
# Written from the stitched layout, as the layout database holds it.
scan-netlist: $(GATESIM_DIR)/netlist/$(DESIGN)_scan.v

$(GATESIM_DIR)/netlist/$(DESIGN)_scan.v: $(SCAN_DEF) $(PROJECT_DIR)/flow/write_netlist.tcl
	mkdir -p $(@D)
	$(ORFS) run OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(PROJECT_DIR)/flow/write_netlist.tcl \
	    RUN_LOG_NAME_STEM=gate_netlist NETLIST_DEF=$(abspath $<) NETLIST_OUT=$@.tmp \
	    > $(@D)/write.log 2>&1 || { tail -20 $(@D)/write.log; exit 1; }
	mv $@.tmp $@

# SCAN SHIFT
# Shift mode loads random bits into every chain and expects each at its
# chain's scan output after as many cycles as the chain has flops.
scan-shift: $(SCAN_NETLIST)
	$(GATESIM_RUN) scan $< $(GATESIM_DIR)/scan-shift $(GATESIM_SEED)

# Two flops in the middle of chains 0 and 1 swap their scan inputs. Both
# the chain trace and the simulation must report the fault.
scan-shift-bad: $(SCAN_NETLIST)
	mkdir -p $(GATESIM_DIR)/scan-shift-bad
	$(GATE_SCRIPT) break-chain --chains 0 1 --out $(GATESIM_DIR)/scan-shift-bad/$(DESIGN)_broken.v $<
	$(GATESIM_RUN) scan $(GATESIM_DIR)/scan-shift-bad/$(DESIGN)_broken.v $(GATESIM_DIR)/scan-shift-bad \
	    $(GATESIM_SEED); status=$$?; \
	    if [ $$status -ne 1 ]; then echo "scan shift did not find the broken chain (exit $$status)"; exit 1; fi
	grep -q 'FAULT' $(GATESIM_DIR)/scan-shift-bad/chains.log
	grep -q 'GATE SCAN FAIL' $(GATESIM_DIR)/scan-shift-bad/sim.log

# RESET FROM X
# Four-state run from an all-X start through the minimum reset and the
# table initialization, with no control output unknown after reset.
reset-x: $(RESET_NETLIST)
	$(GATESIM_RUN) reset $< $(GATESIM_DIR)/reset-x $(GATESIM_SEED)

# The register behind one control output reads its own output instead of
# its reset logic, so it stays X from the start and the run must fail.
reset-x-bad: $(RESET_NETLIST)
	mkdir -p $(GATESIM_DIR)/reset-x-bad
	$(GATE_SCRIPT) break-reset --port $(BROKEN_RESET_PORT) --out $(GATESIM_DIR)/reset-x-bad/$(DESIGN)_broken.v $<
	$(GATESIM_RUN) reset $(GATESIM_DIR)/reset-x-bad/$(DESIGN)_broken.v $(GATESIM_DIR)/reset-x-bad \
	    $(GATESIM_SEED); status=$$?; \
	    if [ $$status -ne 1 ]; then echo "the reset check did not find the register left without reset (exit $$status)"; exit 1; fi
	grep -q "FAULT.*$$(echo $(BROKEN_RESET_PORT) | sed 's/^p[0-9]*_//')" $(GATESIM_DIR)/reset-x-bad/sim.log
