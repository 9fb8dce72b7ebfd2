#!/bin/bash
# Usage: eqcheck.sh NETLIST WORK_DIR [scan]
# Environment: PLATFORM_DIR, EQUIV_TOP, EQUIV_RTL (files), EQUIV_STAGES,
# EQUIV_THREADS, EQUIV_WALL_S.
set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath -m "$2")
variant=${3:-plain}
top=$EQUIV_TOP
lib_dir=$PLATFORM_DIR/lib/NLDM

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its own
# working folder, so it runs in the resolved folder with inputs one below.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# LIBRARIES
# Slow-corner views of every threshold voltage that the layout may use
# (repair takes SLVT cells), unpacked, with the macros last.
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
macro_libs=()
# The RAM wrappers hold the kit's clock gate, so the reference reads the
# flops' library of the primary threshold voltage ahead of the macros.
macro_args=(--lib in/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)
for macro in fakeram_256x64 fakeram7_256x34 fakeregfile_64x64; do
    cp "$lib_dir/$macro.lib" in/
    macro_libs+=("in/$macro.lib")
    macro_args+=(--lib "in/$macro.lib")
done

# CANDIDATE
# With scan stitched, the scan outputs leave the candidate and the
# reference, and scan_en is held low.
remove_ports=()
if [ "$variant" = scan ]; then
    remove_ports=(--remove-port scan_out)
    sed -e 's/^\( *\)output *\[15:0\] *scan_out *;/\1wire [15:0] scan_out;/' -e 's/^\( *\)output scan_out\[/\1wire scan_out[/' \
        "$netlist" > in/netlist.v
    # A port list keeps the name, so it is dropped from the header too.
    python3 - in/netlist.v <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
head, sep, rest = text.partition(";")
head = re.sub(r",\s*\\?scan_out(\[\d+\])?\s*(?=[,)])", "", head)
head = re.sub(r"\(\s*\\?scan_out(\[\d+\])?\s*,", "(", head)
open(path, "w").write(head + sep + rest)
EOF
else
    cp "$netlist" in/netlist.v
fi
cp -r "$EQUIV_STAGES" in/stages

# REFERENCE
gatesyn ref --top "$top" "${macro_args[@]}" "${remove_ports[@]}" \
    --findings in/ref.findings -o in/ref.v $EQUIV_RTL > ref.log 2>&1 \
    || { tail -20 ref.log; exit 4; }

# JOB
quote_list() {
    local out="" item
    for item in "$@"; do
        out="$out${out:+, }'$item'"
    done
    echo "[$out]"
}
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quote_list "${libs[@]}" "${macro_libs[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock_gates: as_enables"
    echo "clock: ['clk']"
    if [ "$variant" = scan ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_WALL_S"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > job.yaml

# RUN
# Only exit 0 is a pass; 2 (no answer) can hide a real difference.
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
echo "eqcheck exit $status" | tee status.txt
exit $status
