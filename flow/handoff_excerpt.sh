#!/bin/sh
# Write the first lines of each hand-off view, for runs/handoff_views.txt (make handoff-excerpt).
# Usage: flow/handoff_excerpt.sh HANDOFF_DIR RUNS_TEXT
set -e
dir=$1
echo "Headers of the hand-off views built by make jabiru_afd-handoff, the first lines of each file, written by"
echo "flow/handoff_excerpt.sh (make handoff-excerpt) from $RUNS_TEXT."
for level in jabiru_afd afd_lane afd_fairshare; do
  echo; echo "== $level.lef"
  grep -n "^MACRO" "$dir/$level.lef"
  grep -m 1 "^  SIZE" "$dir/$level.lef"
  echo "pins: $(grep -c '^  PIN' "$dir/$level.lef")"
done
for corner in SS TT FF; do
  echo; echo "== jabiru_afd_$corner.lib"
  grep -m 6 -E '^library|^  time_unit|^  nom_|^  cell \(' "$dir/jabiru_afd_$corner.lib"
done
for level in jabiru_afd afd_lane afd_fairshare; do
  echo; echo "== $level.v"
  grep -m 1 "^module" "$dir/$level.v"
done
for level in jabiru_afd afd_lane afd_fairshare; do
  echo; echo "== $level.spef"
  grep -m 5 -E "^\*(SPEF|DESIGN|DESIGN_FLOW|T_UNIT|C_UNIT) " "$dir/$level.spef"
done
for level in jabiru_afd afd_lane afd_fairshare; do
  for mode in func shift; do
    echo; echo "== $level.$mode.sdc"
    echo "$(grep -c '' "$dir/$level.$mode.sdc") lines, $(grep -c '^create_clock\|^create_generated_clock' "$dir/$level.$mode.sdc") clock definitions"
  done
done
echo; echo "== jabiru_afd.gds"
echo "$(wc -c < "$dir/jabiru_afd.gds") bytes"
