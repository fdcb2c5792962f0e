#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/run_own_checks.sh DATABASE.odb NETLIST.v [PARASITICS.spef]"
  exit 2
fi
database=$1
netlist=$2
spef=${3:-}

logs=${OWN_CHECKS_LOGS:-build/own/checks}
mkdir -p "$logs"
failed=0

# Each script ends with RESULT lines. A script that prints none, or exits
# non-zero with nothing but PASS, counts as failed.
run() {
  local label=$1
  local subject=$2
  shift 2
  local log=$logs/$label.log
  "$@" > "$log" 2>&1
  local status=$?
  local results
  results=$(grep -E "^RESULT " "$log" | sed 's/^RESULT //')
  if [ -z "$results" ]; then
    printf "%-16s FAIL no result, exit %d (see %s) [%s]\n" "$label" "$status" "$log" "$subject"
    failed=1
    return
  fi
  local reported_fail=0
  grep -q -E "^[^ ]+ FAIL" <<< "$results" && reported_fail=1
  while read -r name verdict figure; do
    if [ "$verdict" = PASS ] && [ $status -ne 0 ] && [ $reported_fail -eq 0 ]; then
      verdict=FAIL
      figure="$figure, but the script exited with $status"
    fi
    [ "$verdict" = PASS ] || failed=1
    printf "%-16s %-4s %s [%s]\n" "$name" "$verdict" "$figure" "$subject"
  done <<< "$results"
}

# CLOCK TREE
# The platform has one extraction model, so the same parasitics serve every
# corner. Each corner has a session of its own, because with several loaded
# the timer mixes them.
for corner in SS TT FF; do
  run clock_report_$corner "$(basename "$database")${spef:+ with $(basename "$spef")}" \
    scripts/clock_report.tcl --corner $corner "$database" ${spef:+"$spef"}
done
run clock_self_test tests/cases/own scripts/clock_report.tcl --self-test

# GATING AND VT MIX
run gating_database "$(basename "$database")" scripts/gating_share.tcl "$database"
run gating_netlist "$(basename "$netlist")" scripts/gating_share.tcl "$netlist"
run vt_database "$(basename "$database")" scripts/vt_mix.tcl "$database"
run vt_netlist "$(basename "$netlist")" scripts/vt_mix.tcl "$netlist"

# FOUR-STATE SIMULATION
# OWN_CHECKS_DESIGN may name another design file.
design=${OWN_CHECKS_DESIGN:-design.json}
run xcheck_icarus "RTL of $design" scripts/xcheck/run_xcheck.sh --design "$design" --frontend icarus --work "$logs/xcheck_icarus"
run xcheck_yosys "RTL of $design" scripts/xcheck/run_xcheck.sh --design "$design" --frontend yosys --work "$logs/xcheck_yosys"

# RESET GATING OF THE PORT OUTPUTS
for period in 1.0 1.176; do
  run reset_gating_$period "RTL of $design at $period ns" \
    tests/reset_gating/run.sh --design "$design" --period-ns $period --work "$logs/reset_gating_$period"
done

# SCAN SHIFT
run scan_shift "$(basename "$netlist")" scripts/scan_shift/run_scan_shift.sh --self-test --work "$logs/scan_shift" "$netlist"

# SCAN CHAINS
run chains "$(basename "$database")" openroad -no_init -no_splash -exit -python scripts/check_chains.py --db "$database"

# PORT VALID FAN-OUT
run port_fanout "$(basename "$database")" openroad -no_init -no_splash -exit -python scripts/port_fanout.py --db "$database"

exit $failed
