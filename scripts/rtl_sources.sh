# RTL file list of a design file, patched in copies where a patch is given.
# Sourced by the own RTL benches, which define fail(); sets the array sources.
# Usage: rtl_sources DESIGN.json WORK [PATCH]
rtl_sources() {
  local design=$1
  local work=$2
  local patch_file=${3:-}

  [ -r "$design" ] || fail "cannot read $design"
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  [ ${#sources[@]} -gt 0 ] || fail "no RTL files in $design"

  # A patch is applied to copies under the work folder, never to rtl/.
  rm -rf "$work/src"
  if [ -n "$patch_file" ]; then
    [ -r "$patch_file" ] || fail "cannot read $patch_file"
    mkdir -p "$work/src"
    local source
    for source in "${sources[@]}"; do
      mkdir -p "$work/src/$(dirname "$source")"
      cp "$source" "$work/src/$source" || fail "missing $source"
    done
    patch -s -p1 -d "$work/src" < "$patch_file" > "$work/patch.log" 2>&1 \
      || fail "$patch_file does not apply: $(head -1 "$work/patch.log")"
    sources=("${sources[@]/#/$work/src/}")
  fi
}
