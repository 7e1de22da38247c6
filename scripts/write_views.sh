#!/usr/bin/env bash
# hand-off views of dsc_top
# usage: [VIEWS_ODB=build/flow/7_vt.odb] [VIEWS_GDS=ODB less .odb plus .gds] [VIEWS_DIR=build/views] scripts/write_views.sh
#        scripts/write_views.sh --trial [ODB]
# A placed-only trial reads ODB, or else the newest of 4_cts.odb and 3_stitch.odb, estimates the parasitics
# from placement and writes no GDS, SPEF or bus-loaded views.
set -euo pipefail
cd "$(dirname "$0")/.."

flow=build/flow
views=${VIEWS_DIR:-build/views}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
tech_lef=$kit/lef/asap7_tech_1x_201209.lef
openroad="openroad -no_init -exit -threads ${NUM_CORES:-4}"

fail() {
  echo "write_views: $*" >&2
  exit 1
}

# inputs
trial=0
odb=${VIEWS_ODB:-$flow/7_vt.odb}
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
gds=${VIEWS_GDS:-${odb%.odb}.gds}
[[ -f $odb ]] || fail "$odb is missing (VIEWS_ODB names another database)"
if (( ! trial )); then
  [[ -s $gds ]] || fail "$gds is missing or empty (VIEWS_GDS names another layout)"
  # every GDS stream opens with a HEADER record: length 6, type 0x0002
  [[ $(head -c 4 "$gds" | od -An -tx1 | tr -d ' \n') == 00060002 ]] || fail "$gds is not a GDS stream"
fi
for file in constraints/dsc_func.sdc constraints/dsc_shift.sdc $tech_lef; do
  [[ -f $file ]] || fail "$file is missing"
done

# the folder is emptied, so it must be one that this script wrote, and must not hold the inputs
if [[ -d $views ]] && [[ -n $(ls -A "$views") ]] && [[ ! -f $views/views.log ]]; then
  fail "$views holds files but no views.log, so it is not emptied"
fi
for input in "$odb" "$gds"; do
  [[ $(realpath -m "$input") != "$(realpath -m "$views")"/* ]] || fail "$input lies in $views, which is emptied"
done
rm -rf "$views"
mkdir -p "$views/work" "$views/logs" "$views/buses"
summary=$views/views.log
echo "database: $odb" > "$summary"

run_step() {
  local step=$1 log=$views/logs/$1.log start=$SECONDS
  echo "views $step: log in $log"
  VIEWS_STEP=$step VIEWS_ODB=$odb VIEWS_DIR=$views VIEWS_TRIAL=$trial $openroad flow/views.tcl > "$log" 2>&1 ||
    { tail -20 "$log"; fail "$step failed"; }
  grep -q "STAGE DONE: views $step" "$log" || { tail -20 "$log"; fail "$step stopped early"; }
  { grep -h '^views: ' "$log" || true; } | sed 's/^views: //' >> "$summary"
  echo "step $step: $((SECONDS - start)) s" >> "$summary"
}

# abstract, netlist and parasitics
run_step extract
python3 scripts/lef_obstructions.py "$tech_lef" "$views/work/dsc_top_raw.lef" "$views/dsc_top.lef" | tee -a "$summary"
python3 scripts/check_lef_tracks.py "$views/dsc_top.lef" "$views/work/pins.txt" | tee -a "$summary"

# constraints of each mode
run_step func
run_step shift

# timing SDC
# write_timing_model counts the clock port's driving cell into every arc, so the copy that the models are
# written from has no set_driving_cell.
sdc=$views/dsc_top_func.sdc
[[ -s $sdc ]] || fail "$sdc was not written"
grep -qE '^\s*set_driving_cell.*\\\s*$' "$sdc" && fail "$sdc continues a set_driving_cell line, which can't be removed alone"
removed=$(grep -cE '^\s*set_driving_cell\b' "$sdc" || true)
grep -vE '^\s*set_driving_cell\b' "$sdc" > "$views/work/dsc_func_views.sdc"
echo "model constraints: $sdc less $removed set_driving_cell line(s)" >> "$summary"

# timing models, one corner a session
run_step slow
run_step fast

# views with buses on the reserved M7 tracks
if (( ! trial )); then
  run_step buses
  run_step buses_slow
  run_step buses_fast
fi

# layout
if (( trial )); then
  echo "gds: none, placed-only trial" >> "$summary"
else
  start=$SECONDS
  cp "$gds" "$views/dsc_top.gds"
  echo "gds: copy of $gds" >> "$summary"
  echo "step gds: $((SECONDS - start)) s" >> "$summary"
fi

# every view promised
files="dsc_top.lef dsc_top.v dsc_top_func.sdc dsc_top_shift.sdc dsc_top_ss.lib dsc_top_ff.lib"
files+=" dsc_top_ss_early.lib dsc_top_ff_early.lib"
if (( ! trial )); then
  files+=" dsc_top.gds dsc_top_ss.spef dsc_top_ff.spef"
  files+=" buses/dsc_top_ss.lib buses/dsc_top_ff.lib buses/dsc_top_ss_early.lib buses/dsc_top_ff_early.lib"
  files+=" buses/dsc_top_ss.spef buses/dsc_top_ff.spef"
fi
for file in $files; do
  [[ -s $views/$file ]] || fail "$views/$file was not written"
  case $file in
    *.lib)
      grep -q 'cell ("\?dsc_top"\?)' "$views/$file" || fail "$views/$file has no cell dsc_top"
      grep -q 'timing_type : setup_rising' "$views/$file" || fail "$views/$file has no setup arc"
      grep -q 'timing_type : rising_edge' "$views/$file" || fail "$views/$file has no clock-to-output arc" ;;
    *.spef)
      grep -q '^\*DESIGN "dsc_top"' "$views/$file" || fail "$views/$file is not the SPEF of dsc_top" ;;
    *.sdc)
      grep -q '^create_clock -name clk ' "$views/$file" || fail "$views/$file creates no clock clk" ;;
    *.v)
      grep -q '^module dsc_top' "$views/$file" || fail "$views/$file has no module dsc_top" ;;
  esac
done
echo "views written:" >> "$summary"
for file in $files; do
  printf '  %-24s %12d bytes\n' "$file" "$(stat -c %s "$views/$file")" >> "$summary"
done
cat "$summary"
