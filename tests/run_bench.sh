#!/bin/bash
set -u
cd "$(dirname "$0")/.."

RUNS=(
  "+test=latency"
  "+test=workload"
  "+test=reset"
  "+test=errors,logs"
  "+test=ownership"
  "+test=hazards"
  "+test=eviction,victims"
  "+test=broadcast"
  "+test=stalls,backlog"
  "+test=timeouts,flush,flush_window"
  "+test=hash"
  "+test=soak +seed=4"
)
PERIOD="+period_ns=0.952"

case "${1:-}" in
  --four-state)
    BENCH_ROOT=$(pwd)/build/testbench exec tools/bench_sim.sh four-state 1 +test=reset "$PERIOD"
    ;;
  --random-start)
    BENCH_ROOT=$(pwd)/build/testbench exec tools/bench_sim.sh random-start "${2:-7}" +test=reset "$PERIOD"
    ;;
  "")
    ;;
  *)
    echo "usage: $0 [--four-state | --random-start [SEED]]" >&2
    exit 2
    ;;
esac

# The RAM wrappers hold the kit's clock gate, whose model is read from the
# kit where it lies.
CELLS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The patched testbench lies in build/testbench (make testbench). Its
# tb/bench.f lists the RTL files of release 1.1, so a module added since is
# found in rtl/ by its file name.
SOURCES=build/testbench
[ -f "$SOURCES/applied" ] || { echo "no patched testbench in $SOURCES: run make testbench"; exit 1; }
BUILD=$(pwd)/build/bench
mkdir -p "$BUILD"
(cd "$SOURCES" && verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module bir_tb "$CELLS" -f tb/bench.f -y rtl -Mdir "$BUILD" -o bir_tb) > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$BUILD/bir_tb" ]; then
  grep -E "%Error" "$BUILD/build.log" | head -20
  echo "bench build failed, see $BUILD/build.log"
  exit 1
fi

failed=0
start=$(date +%s%N)
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$BUILD/$name.log"
  "$BUILD/bir_tb" $run "$PERIOD" > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -1)
  printf '%-24s %s\n' "$name" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    failed=$((failed + 1))
  fi
done
end=$(date +%s%N)
elapsed=$(( (end - start) / 1000000 ))
printf 'simulation wall time %d.%03d s for %d runs\n' $((elapsed / 1000)) $((elapsed % 1000)) "${#RUNS[@]}"
if [ "$failed" -ne 0 ]; then
  echo "$failed runs failed"
  exit 1
fi
