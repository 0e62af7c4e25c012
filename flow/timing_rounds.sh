#!/bin/bash
# Timing rounds of an ECO level: sign-off's parasitics of the routed result, then
# flow/eco_timing.tcl on them, until a round finds the targets met in both the
# func and the shift mode. The last round only measures.
# Usage: flow/timing_rounds.sh ROUNDS LOG_PREFIX SIGNOFF_OUT SIGNOFF_ARGS...
# TIMING_* variables go to flow/eco_timing.tcl; TIMING_THREADS sets its threads,
# and ROUNDS_AFTER, when set, runs after each round that changed the database.
set -eo pipefail

rounds=$1
log_prefix=$2
signoff_out=$3
shift 3

for round in $(seq 1 "$rounds"); do
  signoff run "$@" --only parasitics -j 4 --out "$signoff_out"
  repair=1
  if [ "$round" = "$rounds" ]; then
    repair=0
  fi
  TIMING_PARASITICS=$signoff_out/parasitics TIMING_REPAIR=$repair ROUTE_ACCESS_NETS="$TIMING_RESULTS/access_nets.txt" \
    flow/route_again.sh openroad -no_init -threads "$TIMING_THREADS" -exit -log "${log_prefix}_$round.log" flow/eco_timing.tcl
  status=$(cat "$TIMING_RESULTS/timing_pass.status")
  echo "timing round $round of $rounds: $status"
  if [ "$status" != repaired ]; then
    break
  fi
  if [ -n "$ROUNDS_AFTER" ]; then
    bash -c "$ROUNDS_AFTER"
  fi
  # The next round's extraction reads 6_final.odb, which ORFS's final report
  # writes again once the rounds are over
  cp "$TIMING_RESULTS/6_1_fill.odb" "$TIMING_RESULTS/6_final.odb"
done
