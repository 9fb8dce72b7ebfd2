#!/bin/bash
# Runs tests of the patched testbench on a copy of the sources and then on
# one copy for each hand-written mutant in a list. Each mutant names the
# run that must catch it (default: the errors and logs tests, in one run).
# The unmutated sources must pass every run named; every mutant must apply
# and make its run fail. A survivor, a mutation that changes nothing, or a
# run that ends without the bench's verdict (a build error, a crash) fails
# the check.
#
# usage: tests/hand_mutants.sh SOURCES LIST WORK
#   SOURCES  folder with rtl/, tb/ and model/ (build/testbench)
#   LIST     mutants, one a line: name|file under SOURCES|sed expression[|plusargs]
#   WORK     folder for the copies and logs, emptied first
set -u
cd "$(dirname "$0")/.."
if [ $# -ne 3 ]; then
  echo "usage: $0 SOURCES LIST WORK" >&2
  exit 2
fi
src=$1
list=$2
work=$3
for dir in rtl tb model; do
  [ -d "$src/$dir" ] || { echo "FAIL $src/$dir is missing"; exit 1; }
done
[ -f "$list" ] || { echo "FAIL $list is missing"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# The bench's own last line is the verdict; anything else is no verdict.
default_run="+test=errors,logs"
verdict() {
  # shellcheck disable=SC2086
  BENCH_ROOT="$1" BENCH_LOG="$1/bench.log" tools/bench_sim.sh mutant 1 $2 +period_ns=0.952 \
    > /dev/null 2>&1
  if [ -f "$1/bench.log" ]; then grep -v '^- ' "$1/bench.log" | tail -1; else echo "no log"; fi
}

mkdir "$work/base"
cp -r "$src/rtl" "$src/tb" "$src/model" "$work/base/" || { echo "FAIL copying $src"; exit 1; }
runs=$(grep -v '^#' "$list" | grep -v '^$' | awk -F'|' -v run="$default_run" '{ print ($4 == "" ? run : $4) }' | sort -u)
while IFS= read -r run; do
  line=$(verdict "$work/base" "$run")
  if [ "$line" != "BENCH PASS" ]; then
    echo "FAIL unmutated sources, $run: $line"
    exit 1
  fi
  echo "PASS unmutated sources, $run: $line"
done <<< "$runs"

status=0
total=0
killed=0
while IFS='|' read -r name file expression run; do
  case "$name" in ''|'#'*) continue ;; esac
  total=$((total + 1))
  copy=$work/$name
  mkdir -p "$copy"
  cp -r "$work/base/rtl" "$work/base/tb" "$work/base/model" "$copy/"
  if [ ! -f "$copy/$file" ] || ! sed -i -e "$expression" "$copy/$file" \
     || cmp -s "$work/base/$file" "$copy/$file"; then
    echo "FAIL $name: the mutation does not apply to $file"
    status=1
    continue
  fi
  line=$(verdict "$copy" "${run:-$default_run}")
  case "$line" in
    "BENCH FAIL"*)
      killed=$((killed + 1))
      echo "KILLED $name: ${line:0:160}" ;;
    "BENCH PASS")
      echo "FAIL $name survived"
      status=1 ;;
    *)
      echo "FAIL $name: no verdict (${line:0:160}), see $copy/bench.log"
      status=1 ;;
  esac
done < "$list"
echo "hand mutants: $killed of $total killed"
[ "$total" -gt 0 ] || { echo "FAIL $list names no mutant"; status=1; }
exit $status
