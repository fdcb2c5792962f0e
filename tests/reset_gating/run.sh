#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

bench=reset_gating
options="--design --patch --work --period-ns"
usage="usage: tests/$bench/run.sh [--design FILE] [--patch FILE] [--work DIR] [--period-ns NS]"
source tests/common/run_case.sh
case_name=reset_gating
work=build/own/reset_gating
period_ns=1.0

parse_options "$@"
prepare_sources "$design"

# Verilator, two-state: the check is for outputs that stay high, and the
# four-state check of the outputs after reset is the xcheck's job.
compile_bench

run_bench 600 "+period_ns=$period_ns"
grep -E "^(CASE|ERROR)" "$work/sim.log" | head -40
read_verdict RESET_GATING
report_verdict
