#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/cluster_cases/run.sh --case reset_session|clear_wait|drained_race [--patch FILE] [--work DIR] [--period-ns NS] [--depth N] [--seed N]"
case_name=""
patch_file=""
work=""
period_ns=1.176
depth=16
seed=1

bad_argument() {
  local name=cluster_cases
  case "$case_name" in
    reset_session|clear_wait|drained_race) name=$case_name ;;
  esac
  echo "$usage"
  echo "RESULT $name FAIL bad argument: $*"
  exit 2
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || bad_argument "$1 needs a value"
  case "$1" in
    --case)      case_name=$2 ;;
    --patch)     patch_file=$2 ;;
    --work)      work=$2 ;;
    --period-ns) period_ns=$2 ;;
    --depth)     depth=$2 ;;
    --seed)      seed=$2 ;;
    *)           bad_argument "$1" ;;
  esac
  shift 2
done

case "$case_name" in
  reset_session|clear_wait|drained_race) ;;
  "") bad_argument "no --case" ;;
  *)  bad_argument "unknown case $case_name" ;;
esac
[[ "$depth" =~ ^[0-9]+$ ]] && [ "$depth" -ge 16 ] && [ "$depth" -le 28 ] || bad_argument "--depth $depth is outside 16 to 28"
[[ "$period_ns" =~ ^[0-9]+(\.[0-9]+)?$ ]] || bad_argument "--period-ns $period_ns"
[[ "$seed" =~ ^[0-9]+$ ]] || bad_argument "--seed $seed"
work=${work:-build/own/cluster_cases/$case_name}

fail() {
  echo "RESULT $case_name FAIL $* ($period_ns ns, depth $depth)"
  exit 1
}

# RTL FILE LIST
source scripts/rtl_sources.sh
mkdir -p "$work"
rm -rf "$work/obj" "$work/sim.log"
rtl_sources design.json "$work" "$patch_file"

# Files that the patch adds are compiled too
if [ -n "$patch_file" ]; then
  while IFS= read -r added; do
    [[ " ${sources[*]} " == *" $added "* ]] || sources+=("$added")
  done < <(find "$work/src/rtl" -name '*.sv' | sort)
fi

# COMPILE
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --Mdir "$work/obj" \
  --top-module cluster_cases_tb -GREPLAY_DEPTH="$depth" -o cluster_cases \
  tests/cluster_cases/cluster_cases_tb.sv scripts/xcheck/fakeram_256x128.v scripts/xcheck/ICGx2_ASAP7_75t_R.v \
  "${sources[@]}" > "$work/compile.log" 2>&1 \
  || fail "verilator stopped with $(grep -c "%Error" "$work/compile.log") errors (see $work/compile.log)"

# SIMULATE
timeout 90 "$work/obj/cluster_cases" "+case=$case_name" "+period_ns=$period_ns" "+seed=$seed" > "$work/sim.log" 2>&1
status=$?
grep -E "^(SETUP|TRIAL)" "$work/sim.log" | head -20
verdict=$(grep -E "^CLUSTER_CASES (PASS|FAIL)" "$work/sim.log" | head -1)
[ $status -ne 124 ] || fail "the simulation timed out after 90 s (see $work/sim.log)"
[ -n "$verdict" ] || fail "no verdict, the simulation exited with $status (see $work/sim.log)"

verdict=${verdict#CLUSTER_CASES }
case "$verdict" in
  PASS*)
    [ $status -eq 0 ] || fail "the simulation exited with $status after a pass (see $work/sim.log)"
    echo "RESULT $case_name PASS ${verdict#PASS }, $period_ns ns, depth $depth"
    exit 0 ;;
  *)
    fail "${verdict#FAIL }" ;;
esac
