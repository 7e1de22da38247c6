#!/usr/bin/env bash
# timing of dsc_top with buses on the reserved M7 tracks
# usage: [ODB=build/flow/6_final.odb] [R14_DIR=build/reserved_tracks] scripts/reserved_track_timing.sh
set -euo pipefail
cd "$(dirname "$0")/.."

export R14_DIR=${R14_DIR:-build/reserved_tracks}
logs=$R14_DIR/logs
openroad="openroad -no_init -exit -threads ${NUM_CORES:-4}"
mkdir -p $logs

for step in plain buses slow fast; do
  echo "reserved_track_timing $step: log in $logs/$step.log"
  if ! STEP=$step $openroad scripts/reserved_track_timing.tcl > $logs/$step.log 2>&1; then
    tail -5 $logs/$step.log
    echo "reserved_track_timing: $step failed"
    exit 1
  fi
done

# the report fails on negative slack too
status=0
STEP=report $openroad scripts/reserved_track_timing.tcl > $logs/report.log 2>&1 || status=$?
grep -e '^FIGURE ' -e '^reserved_track_timing' -e '^STAGE FAIL' -e '^Error' $logs/report.log || true
exit $status
