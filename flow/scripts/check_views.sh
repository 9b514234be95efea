#!/usr/bin/env bash
# Reads the hand-off views back in OpenSTA and compares them with the flow:
#   check_views.sh VIEWS RESULTS REPORTS
# with ITD_SS_LIBS and ITD_FF_LIBS naming the kit's Liberty of each corner.
set -euo pipefail

views=$1
results=$2
reports=$3
here=$(cd "$(dirname "$0")" && pwd)
sdc=$(cd "$here/../sdc" && pwd)
mkdir -p "$reports"
rm -f "$reports"/*.tsv

# the flow's SDC is read in openroad from the database, the hand-off views in OpenSTA
read_back() {
  local table=$1 corner=$2 tool=$3
  shift 3
  local libs="ITD_${corner^^}_LIBS"
  if ! env ITD_LIBS="${!libs}" ITD_TABLE="$reports/$table.tsv" "$@" \
      $tool -no_init -no_splash -threads 1 -exit "$here/views_timing.tcl" >"$reports/$table.log" 2>&1; then
    echo "views check: $table stopped, see $reports/$table.log"
    return 1
  fi
}

# four sessions at a time, one thread each
status=0
running=0
start() {
  read_back "$@" &
  running=$((running + 1))
  if [ "$running" -ge 4 ]; then
    wait -n || status=1
    running=$((running - 1))
  fi
}

for corner in ss ff; do
  for mode in func shift; do
    start "flat_${mode}_${corner}_flow" $corner openroad ITD_SDC_KIND=flow ITD_SDC="$sdc/itd_$mode.sdc" \
      ITD_DB="$results/6_final.odb" ITD_SPEF="$results/6_final.spef"
    start "flat_${mode}_${corner}_handoff" $corner sta ITD_SDC_KIND=handoff ITD_SDC="$views/itd_${mode}_$corner.sdc" \
      ITD_NETLIST="$views/itd.v" ITD_SPEF="$views/itd.spef"
  done
  start "model_func_${corner}" $corner sta ITD_SDC_KIND=handoff ITD_SDC="$views/itd_func_$corner.sdc" \
    ITD_NETLIST="$views/itd.v" ITD_MODEL="$views/itd_$corner.lib" ITD_MODEL_MIN="$views/itd_${corner}_min.lib"
done
while [ "$running" -gt 0 ]; do
  wait -n || status=1
  running=$((running - 1))
done

python3 "$here/compare_views.py" "$reports" || status=1
exit $status
