#!/bin/bash
# ----------------------------------------------------------------------
# run_full_route.sh
# Full detailed route with the trunk held
# ----------------------------------------------------------------------

top=${TRUNK_WORK:?set TRUNK_WORK to the work folder}
scripts=$(cd "$(dirname "$0")" && pwd)
echo "run_full_route: begins $(date +%H:%M:%S)"
begin=$(date +%s)
TRUNK_IN=$top/results/group_5.odb TRUNK_OUT=$top/results/5_2_route_trunk.odb \
  TRUNK_REPORT=$top/reports/5_route_drc.rpt TRUNK_MAZE=$top/results/maze.log \
  TRUNK_END_ITERATION=30 \
  TRUNK_ROUTE_AGAIN="clock_region_clk_79_net clock_region_aclk_47_net clock_top_aclk_r00_net" \
  taskset -c 0-3 openroad -no_splash -threads 4 -exit $scripts/trunk_full_route.tcl \
  > $top/logs/full_route.log 2>&1
echo "run_full_route: ended status $? after $(( $(date +%s) - begin )) s"
