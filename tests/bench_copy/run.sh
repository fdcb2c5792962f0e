#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# The bench on copies: the design file's RTL with an optional patch, and tb/,
# compiled by Verilator and run at each period given. The RTL is never
# edited; a patch goes to a copy under the work folder.

design=design.json
patch_file=""
work=build/own/bench_copy
test_name=credits
periods="1.0 1.176"
while [ $# -gt 0 ]; do
  case "$1" in
    --design)  design=$2; shift 2 ;;
    --patch)   patch_file=$2; shift 2 ;;
    --work)    work=$2; shift 2 ;;
    --test)    test_name=$2; shift 2 ;;
    --periods) periods=$2; shift 2 ;;
    *) echo "usage: tests/bench_copy/run.sh [--design FILE] [--patch FILE] [--work DIR] [--test NAME|all] [--periods 'NS ...']"
       echo "RESULT bench_copy FAIL bad argument $1"
       exit 2 ;;
  esac
done

fail() {
  echo "RESULT bench_copy FAIL $*"
  exit 2
}

# RTL FILE LIST
source scripts/rtl_sources.sh
mkdir -p "$work"
rm -rf "$work/obj" "$work"/run_*.log
rtl_sources "$design" "$work" "$patch_file"

# Each run is a set of plusargs: one test, or with --test all every run of the design file's bench.
if [ "$test_name" = all ]; then
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
  [ ${#runs[@]} -gt 0 ] || fail "no bench runs in $design"
else
  runs=("+test=$test_name")
fi

# COMPILE
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$work/obj" --top-module merano_snp_tb -o bench "-Itb" \
  scripts/xcheck/fakeram_256x128.v scripts/xcheck/ICGx2_ASAP7_75t_R.v "${sources[@]}" tb/merano_snp_tb.sv \
  > "$work/compile.log" 2>&1 \
  || fail "verilator stopped with $(grep -c "%Error" "$work/compile.log") errors (see $work/compile.log)"

# RUNS
# Each run and period prints one line: PASS, or FAIL with the subtest that was running and the bench's first complaint.
status=0
for period_ns in $periods; do
  for run in "${runs[@]}"; do
    read -r -a args <<< "$run"
    name=${args[0]#+test=}
    tag=$(echo "$run" | tr -c 'a-z0-9\n' '_')
    log="$work/run_${tag}_${period_ns}.log"
    timeout 600 "$work/obj/bench" "${args[@]}" "+period_ns=$period_ns" > "$log" 2>&1
    code=$?
    if grep -q '^BENCH PASS' "$log" && [ $code -eq 0 ]; then
      echo "RESULT bench_copy PASS test ${run#+test=} at $period_ns ns"
      continue
    fi
    status=1
    verdict=$(grep -m 1 -E '^(ERROR|BENCH FAIL)' "$log")
    [ -n "$verdict" ] || verdict="no verdict, exit $code (see $log)"
    line=$(grep -n -m 1 -E '^(ERROR|BENCH FAIL)' "$log" | cut -d: -f1)
    subtest=""
    [ -n "$line" ] && subtest=$(head -n "$line" "$log" | grep -E "^$name: " | grep -v ': ok$' | tail -n 1)
    echo "RESULT bench_copy FAIL test ${run#+test=} at $period_ns ns, subtest ${subtest#"$name: "}: $verdict"
  done
done
exit $status
