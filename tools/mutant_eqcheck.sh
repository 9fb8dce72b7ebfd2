#!/bin/bash
# Usage: mutant_eqcheck.sh PATCH WORK_DIR
set -euo pipefail

patch_file=$(realpath "$1")
work=$(realpath -m "$2")
project=$(cd "$(dirname "$0")/.." && pwd)
top=$EQUIV_TOP
lib_dir=$PLATFORM_DIR/lib/NLDM

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its own
# working folder, so it runs in the resolved folder with inputs one below.
rm -rf "$work"
mkdir -p "$work/in/rtl"
cd "$work"
cp $EQUIV_RTL in/rtl/
(cd in && patch -s -p1 < "$patch_file")
mutated=$(ls in/rtl/*.v | sort)

# MUTATED NETLIST
# Synthesized as the flow does, so that its stages guide the search.
SYNTH_TOP=$top SYNTH_SOURCES="$mutated" SYNTH_NETLIST=$work/in/netlist.v \
    SYNTH_STAGES=$work/in/stages SYNTH_VT="R L" SYNTH_PRIMARY_VT=R SYNTH_CLOCK_GATING=1 \
    SYNTH_THREADS=$EQUIV_THREADS gatesyn "$project/tools/synth.tcl" > synth.log 2>&1 \
    || { tail -20 synth.log; exit 4; }

# LIBRARIES
libs=()
for vt in R L SL; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        for file in "$lib_dir"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*; do
            name=$(basename "$file" .gz)
            case $file in
                *.gz) gzip -dc "$file" > "in/$name" ;;
                *) cp "$file" "in/$name" ;;
            esac
            libs+=("in/$name")
        done
    done
done
# The RAM wrappers hold the kit's clock gate, so the reference reads the
# flops' library of the primary threshold voltage ahead of the macros.
macro_args=(--lib in/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)
for macro in fakeram_256x64 fakeram7_256x34 fakeregfile_64x64; do
    cp "$lib_dir/$macro.lib" in/
    libs+=("in/$macro.lib")
    macro_args+=(--lib "in/$macro.lib")
done

# REFERENCE
# The original RTL, unmutated.
gatesyn ref --top "$top" "${macro_args[@]}" --findings in/ref.findings -o in/ref.v $EQUIV_RTL > ref.log 2>&1 \
    || { tail -20 ref.log; exit 4; }

# JOB
# Both designs are compared from the same reset, held for four ticks, since
# the mutants differ only in states that a reset never leads to. Registers
# that no reset sets are chosen after the reset, as both earlier verdicts
# asked. A pass then says less, and its verdict line names the key.
quoted=$(printf "'%s', " "${libs[@]}")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${quoted%, }]"
    echo "mode: reset"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 4"
    echo "unset_registers: chosen_after_reset"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock_gates: as_enables"
    echo "clock: ['clk']"
    echo "hints: ['in/stages']"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_WALL_S"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > job.yaml

# RUN
# Only exit 0 is a proof; 2 (no answer) leaves the mutant unproved.
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h 'Verdict' run.log || tail -5 run.log
echo "eqcheck exit $status" | tee status.txt
exit $status
