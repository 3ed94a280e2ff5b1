#!/bin/bash
# ----------------------------------------------------------------------
# run_third_try.sh
# Restore stage with a third, wide try
# ----------------------------------------------------------------------

# Usage: run_third_try.sh ECO.odb WORK_FOLDER THREADS
# The flow's trunk scripts are copied to the work folder with the tries of
# a restore raised from 2 to 3, so that a net still beyond pin access
# after two tries gets the wide windows of a route; the flow stays as it
# is. TRUNK_LIBS as for the restore stage.
set -euo pipefail
input=$(realpath "$1")
work=$(realpath -m "$2")
threads=$3
flow=$(cd "$(dirname "$0")/../../.." && pwd)

mkdir -p "$work/flow" "$work/logs" "$work/reports" "$work/results"
cp -r "$flow/trunk" "$flow/rules" "$work/flow/"
grep -q '^  set max_tries 2$' "$work/flow/trunk/trunk_group.tcl" \
  || { echo "run_third_try: no restore setting of max_tries in trunk_group.tcl"; exit 1; }
sed -i 's/^  set max_tries 2$/  set max_tries 3/' "$work/flow/trunk/trunk_group.tcl"

TRUNK_THREADS=$threads "$work/flow/trunk/trunk_route.sh" "$input" "$work/results/5_5_restore.odb" \
  "$work/logs" "$work/reports" restore
