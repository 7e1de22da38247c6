#!/usr/bin/env bash
# usage: NUM_CORES=N DONT_USE_CELLS='...' flow/stage_key.sh FILE...
# prints what a stage's key is made of, one line each
set -euo pipefail

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
[[ -d $kit ]] || { echo "stage key: no ASAP7 platform in $FLOW_HOME" >&2; exit 1; }
: "${NUM_CORES:?NUM_CORES is not set}"

# repository scripts and constraints, platform files and absolute sources that a script names outside comments
named() {
  local text
  text=$(sed '/^[[:space:]]*#/d' "$1")
  {
    grep -oE '(flow|scripts|constraints)/[A-Za-z0-9_.-]+\.(tcl|sdc|sh|py)' <<< "$text"
    grep -oE '\$\{?(platform|kit)\}?/[A-Za-z0-9_./-]+' <<< "$text" | sed -E "s|^[^/]+|$kit|"
    grep -oE '(\$::env\(FLOW_HOME\)|\$\(FLOW_HOME\)|\$\{?FLOW_HOME\}?)/[A-Za-z0-9_./-]+' <<< "$text" | sed -E "s|^[^/]+|$FLOW_HOME|"
    sed -nE 's/^[[:space:]]*source[[:space:]]+(\/[^[:space:];]+).*/\1/p' <<< "$text"
  } || true
}

for file in "$@"; do
  [[ -f $file ]] || { echo "stage key: no input $file" >&2; exit 1; }
done

# inputs and what they name, to any depth
# a name built from a variable (a Liberty file per flavour) matches no file and is skipped, so the kit's
# Liberty and LEF files are listed by the stages themselves.
declare -A seen=()
files=()
queue=("$@")
while (( ${#queue[@]} )); do
  file=${queue[0]}
  queue=("${queue[@]:1}")
  [[ -n ${seen[$file]:-} ]] && continue
  seen[$file]=1
  files+=("$file")
  case $file in
    *.tcl|*.sdc|*.sh|*.py|*.mk)
      for name in $(named "$file"); do
        [[ -f $name && -z ${seen[$name]:-} ]] && queue+=("$name")
      done ;;
  esac
done
sha256sum "${files[@]}"

echo "threads $NUM_CORES"
echo "dont_use ${DONT_USE_CELLS:-}"

# tools
echo "openroad $(openroad -version)"
yosys -V
klayout -v 2> /dev/null || echo "klayout missing"

# the kit's files are hashed above by content, which also stands for the flow scripts when they are no checkout
if commit=$(git -C "$FLOW_HOME" rev-parse HEAD 2> /dev/null); then
  echo "flow scripts $commit $(git -C "$FLOW_HOME" status --porcelain | sha256sum | cut -c1-16)"
else
  echo "flow scripts: no checkout"
fi
