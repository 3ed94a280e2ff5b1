#!/bin/bash
# ----------------------------------------------------------------------
# run_groups.sh
# Trunk groups routed, one process each
# ----------------------------------------------------------------------

# Arguments: last start time (HH:MM) after which no group is begun.
set -u
top=${TRUNK_WORK:?set TRUNK_WORK to the work folder}
scripts=$(cd "$(dirname "$0")" && pwd)
last_start=${1:-15:00}
input=$top/in/5_1_grt.odb
run=1
while true; do
  now=$(date +%H:%M)
  if [[ "$now" > "$last_start" ]]; then
    echo "run_groups: $now is past $last_start, no further group begun"
    break
  fi
  output=$top/results/group_$run.odb
  echo "run_groups: run $run begins $(date +%H:%M:%S)"
  begin=$(date +%s)
  TRUNK_IN=$input TRUNK_OUT=$output TRUNK_REPORT=$top/reports/group_${run}_drc.rpt \
    TRUNK_LEFT=$top/results/group_${run}_left.txt \
    taskset -c 0-3 openroad -no_splash -threads 4 -exit $scripts/trunk_group.tcl \
    > $top/logs/group_$run.log 2>&1
  status=$?
  echo "run_groups: run $run ended status $status after $(( $(date +%s) - begin )) s"
  grep -h "FLW-96" $top/logs/group_$run.log
  if [ $status -ne 0 ]; then
    break
  fi
  left=$(cat $top/results/group_${run}_left.txt)
  if [ -f $output ]; then
    input=$output
    ln -sf group_$run.odb $top/results/trunk_routed.odb
  fi
  if [ "$left" -eq 0 ]; then
    echo "run_groups: no trunk net left"
    break
  fi
  run=$((run + 1))
done
