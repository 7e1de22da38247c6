#!/usr/bin/env bash
# hand-off views of dsc_top, written to build/views
# usage: scripts/write_views.sh [--trial [ODB]]
# A placed-only trial reads ODB, or else the newest of 4_cts.odb and 3_stitch.odb, and writes no GDS.
set -euo pipefail
cd "$(dirname "$0")/.."

flow=build/flow
views=build/views
sdc=constraints/dsc_func.sdc
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
tech_lef=$kit/lef/asap7_tech_1x_201209.lef
openroad="openroad -no_init -exit -threads ${NUM_CORES:-4}"

fail() {
  echo "write_views: $*" >&2
  exit 1
}

# inputs
trial=0
odb=$flow/6_final.odb
gds=$flow/6_final.gds
if [[ ${1:-} == --trial ]]; then
  trial=1
  odb=${2:-}
  if [[ -z $odb ]]; then
    for stage in 4_cts 3_stitch; do
      [[ -f $flow/$stage.odb ]] && { odb=$flow/$stage.odb; break; }
    done
    [[ -n $odb ]] || fail "no placed database ($flow/4_cts.odb or $flow/3_stitch.odb) for a trial"
  fi
elif (( $# )); then
  fail "usage: scripts/write_views.sh [--trial [ODB]]"
fi
[[ -f $odb ]] || fail "$odb is missing (scripts/write_views.sh --trial writes views from the placed database)"
(( trial )) || [[ -f $gds ]] || fail "$gds is missing"
for file in $sdc $tech_lef; do
  [[ -f $file ]] || fail "$file is missing"
done

rm -rf "$views"
mkdir -p "$views/work" "$views/logs"
summary=$views/views.log
echo "database: $odb" > "$summary"

# timing SDC
# write_timing_model counts the clock port's driving cell into every arc, so the copy that the models are
# written from has no set_driving_cell.
grep -qE '^\s*set_driving_cell.*\\\s*$' $sdc && fail "$sdc continues a set_driving_cell line, which can't be removed alone"
removed=$(grep -cE '^\s*set_driving_cell\b' $sdc || true)
grep -vE '^\s*set_driving_cell\b' $sdc > "$views/work/dsc_func_views.sdc"
echo "constraints: $sdc less $removed set_driving_cell line(s)" >> "$summary"

run_part() {
  local part=$1 log=$views/logs/$1.log
  echo "views $part: log in $log"
  CORNER=$part VIEWS_ODB=$odb $openroad flow/views.tcl > "$log" 2>&1 || { tail -20 "$log"; fail "$part failed"; }
  grep -q "STAGE DONE: views $part" "$log" || { tail -20 "$log"; fail "$part stopped early"; }
}

# abstract, netlist, parasitics and SDC
run_part none
grep -h '^views: ' "$views/logs/none.log" | sed 's/^views: //' >> "$summary"
python3 scripts/lef_obstructions.py "$tech_lef" "$views/work/dsc_top_raw.lef" "$views/dsc_top.lef" | tee -a "$summary"
python3 scripts/check_lef_tracks.py "$views/dsc_top.lef" | tee -a "$summary"

# timing models, one corner a session
run_part slow
run_part fast
for model in ss ff; do
  grep -q 'cell ("\?dsc_top"\?)' "$views/dsc_top_$model.lib" || fail "$views/dsc_top_$model.lib has no cell dsc_top"
done

# layout
if (( trial )); then
  echo "gds: none, placed-only trial" >> "$summary"
else
  cp "$gds" "$views/dsc_top.gds"
  echo "gds: copy of $gds" >> "$summary"
fi

for file in dsc_top.lef dsc_top.v dsc_top.sdc dsc_top_ss.lib dsc_top_ff.lib; do
  [[ -s $views/$file ]] || fail "$views/$file was not written"
done
if grep -q '^parasitics extracted' "$summary"; then
  [[ -s $views/dsc_top.spef ]] || fail "$views/dsc_top.spef was not written"
fi
cat "$summary"
