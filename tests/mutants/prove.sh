#!/bin/bash
# Usage: prove.sh WORK_DIR PATCH...
set -u
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
work=$(realpath -m "$1")
shift

# RTL COPY WITH THE ASSERTIONS
rm -rf "$work"
mkdir -p "$work/src"
cp "$project"/rtl/*.v "$here/macro_boxes.v" "$work/src/"
for patch_name in "$@"; do
  (cd "$work/src" && patch -s -p2 < "$here/$patch_name") || exit 2
done
cp "$here/invariant.sby" "$work/"

# PROOF
cd "$work"
sby -f invariant.sby > sby.log 2>&1
status=$?
grep -h "summary: engine\|DONE" sby.log | tail -3
exit $status
