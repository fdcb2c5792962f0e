#!/usr/bin/env bash
set -euo pipefail

if [ "$#" -lt 4 ]; then
  echo "usage: flow/stage.sh NAME OUTPUT INPUT... -- COMMAND..." >&2
  exit 2
fi

name=$1
output=$2
shift 2
inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

stamp=build/flow/stamps/$name.sha256
mkdir -p "$(dirname "$stamp")"

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "$name: input $input is missing" >&2
    exit 1
  fi
done

# The stage is skipped when the content of its inputs and its command line
# hash as they did at its last success and its output is still there.
hash=$({ printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: inputs unchanged, $output kept"
  exit 0
fi

rm -f "$stamp"
"$@"
if [ ! -f "$output" ]; then
  echo "$name: $output was not written" >&2
  exit 1
fi
echo "$hash" > "$stamp"
