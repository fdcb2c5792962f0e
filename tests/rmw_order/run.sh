#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/rmw_order/run.sh --case update_rate|update_rate_sparse|clear_inject [--design FILE] [--patch FILE] [--work DIR] [--period-ns NS]"
case_name=""
design=design.json
patch_file=""
work=""
period_ns=1.176
bad_argument() {
  echo "$usage"
  echo "RESULT ${case_name:-rmw_order} FAIL bad argument $*"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --case|--design|--patch|--work|--period-ns) [ $# -ge 2 ] || bad_argument "$1 without a value" ;;
    *) bad_argument "$1" ;;
  esac
  case "$1" in
    --case)      case_name=$2 ;;
    --design)    design=$2 ;;
    --patch)     patch_file=$2 ;;
    --work)      work=$2 ;;
    --period-ns) period_ns=$2 ;;
  esac
  shift 2
done

case "$case_name" in
  update_rate|update_rate_sparse|clear_inject) ;;
  *) bad_argument "--case '$case_name'" ;;
esac
[[ "$period_ns" =~ ^[0-9]+(\.[0-9]+)?$ ]] || bad_argument "--period-ns '$period_ns'"
work=${work:-build/own/rmw_order/$case_name}

fail() {
  echo "RESULT $case_name FAIL $*"
  exit 1
}

# RTL FILE LIST
source scripts/rtl_sources.sh
mkdir -p "$work"
rm -rf "$work/obj" "$work/sim.log"
rtl_sources "$design" "$work" "$patch_file"

# COMPILE
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --Mdir "$work/obj" \
  --top-module rmw_order_tb -o rmw_order \
  tests/rmw_order/rmw_order_tb.sv scripts/xcheck/fakeram_256x128.v scripts/xcheck/ICGx2_ASAP7_75t_R.v \
  "${sources[@]}" > "$work/compile.log" 2>&1 \
  || fail "verilator stopped with $(grep -c "%Error" "$work/compile.log") errors (see $work/compile.log)"

# SIMULATE
timeout 300 "$work/obj/rmw_order" "+case=$case_name" "+period_ns=$period_ns" > "$work/sim.log" 2>&1
status=$?
verdict=$(grep -E "^RMW_ORDER (PASS|FAIL)" "$work/sim.log" | tail -1)
[ $status -ne 124 ] || fail "the simulation ran past 300 s (see $work/sim.log)"
[ $status -eq 0 ] || fail "the simulation exited with $status (see $work/sim.log)"
[ -n "$verdict" ] || fail "no verdict in $work/sim.log"

verdict=${verdict#RMW_ORDER }
echo "RESULT $case_name ${verdict%% *} ${period_ns} ns, ${verdict#* }"
case "$verdict" in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
