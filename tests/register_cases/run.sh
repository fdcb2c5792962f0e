#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/register_cases/run.sh --case inj_rewrite|inj_no_write|crossing_hold [--design FILE] [--patch FILE] [--work DIR] [--period-ns NS]"
test_case=""
design=design.json
patch_file=""
work=""
period_ns=1.0
while [ $# -gt 0 ]; do
  case "$1" in
    --case)      test_case=${2:-}; shift 2 || shift ;;
    --design)    design=${2:-}; shift 2 || shift ;;
    --patch)     patch_file=${2:-}; shift 2 || shift ;;
    --work)      work=${2:-}; shift 2 || shift ;;
    --period-ns) period_ns=${2:-}; shift 2 || shift ;;
    *) echo "$usage"
       echo "RESULT ${test_case:-register_cases} FAIL bad argument $1"
       exit 2 ;;
  esac
done

case "$test_case" in
  inj_rewrite|inj_no_write|crossing_hold) ;;
  *) echo "$usage"
     echo "RESULT ${test_case:-register_cases} FAIL bad argument --case '$test_case'"
     exit 2 ;;
esac
if ! [[ "$period_ns" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "$usage"
  echo "RESULT $test_case FAIL bad argument --period-ns '$period_ns'"
  exit 2
fi

work=${work:-build/own/register_cases/$test_case}

fail() {
  echo "RESULT $test_case FAIL $*"
  exit 1
}

# RTL FILE LIST
source scripts/rtl_sources.sh
mkdir -p "$work"
rm -rf "$work/obj" "$work/sim.log"
rtl_sources "$design" "$work" "$patch_file"

# COMPILE
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --Mdir "$work/obj" \
  --top-module register_cases_tb -o register_cases \
  tests/register_cases/register_cases_tb.sv scripts/xcheck/fakeram_256x128.v scripts/xcheck/ICGx2_ASAP7_75t_R.v \
  "${sources[@]}" > "$work/compile.log" 2>&1 \
  || fail "verilator stopped with $(grep -c "%Error" "$work/compile.log") errors (see $work/compile.log)"

# SIMULATE
timeout 90 "$work/obj/register_cases" "+case=$test_case" "+period_ns=$period_ns" > "$work/sim.log" 2>&1
status=$?
grep -E "^(ERROR|ASSERT|WINDOWS|[0-9]+ errors)" "$work/sim.log" | head -30
verdict=$(grep -E "^REGISTER_CASES (PASS|FAIL)" "$work/sim.log" | tail -1)
[ $status -ne 124 ] || fail "the simulation timed out after 90 s (see $work/sim.log)"
[ $status -eq 0 ] || fail "the simulation exited with $status (see $work/sim.log)"
[ -n "$verdict" ] || fail "no verdict in $work/sim.log"

verdict=${verdict#REGISTER_CASES }
case "$verdict" in
  PASS*) echo "RESULT $test_case PASS ${period_ns} ns, ${verdict#PASS }"
         exit 0 ;;
  *)     echo "RESULT $test_case FAIL ${verdict#FAIL }"
         exit 1 ;;
esac
