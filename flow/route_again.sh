#!/bin/bash
# Runs an ECO stage, and again, up to three times in all, while its detailed
# route stops on DRT-1231 and names more nets to take up first
# (see flow/route_access.tcl)
# Usage: ROUTE_ACCESS_NETS=FILE flow/route_again.sh COMMAND...
set -o pipefail

rm -f "$ROUTE_ACCESS_NETS"
for attempt in 1 2 3; do
  before=0
  if [ -f "$ROUTE_ACCESS_NETS" ]; then
    before=$(wc -l < "$ROUTE_ACCESS_NETS")
  fi
  "$@" && exit 0
  status=$?
  after=0
  if [ -f "$ROUTE_ACCESS_NETS" ]; then
    after=$(wc -l < "$ROUTE_ACCESS_NETS")
  fi
  if [ "$after" -le "$before" ]; then
    exit $status
  fi
  echo "route_again: DRT-1231 in attempt $attempt, $after nets to take up before the route"
done
exit $status
