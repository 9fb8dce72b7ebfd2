#!/usr/bin/env bash
# Runs each CI step in order and prints one line per step and a tally.
set -u
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
passed=0
failed=0
log_dir=build/ci
mkdir -p "$log_dir"

step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -25 "$log_dir/$name.log"
    fi
}

# FUNCTION
step function make THREADS="$THREADS" function
step mutants make THREADS="$THREADS" mutants
step candidate-proof make candidate-proof
step candidate-proof-bad make candidate-proof-bad

# FLOW
step synth make THREADS="$THREADS" synth
step equivalence make THREADS="$THREADS" equivalence
step equivalence-bad make THREADS="$THREADS" equivalence-bad
step floorplan make THREADS="$THREADS" floorplan
step place make THREADS="$THREADS" place
step picture make THREADS="$THREADS" picture

# CHECKS ON THE PLACED DESIGN
step early make THREADS="$THREADS" early
step check-floorplan make THREADS="$THREADS" check-floorplan
step check-floorplan-bad make THREADS="$THREADS" check-floorplan-bad

# SCAN, CLOCK TREE AND ROUTING
step scan make THREADS="$THREADS" scan
step cts make THREADS="$THREADS" cts
step global-route make THREADS="$THREADS" global-route
step route make THREADS="$THREADS" route
step check-route make THREADS="$THREADS" check-route
step check-route-bad make THREADS="$THREADS" check-route-bad
step equivalence-route make THREADS="$THREADS" equivalence-route

# GATE-LEVEL CHECKS ON THE ROUTED NETLIST
routed=build/flow/6_final.v
step scan-shift make THREADS="$THREADS" SCAN_NETLIST="$routed" scan-shift
step scan-shift-bad make THREADS="$THREADS" SCAN_NETLIST="$routed" scan-shift-bad
step reset-x make THREADS="$THREADS" RESET_NETLIST="$routed" reset-x
step reset-x-bad make THREADS="$THREADS" RESET_NETLIST="$routed" reset-x-bad
step latency-rtl make THREADS="$THREADS" latency-rtl
step latency-gates make THREADS="$THREADS" LATENCY_NETLIST="$routed" latency-gates
step latency-gates-bad make THREADS="$THREADS" LATENCY_NETLIST="$routed" latency-gates-bad

# LAYOUT CHECKS AND HAND-OFF VIEWS
step power-breakdown make THREADS="$THREADS" power-breakdown
step power-breakdown-bad make THREADS="$THREADS" power-breakdown-bad
step check-vt make THREADS="$THREADS" check-vt
step check-vt-bad make THREADS="$THREADS" check-vt-bad
step port-skew make THREADS="$THREADS" port-skew
step port-skew-bad make THREADS="$THREADS" port-skew-bad
step bank-slack make THREADS="$THREADS" bank-slack
step bank-slack-bad make THREADS="$THREADS" bank-slack-bad
step macro-slack make THREADS="$THREADS" macro-slack
step macro-slack-bad make THREADS="$THREADS" macro-slack-bad
step handoff make THREADS="$THREADS" handoff
step handoff-bad make THREADS="$THREADS" handoff-bad
step handoff-timing-bad make THREADS="$THREADS" handoff-timing-bad

# HAND-WRITTEN MUTANTS OF THE PATCHED TESTBENCH'S TESTS
step hand-mutants make THREADS="$THREADS" hand-mutants
step hand-mutants-bad make THREADS="$THREADS" hand-mutants-bad

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
