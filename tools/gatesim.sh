#!/bin/bash
set -u
check=$1
netlist=$(realpath -m "$2")
folder=$(realpath -m "$3")
seed=${4:-1}
shift $(( $# < 4 ? $# : 4 ))
cd "$(dirname "$0")/.."
project=$PWD
if [ ! -s "$netlist" ]; then
  echo "gatesim: no netlist at $netlist"
  exit 2
fi
threads=${GATESIM_THREADS:-2}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
helper=(python3 "$project/tb/gate/gate_netlist.py")
macros=("$project"/tb/macros/fakeram_256x64.v "$project"/tb/macros/fakeram7_256x34.v "$project"/tb/macros/fakeregfile_64x64.v)

case $check in
  scan)  top=bir_gate_scan_tb ;  verdict="GATE SCAN" ;;
  reset) top=bir_gate_reset_tb ; verdict="GATE RESET" ;;
  bench) top=bir_tb ;            verdict="BENCH" ;;
  *) echo "gatesim: unknown check '$check'"; exit 2 ;;
esac
mkdir -p "$folder"
rm -rf "$folder/cells" "$folder"/*.log "$folder/chains.txt" "$folder/files.f" "$folder/status.txt"
start=$SECONDS

# CELL MODELS
# The kit has models for its RVT cells only. Each other threshold voltage
# in the netlist gets a renamed copy in the run folder.
if ! "${helper[@]}" models --kit "$kit" --out "$folder/cells" "${macros[@]/#/--macro=}" "$netlist" \
    > "$folder/models.log" 2>&1; then
  cat "$folder/models.log"
  echo "NO VERDICT" > "$folder/status.txt"
  exit 2
fi
cat "$folder/models.log"

# FILE LIST
# The bench takes every file of its own list but the RTL, in the same order,
# and the netlist in the RTL's place.
if [ "$check" = bench ]; then
  {
    echo "-f $folder/cells/cells.f"
    grep -v '^rtl/' tb/bench.f | sed "s|^|$project/|"
    echo "$netlist"
  } > "$folder/files.f"
else
  {
    echo "-f $folder/cells/cells.f"
    echo "$project/tb/macros/bir_inject_pkg.sv"
    printf '%s\n' "${macros[@]}"
    echo "$netlist"
    echo "$project/tb/gate/bir_gate_dut.sv"
    echo "$project/tb/gate/bir_gate_${check}_tb.sv"
  } > "$folder/files.f"
fi

# SCAN CHAIN TRACE
trace=0
plusargs=("$@")
if [ "$check" = scan ]; then
  "${helper[@]}" chains --out "$folder/chains.txt" "$netlist" > "$folder/chains.log" 2>&1
  trace=$?
  grep -E 'flops in|FAULT' "$folder/chains.log"
  if [ ! -s "$folder/chains.txt" ]; then
    echo "gatesim: no chain table, see $folder/chains.log"
    echo "NO VERDICT" > "$folder/status.txt"
    exit 2
  fi
  plusargs+=(+chains="$folder/chains.txt")

  # A netlist without chains (the synthesized one) has nothing to shift.
  if awk '$2 == 0 { found = 1 } END { exit !found }' "$folder/chains.txt"; then
    echo "gatesim: scan trace FAIL, a chain has no flops, simulation not run"
    echo "FAIL" > "$folder/status.txt"
    exit 1
  fi
fi

# SIMULATION
# Four states from an all-X start, zero delay, with the kit's timing
# checks off.
timeout 1800 poppy sim -f "$folder/files.f" --top "$top" --seed "$seed" -nospecify \
    --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" "${plusargs[@]}" \
    > "$folder/sim.log" 2>&1
simulation=$?
grep -E '^(scan|reset):|^FAULT|^ERROR |^FIGURE |^BENCH ' "$folder/sim.log" | head -40

# VERDICT
# A fault found gives exit 1 and a run without a verdict (crash, time-out,
# missing file) exit 2, so that a target on a broken netlist can tell the
# two apart.
if [ $simulation -eq 0 ] && grep -qx "$verdict PASS" "$folder/sim.log"; then
  simulated=PASS
elif grep -q "$verdict FAIL" "$folder/sim.log"; then
  simulated=FAIL
else
  tail -20 "$folder/sim.log"
  echo "gatesim: $check simulation gave no verdict (exit $simulation), see $folder/sim.log"
  echo "NO VERDICT" > "$folder/status.txt"
  exit 2
fi

if [ "$check" = scan ]; then
  traced=$([ $trace -eq 0 ] && echo PASS || echo FAIL)
  echo "gatesim: scan trace $traced, simulation $simulated ($((SECONDS - start)) s)"
  [ $traced = PASS ] && [ $simulated = PASS ] && result=PASS || result=FAIL
else
  echo "gatesim: $check simulation $simulated ($((SECONDS - start)) s)"
  result=$simulated
fi
echo "$result" > "$folder/status.txt"
[ $result = PASS ]
