# The caller runs from the top of the checkout and sets bench, options and
# usage, and cases where the bench has them, then sets its own defaults.
source scripts/rtl_sources.sh

case_name=""
design=design.json
patch_file=""
work=""

fail() {
  echo "RESULT $case_name FAIL $*"
  exit 1
}

bad_argument() {
  echo "$usage"
  echo "RESULT ${case_name:-$bench} FAIL bad argument $*"
  exit 2
}

# ARGUMENTS
# Every option takes a value. --case sets case_name, --patch sets
# patch_file, and any other --some-name sets some_name.
parse_options() {
  local variable
  while [ $# -gt 0 ]; do
    case " $options " in
      *" $1 "*) ;;
      *) bad_argument "$1" ;;
    esac
    [ $# -ge 2 ] || bad_argument "$1 needs a value"
    case "$1" in
      --case)  variable=case_name ;;
      --patch) variable=patch_file ;;
      *)       variable=${1#--}
               variable=${variable//-/_} ;;
    esac
    printf -v "$variable" '%s' "$2"
    shift 2
  done
}

check_case() {
  [[ -n "$case_name" && "|$cases|" == *"|$case_name|"* ]] || bad_argument "--case '$case_name'"
}

check_period() {
  [[ "$period_ns" =~ ^[0-9]+(\.[0-9]+)?$ ]] || bad_argument "--period-ns '$period_ns'"
}

# RTL FILE LIST
prepare_sources() {
  local design=$1
  mkdir -p "$work"
  rm -rf "$work/obj" "$work/sim.log"
  rtl_sources "$design" "$work" "$patch_file"
}

# COMPILE
# Extra arguments go to Verilator, for example a -G parameter.
compile_bench() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --Mdir "$work/obj" \
    --top-module "${bench}_tb" "$@" -o "$bench" -Itests/common \
    "tests/$bench/${bench}_tb.sv" scripts/xcheck/fakeram_256x128.v scripts/xcheck/ICGx2_ASAP7_75t_R.v \
    "${sources[@]}" > "$work/compile.log" 2>&1 \
    || fail "verilator stopped with $(grep -c "%Error" "$work/compile.log") errors (see $work/compile.log)"
}

# Arguments, sources and compile of a bench with cases
build_case() {
  parse_options "$@"
  check_case
  check_period
  work=${work:-build/own/$bench/$case_name}
  prepare_sources "$design"
  compile_bench
}

# SIMULATE
# The first argument is the time limit in seconds, the rest are plusargs.
# status is 124 when the limit was reached.
run_bench() {
  local limit=$1
  shift
  timeout "$limit" "$work/obj/$bench" "$@" > "$work/sim.log" 2>&1
  status=$?
}

# VERDICT
# read_verdict takes the last line of the log that starts with the given tag
# and leaves the rest of it in verdict.
read_verdict() {
  local tag=$1
  verdict=$(grep -E "^$tag (PASS|FAIL)" "$work/sim.log" | tail -1)
  [ $status -eq 0 ] || fail "the simulation exited with $status (see $work/sim.log)"
  [ -n "$verdict" ] || fail "no verdict in $work/sim.log"
  verdict=${verdict#"$tag" }
}

report_verdict() {
  echo "RESULT $case_name ${verdict%% *} ${period_ns} ns, ${verdict#* }"
  case "$verdict" in
    PASS*) exit 0 ;;
    *)     exit 1 ;;
  esac
}
