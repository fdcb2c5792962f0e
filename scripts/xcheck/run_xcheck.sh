#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

design=design.json
frontend=icarus
patch_file=""
work=""
while [ $# -gt 0 ]; do
  case "$1" in
    --design)   design=$2; shift 2 ;;
    --frontend) frontend=$2; shift 2 ;;
    --patch)    patch_file=$2; shift 2 ;;
    --work)     work=$2; shift 2 ;;
    *) echo "usage: scripts/xcheck/run_xcheck.sh [--design FILE] [--frontend icarus|yosys] [--patch FILE] [--work DIR]"
       echo "RESULT xcheck FAIL bad argument $1"
       exit 2 ;;
  esac
done

work=${work:-build/own/xcheck/$frontend}

fail() {
  echo "RESULT xcheck FAIL ($frontend) $*"
  exit 1
}

# RTL FILE LIST
source scripts/rtl_sources.sh
mkdir -p "$work"
rm -rf "$work/xcheck.vvp" "$work/sim.log"
rtl_sources "$design" "$work" "$patch_file"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")

# ELABORATION
# The yosys route simulates the design as read_slang elaborates it, for RTL
# that Icarus cannot parse. slang stops at 4,000 unrolled loop iterations,
# fewer than the SEC-DED loops of the banks need.
if [ "$frontend" = yosys ]; then
  libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
  yosys -q -l "$work/elaborate.log" -p "
    read_liberty -lib $libraries/fakeram_256x128.lib
    read_liberty -lib $libraries/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    read_slang --unroll-limit 100000 --top $top ${sources[*]}
    hierarchy -top $top
    proc
    opt_clean
    write_verilog -noattr $work/${top}_elaborated.v" > /dev/null 2>&1 \
    || { grep -m 10 -E "error|ERROR" "$work/elaborate.log"; fail "yosys could not elaborate (see $work/elaborate.log)"; }
  sources=("$work/${top}_elaborated.v")
elif [ "$frontend" != icarus ]; then
  fail "unknown front end"
fi

# COMPILE
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb \
  scripts/xcheck/xcheck_tb.sv scripts/xcheck/fakeram_256x128.v scripts/xcheck/ICGx2_ASAP7_75t_R.v \
  "${sources[@]}" > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -E "error:|sorry:" "$work/compile.log" \
    | grep -v -E "must be constant here|Unable to elaborate|constant selects in always_" | head -10
  fail "iverilog stopped with $(grep -c "error:" "$work/compile.log") errors and" \
    "$(grep "sorry:" "$work/compile.log" | grep -c -v "constant selects in always_") unsupported constructs (see $work/compile.log)"
fi

# SIMULATE
vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E "^(UNKNOWN|WINDOW)" "$work/sim.log"
verdict=$(grep -E "^XCHECK (PASS|FAIL)" "$work/sim.log" | tail -1)
[ $status -eq 0 ] || fail "vvp exited with $status (see $work/sim.log)"
[ -n "$verdict" ] || fail "no verdict in $work/sim.log"

verdict=${verdict#XCHECK }
echo "RESULT xcheck ${verdict%% *} ($frontend) ${verdict#* }"
case "$verdict" in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
