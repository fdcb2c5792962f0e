#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
out=build/model
mkdir -p "$out"

for tool in rumur cc python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: missing tool $tool (apt-get install -y rumur)"
    exit 1
  fi
done
if ! python3 -c 'import pytest' 2> /dev/null; then
  echo "model: missing tool pytest"
  exit 1
fi

passed=0
failed=0

# Each model gets two threads and five minutes. A time-out is a failure.
check_model() {
  local name=$1
  local source=${2:-model/$name.m}
  local start=$SECONDS
  rumur --quiet --threads 2 --deadlock-detection off --pack-state off --colour off \
    --output "$out/$name.c" "$source" &&
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread &&
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  local rc=$?
  local explored
  explored=$(grep -m1 'rules fired in' "$out/$name.log" 2> /dev/null | sed -e 's/^[[:space:]]*//' -e 's/\.$//')
  if [ "$rc" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "$name: PASS, $explored, $((SECONDS - start)) s wall"
    passed=$((passed + 1))
  elif [ "$rc" -eq 124 ]; then
    echo "$name: FAIL, time-out after 300 s (see $out/$name.log)"
    failed=$((failed + 1))
  else
    echo "$name: FAIL, exit $rc (see $out/$name.log)"
    grep -m1 -E 'failed|violated' "$out/$name.log"
    failed=$((failed + 1))
  fi
}

check_model snp_msg
check_model snp_pipe

# Wide derivative, one macro per bank
sed -e 's/^\(  MACROS: \)2;/\11;/' model/snp_pipe.m > "$out/snp_pipe_wide.m"
if ! cmp -s model/snp_pipe.m "$out/snp_pipe_wide.m"; then
  check_model snp_pipe_wide "$out/snp_pipe_wide.m"
else
  echo "snp_pipe_wide: FAIL, no MACROS: 2 line in model/snp_pipe.m"
  failed=$((failed + 1))
fi

if PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model/test_snp_ref.py; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
