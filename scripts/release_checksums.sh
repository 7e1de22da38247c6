#!/usr/bin/env bash
# SHA-256 of the final and Vt stages' DEF and netlist, and the key of every stage, for a release record;
# a later rebuild runs it again and compares
# usage: [FLOW_DIR=build/flow] scripts/release_checksums.sh
set -euo pipefail
cd "$(dirname "$0")/.."
flow=${FLOW_DIR:-build/flow}
for file in 6_final.def 6_final.v 7_vt.def 7_vt.v; do
  [[ -s $flow/$file ]] || { echo "release_checksums: $flow/$file is missing or empty" >&2; exit 1; }
done
echo "# sha256 of the stages' outputs, written by scripts/release_checksums.sh"
(cd "$flow" && sha256sum 6_final.def 6_final.v 7_vt.def 7_vt.v)
echo "# stage keys (first 32 hex digits of the sha256 of NAME.key)"
for hash in "$flow"/*.hash; do
  printf '%s  %s\n' "$(cat "$hash")" "$(basename "$hash" .hash)"
done
