#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

design=design.json
patch_file=""
work=build/own/reset_gating
period_ns=1.0
while [ $# -gt 0 ]; do
  case "$1" in
    --design)    design=$2; shift 2 ;;
    --patch)     patch_file=$2; shift 2 ;;
    --work)      work=$2; shift 2 ;;
    --period-ns) period_ns=$2; shift 2 ;;
    *) echo "usage: tests/reset_gating/run.sh [--design FILE] [--patch FILE] [--work DIR] [--period-ns NS]"
       echo "RESULT reset_gating FAIL bad argument $1"
       exit 2 ;;
  esac
done

fail() {
  echo "RESULT reset_gating FAIL $*"
  exit 1
}

# RTL FILE LIST
source scripts/rtl_sources.sh
mkdir -p "$work"
rm -rf "$work/obj" "$work/sim.log"
rtl_sources "$design" "$work" "$patch_file"

# COMPILE
# Verilator, two-state: the check is for outputs that stay high, and the
# four-state check of the outputs after reset is the xcheck's job.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --Mdir "$work/obj" \
  --top-module reset_gating_tb -o reset_gating \
  tests/reset_gating/reset_gating_tb.sv scripts/xcheck/fakeram_256x128.v scripts/xcheck/ICGx2_ASAP7_75t_R.v \
  "${sources[@]}" > "$work/compile.log" 2>&1 \
  || fail "verilator stopped with $(grep -c "%Error" "$work/compile.log") errors (see $work/compile.log)"

# SIMULATE
timeout 600 "$work/obj/reset_gating" "+period_ns=$period_ns" > "$work/sim.log" 2>&1
status=$?
grep -E "^(CASE|ERROR)" "$work/sim.log" | head -40
verdict=$(grep -E "^RESET_GATING (PASS|FAIL)" "$work/sim.log" | tail -1)
[ $status -eq 0 ] || fail "the simulation exited with $status (see $work/sim.log)"
[ -n "$verdict" ] || fail "no verdict in $work/sim.log"

verdict=${verdict#RESET_GATING }
echo "RESULT reset_gating ${verdict%% *} ${period_ns} ns, ${verdict#* }"
case "$verdict" in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
