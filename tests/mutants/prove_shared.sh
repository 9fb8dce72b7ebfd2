#!/bin/bash
# Usage: prove_shared.sh WORK_DIR MUTANT_PATCH SLICE_FILE
set -u
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
work=$(realpath -m "$1")
mutant=$here/$2
slice=$here/$3

# ORIGINAL AND MUTATED BANK
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
cp "$project"/rtl/*.v "$work/gold/"
cp "$project"/rtl/*.v "$work/gate/"
(cd "$work/gate" && patch -s -p2 < "$mutant") || exit 2
cp "$here/macro_boxes.v" "$here/bank_view.v" "$work/"
cd "$work"

# MITER WITH SHARED REGISTERS
yosys -q -l miter.log -s "$here/bank_miter.ys" > /dev/null 2>&1 || { tail -5 miter.log; exit 2; }
python3 "$here/share_registers.py" miter.json shared.json $(cat "$slice") || exit 2
yosys -q -l aiger.log -s "$here/shared_aiger.ys" > /dev/null 2>&1 || { tail -5 aiger.log; exit 2; }

# PROOF
# Exit 0 is a proof and 1 a counterexample; anything else decides nothing.
yosys-abc -c 'read_aiger shared.aig; print_stats; pdr -T 3000; print_status' > pdr.log 2>&1
grep -h "Property proved\|was asserted\|UNDECIDED" pdr.log
if grep -q "Property proved" pdr.log; then
  exit 0
elif grep -q "was asserted" pdr.log; then
  exit 1
fi
exit 2
