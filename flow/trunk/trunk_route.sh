#!/bin/bash
# ----------------------------------------------------------------------
# trunk_route.sh
# Clock trunk groups routed, one session each
# ----------------------------------------------------------------------

# Usage: trunk_route.sh INPUT.odb OUTPUT.odb LOG_DIR REPORT_DIR [route|restore [STEM]]
# A restore ends with a session that routes the nets given up with every
# other net held. TRUNK_MARKERS may name a router report whose trunk nets
# are routed again too.
set -euo pipefail
input=$1
output=$2
logs=$3
reports=$4
mode=${5:-route}
scripts=$(cd "$(dirname "$0")" && pwd)
max_sessions=12
stem=${6:-$([ "$mode" = restore ] && echo 5_5_restore || echo 5_1_trunk)}

mkdir -p "$logs" "$reports"
rm -f "$output"
begin=$(date +%s)
current=$input
# Up to four finishing sessions in a restore, each taking the held trunk
# nets with markers of the last one, and the nets that got diodes, along
# with the nets still open.
finish() {
  if [ "$mode" != restore ]; then
    cp "$current" "$output"
    echo "trunk_route: $(( $(date +%s) - begin )) s"
    return
  fi
  previous=
  for round in 1 2 3 4; do
    step=$(dirname "$output")/${stem}_finish_$round.odb
    TRUNK_IN=$current TRUNK_OUT=$step TRUNK_REPORT=$reports/${stem}_finish_${round}_drc.rpt \
      TRUNK_PREVIOUS=$previous TRUNK_LEFT=$logs/${stem}_finish_${round}_left.txt TRUNK_LAST=$([ $round = 4 ] && echo 1 || echo 0) \
      TRUNK_ANTENNAS=$reports/${stem}_antennas.log TRUNK_LIBS="$TRUNK_LIBS" TRUNK_THREADS=$TRUNK_THREADS \
      ${OPENROAD:-openroad} -no_splash -threads "$TRUNK_THREADS" -exit "$scripts/trunk_finish.tcl" \
      > "$logs/${stem}_finish_$round.log" 2>&1 \
      || { echo "trunk_route: finishing session $round failed, see $logs/${stem}_finish_$round.log"; exit 1; }
    grep -h -E "FLW-971[4-9]" "$logs/${stem}_finish_$round.log" || true
    current=$step
    previous=$reports/${stem}_finish_${round}_drc.rpt
    if [ "$(cat "$logs/${stem}_finish_${round}_left.txt")" -eq 0 ]; then
      cp "$current" "$output"
      echo "trunk_route: $(( $(date +%s) - begin )) s"
      return
    fi
  done
  echo "trunk_route: router markers left after four finishing sessions, see $previous"
  exit 1
}

for session in $(seq 1 $max_sessions); do
  step=$(dirname "$output")/${stem}_$session.odb
  start=$(date +%s)
  TRUNK_IN=$current TRUNK_OUT=$step TRUNK_REPORT=$reports/${stem}_${session}_drc.rpt \
    TRUNK_LEFT=$logs/${stem}_${session}_left.txt TRUNK_LIBS="$TRUNK_LIBS" TRUNK_THREADS=$TRUNK_THREADS TRUNK_MODE=$mode \
    ${OPENROAD:-openroad} -no_splash -threads "$TRUNK_THREADS" -exit "$scripts/trunk_group.tcl" \
    > "$logs/${stem}_$session.log" 2>&1 \
    || { echo "trunk_route: session $session failed, see $logs/${stem}_$session.log"; exit 1; }
  grep -h -E "FLW-970[2-9]" "$logs/${stem}_$session.log" || true
  echo "trunk_route: session $session took $(( $(date +%s) - start )) s"
  left=$(cat "$logs/${stem}_${session}_left.txt")
  if [ -f "$step" ]; then
    current=$step
  fi
  if [ "$left" -eq 0 ]; then
    echo "trunk_route: every trunk net routed or given up after $session sessions, $(( $(date +%s) - begin )) s"
    finish
    exit 0
  fi
done

# The nets still open go to the router that follows, without windows.
echo "trunk_route: $left trunk nets still to route after $max_sessions sessions, left to the next router"
finish
