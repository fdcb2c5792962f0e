#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

bench=cluster_cases
options="--case --patch --work --period-ns --depth --seed"
usage="usage: tests/$bench/run.sh --case reset_session|clear_wait|drained_race|reset_credits|session_credits|cut_credit [--patch FILE] [--work DIR] [--period-ns NS] [--depth N] [--seed N]"
source tests/common/run_case.sh
period_ns=1.176
depth=16
seed=1

bad_argument() {
  local name=cluster_cases
  case "$case_name" in
    reset_session|clear_wait|drained_race|reset_credits|session_credits|cut_credit) name=$case_name ;;
  esac
  echo "$usage"
  echo "RESULT $name FAIL bad argument: $*"
  exit 2
}

parse_options "$@"
case "$case_name" in
  reset_session|clear_wait|drained_race|reset_credits|session_credits|cut_credit) ;;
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

prepare_sources "$design"

# Files that the patch adds are compiled too
if [ -n "$patch_file" ]; then
  while IFS= read -r added; do
    [[ " ${sources[*]} " == *" $added "* ]] || sources+=("$added")
  done < <(find "$work/src/rtl" -name '*.sv' | sort)
fi

compile_bench -GREPLAY_DEPTH="$depth"

# SIMULATE
# The verdict is the first one printed, since a failure stops the run.
run_bench 90 "+case=$case_name" "+period_ns=$period_ns" "+seed=$seed"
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
