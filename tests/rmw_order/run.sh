#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

bench=rmw_order
cases="update_rate|update_rate_sparse|clear_inject|gate_idle"
options="--case --design --patch --work --period-ns"
usage="usage: tests/$bench/run.sh --case $cases [--design FILE] [--patch FILE] [--work DIR] [--period-ns NS]"
source tests/common/run_case.sh
period_ns=1.176

build_case "$@"

run_bench 300 "+case=$case_name" "+period_ns=$period_ns"
[ $status -ne 124 ] || fail "the simulation ran past 300 s (see $work/sim.log)"
read_verdict RMW_ORDER
report_verdict
