#!/bin/bash
# Usage: prove_candidate.sh WORK_DIR [PATCH...]
set -u
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
work=$(realpath -m "$1")
shift

# EGRESS COPY
rm -rf "$work"
mkdir -p "$work/src"
cp "$project/rtl/bir_egress.v" "$project/rtl/bir_rr_arbiter.v" "$here/egress_miter.v" "$work/src/"
for patch_name in "$@"; do
  (cd "$work/src" && patch -s -p2 < "$here/$patch_name") || exit 2
done
cp "$here/candidate.sby" "$work/"

# PROOF
# Exit 0 is a proof and 1 a counterexample; anything else decides nothing.
cd "$work"
sby -f candidate.sby > sby.log 2>&1
status=$?
grep -h "summary: engine\|DONE" sby.log | tail -3
if grep -q "DONE (PASS" sby.log; then
  exit 0
elif grep -q "DONE (FAIL" sby.log; then
  exit 1
fi
exit 2
