#!/bin/bash
set -u
cd "$(dirname "$0")/.."
mode=$1
seed=$2
shift 2
extra=()
if [ "$mode" = random-start ]; then
  extra=(--two-state=random:"$seed" --two-state-module mackenzie_bir)
fi
# BENCH_ROOT names another folder that holds rtl/, tb/ and model/ (a
# patched or mutated copy), and BENCH_LOG another log; both default to the
# project's own.
root=$(pwd)
log=${BENCH_LOG:-$root/build/bench/poppy_$mode.log}
mkdir -p "$(dirname "$log")"
cd "${BENCH_ROOT:-$root}" || exit 1
# The RAM wrappers hold the kit's clock gate, whose model is read from the
# kit where it lies.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
poppy sim "$cells" -f tb/bench.f -y rtl --top bir_tb --seed "$seed" --timescale 1ns/1ps --build-threads 4 "${extra[@]}" "$@" > "$log" 2>&1
status=$?
last=$(grep -v '^- ' "$log" | tail -1)
echo "$mode: $last"
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "see $log"
  exit 1
fi
