#!/bin/bash
# Usage: rtl_equivalence.sh REFERENCE WORK_DIR [PATCH] [OLD=NEW ...]
# Proves the RTL of the working tree sequentially equal to the RTL of commit
# REFERENCE. Registers are matched by name, so a register that moved to
# another instance is named by the prefix pair OLD=NEW (reference and
# working tree). PATCH, if given and not "-", is applied to the working
# tree's copy.
set -u
cd "$(dirname "$0")/.."
project=$(pwd)
reference=$1
work=$(realpath -m "$2")
patch_file=${3:--}
shift 3 2>/dev/null || shift $#
boxes=$project/tests/mutants/macro_boxes.v

rm -rf "$work"
mkdir -p "$work/reference" "$work/current"

# SOURCES
for file in $(git ls-tree --name-only "$reference" rtl/ | grep '\.v$'); do
    git show "$reference:$file" > "$work/reference/$(basename "$file")" || exit 1
done
cp rtl/*.v "$work/current/"
if [ "$patch_file" != - ]; then
    (cd "$work/current" && patch -s -p2 < "$project/$patch_file") || exit 1
fi

# READ AND FLATTEN
# The macros and clock gates are black boxes, whose outputs become shared
# inputs and whose inputs become compared outputs.
for side in reference current; do
    cat > "$work/$side.ys" <<EOF
read_verilog -lib $boxes
read_verilog $(ls "$work/$side"/*.v | tr '\n' ' ')
hierarchy -check -top mackenzie_bir
proc
flatten
memory -nomap
memory_map
opt_clean
expose -evert t:fakeram_256x64 t:fakeram7_256x34 t:fakeregfile_64x64 t:ICGx1_ASAP7_75t_R
opt_clean
EOF
done

# MOVED NAMES
: > "$work/rename.ys"
if [ $# -gt 0 ]; then
    yosys -q -p "script $work/current.ys; select -write $work/names.txt w:*" > "$work/names.log" 2>&1 || exit 1
    for pair in "$@"; do
        old=${pair%%=*}
        new=${pair#*=}
        sed -n "s#^mackenzie_bir/\\($new.*\\)\$#\\1#p" "$work/names.txt" | while read -r name; do
            echo "rename $name $old${name#"$new"}"
        done >> "$work/rename.ys"
    done
fi
echo "$(wc -l < "$work/rename.ys") wires renamed"

# PROOF
# equiv_simple and equiv_induct prove every matched signal equal in any
# state in which the matched registers agree, so runs from the same reset
# stay equal cycle for cycle.
cat > "$work/equiv.ys" <<EOF
script $work/reference.ys
rename mackenzie_bir reference
design -stash reference
script $work/current.ys
cd mackenzie_bir
script $work/rename.ys
cd
rename mackenzie_bir current
design -stash current
design -copy-from reference -as reference reference
design -copy-from current -as current current
equiv_make reference current equiv
hierarchy -top equiv
equiv_struct
equiv_simple -seq 2
equiv_induct -seq 1
equiv_status -assert
EOF
yosys -p "script $work/equiv.ys" > "$work/equiv.log" 2>&1
status=$?
grep -A2 'Executing EQUIV_STATUS' "$work/equiv.log" | tail -2
grep -q 'Equivalence successfully proven!' "$work/equiv.log" && [ $status -eq 0 ] || {
    grep -m5 'Unproven \$equiv\|ERROR' "$work/equiv.log"
    echo "RTL equivalence FAIL, see $work/equiv.log"
    exit 1
}
echo "RTL equivalence PASS against $reference"
