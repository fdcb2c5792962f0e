#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

bench=register_cases
cases="inj_rewrite|inj_no_write|crossing_hold|snapshot_wait"
options="--case --design --patch --work --period-ns"
usage="usage: tests/$bench/run.sh --case $cases [--design FILE] [--patch FILE] [--work DIR] [--period-ns NS]"
source tests/common/run_case.sh
period_ns=1.0

build_case "$@"

run_bench 90 "+case=$case_name" "+period_ns=$period_ns"
grep -E "^(ERROR|ASSERT|WINDOWS|[0-9]+ errors)" "$work/sim.log" | head -30
[ $status -ne 124 ] || fail "the simulation timed out after 90 s (see $work/sim.log)"
read_verdict REGISTER_CASES

# A failure names its reason without the period
[[ "$verdict" == PASS* ]] || fail "${verdict#FAIL }"
report_verdict
