#!/usr/bin/env bash
# usage: [STAGE_KEY=script] scripts/check_stage_key.sh INPUT...
# The key of a stage with these inputs must stay put when nothing changes and move with each thing it holds.
# It is taken in copies of the repository and the flow scripts, so the installed files are never touched.
set -euo pipefail

key_script=$(realpath "${STAGE_KEY:-flow/stage_key.sh}")
flow_home=$(realpath "${FLOW_HOME:?FLOW_HOME is not set}")
(( $# )) || { echo "usage: scripts/check_stage_key.sh INPUT..." >&2; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# copies
# the flow scripts are a tree of links, and a file is copied for real only before it changes.
mkdir -p "$work/repo" "$work/bin"
cp -r flow constraints scripts "$work/repo"
cp -rs "$flow_home" "$work/orfs"
cp /opt/signoff/sdc.tcl "$work/sdc.tcl"
sed -i "s|source /opt/signoff/sdc.tcl|source $work/sdc.tcl|" "$work/repo"/constraints/*.sdc
inputs=()
for input in "$@"; do
  input=$(realpath -s "$input")
  input=${input/#$flow_home/$work/orfs}
  inputs+=("${input/#$PWD/$work/repo}")
done
liberty=$(printf '%s\n' "${inputs[@]}" | grep -m1 '\.lib' || true)
[[ -n $liberty ]] || { echo "stage key check: no Liberty file among the inputs" >&2; exit 1; }

threads=4
key() {
  (cd "$work/repo" && PATH=$work/bin:$PATH FLOW_HOME=$work/orfs NUM_CORES=$threads DONT_USE_CELLS='SDF*' \
    "$key_script" "${inputs[@]}") | sha256sum
}

failed=0
first=$(key)
expect() {
  local now outcome verdict=""
  now=$(key)
  [[ $now == "$first" ]] && outcome="key kept" || outcome="key moved"
  [[ $1 == same && $now != "$first" || $1 == other && $now == "$first" ]] && { verdict="FAIL, "; failed=1; }
  echo "stage key check: $verdict$2, $outcome"
}
edit() {
  [[ -L $1 ]] && cp --remove-destination "$(readlink "$1")" "$1"
  cp "$1" "$1.kept"
  echo "# changed" >> "$1"
}
undo() {
  mv "$1.kept" "$1"
}

expect same "nothing changed"

threads=5
expect other "thread count 4 to 5"
threads=4

for file in "$work/sdc.tcl" "$work/repo/flow/common.tcl" "$work/orfs/platforms/asap7/setRC.tcl" "$liberty"; do
  edit "$file"
  expect other "${file#$work/} changed"
  undo "$file"
done

printf '#!/bin/sh\necho 00Q0\n' > "$work/bin/openroad"
chmod +x "$work/bin/openroad"
expect other "openroad version 00Q0"
rm "$work/bin/openroad"

expect same "every change undone"
(( failed == 0 )) && echo "stage key check: PASS"
exit $failed
