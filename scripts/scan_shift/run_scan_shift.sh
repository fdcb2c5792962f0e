#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: scripts/scan_shift/run_scan_shift.sh [--self-test] [--extra SHIFTS] [--timeout SECONDS] [--work DIR] [NETLIST.v]"
self_test=0
extra=256
limit=1800
work=build/scan_shift/run
netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --self-test) self_test=1; shift ;;
    --extra)     extra=$2; shift 2 ;;
    --timeout)   limit=$2; shift 2 ;;
    --work)      work=$2; shift 2 ;;
    -*)          echo "$usage"; echo "RESULT scan_shift FAIL bad argument $1"; exit 2 ;;
    *)           netlist=$1; shift ;;
  esac
done
if [ $self_test -eq 0 ] && [ -z "$netlist" ]; then
  echo "$usage"
  echo "RESULT scan_shift FAIL no netlist"
  exit 2
fi

# One netlist: trace, build the testbench, simulate, judge.
shift_netlist() {
  local source=$1
  local folder=$2
  local started=$SECONDS
  mkdir -p "$folder"
  rm -f "$folder"/{cells.v,scan_shift_tb.v,chains.txt,compile.log,sim.log,sim.vvp}

  if [ ! -r "$source" ]; then
    echo "RESULT scan_shift FAIL cannot read $source"
    return 1
  fi
  echo "netlist $source"
  if ! python3 scripts/scan_shift/scan_chains.py prepare "$source" --work "$folder" --extra "$extra"; then
    return 1
  fi
  grep -E "^chain .* error [^-]" "$folder/chains.txt" | sed 's/^/trace: /'
  echo "trace and testbench: $((SECONDS - started)) s"

  iverilog -g2012 -s scan_shift_tb -o "$folder/sim.vvp" \
    "$folder/scan_shift_tb.v" "$folder/cells.v" "$source" > "$folder/compile.log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    grep -v "sorry:" "$folder/compile.log" | head -10
    echo "RESULT scan_shift FAIL iverilog stopped with $status (see $folder/compile.log)"
    return 1
  fi
  echo "compile: $((SECONDS - started)) s"

  timeout -k 10 "$limit" vvp -n "$folder/sim.vvp" > "$folder/sim.log" 2>&1
  status=$?
  echo "simulation: $((SECONDS - started)) s"
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "RESULT scan_shift FAIL simulation timed out after $limit s"
    return 1
  fi
  if [ $status -ne 0 ]; then
    tail -5 "$folder/sim.log"
    echo "RESULT scan_shift FAIL vvp exited with $status (see $folder/sim.log)"
    return 1
  fi
  python3 scripts/scan_shift/scan_chains.py verdict --work "$folder" --log "$folder/sim.log"
}

# SELF-TEST
# The hand-written netlist must pass. Each sed script breaks it once and
# must make the check fail.
failed=0
if [ $self_test -eq 1 ]; then
  base=build/scan_shift/self_test
  mkdir -p "$base"
  good=tests/cases/own/scan_shift_chains.v
  judged=""
  wrong=""

  shift_netlist "$good" "$base/good" > "$base/good.log" 2>&1
  outcome=$(grep -E "^RESULT " "$base/good.log" | tail -1 | awk '{print $3}')
  echo "self-test $(basename "$good"): ${outcome:-no result}, expected PASS"
  if [ "$outcome" = PASS ]; then judged="$judged good"; else wrong="$wrong $(basename "$good")"; fi

  for script in tests/cases/own/scan_shift_*.sed; do
    name=$(basename "$script" .sed)
    mkdir -p "$base/$name"
    sed -f "$script" "$good" > "$base/$name/netlist.v"
    if cmp -s "$good" "$base/$name/netlist.v"; then
      echo "self-test $name: the sed script changed nothing"
      wrong="$wrong $name"
      continue
    fi
    shift_netlist "$base/$name/netlist.v" "$base/$name" > "$base/$name.log" 2>&1
    outcome=$(grep -E "^RESULT " "$base/$name.log" | tail -1 | cut -d' ' -f3-)
    echo "self-test $name: ${outcome:-no result}, expected FAIL"
    if [ "${outcome%% *}" = FAIL ]; then judged="$judged $name"; else wrong="$wrong $name"; fi
  done

  if [ -n "$wrong" ]; then
    echo "RESULT scan_shift_self_test FAIL wrong verdict on$wrong"
    failed=1
  else
    echo "RESULT scan_shift_self_test PASS $(wc -w <<< "$judged") netlists judged as expected"
  fi
fi

# NETLIST
if [ -n "$netlist" ]; then
  shift_netlist "$netlist" "$work" || failed=1
fi

exit $failed
