#!/bin/bash
# Detailed routing of a level's ECO (FLOW_LEVEL), up to three sessions. eco_route.tcl exits with status 3
# when the router stopped on DRT-1231 and the nets on the named pins have lost their wires.
for attempt in 1 2 3; do
  echo "eco_route: attempt $attempt"
  "$@" flow/lib/eco_route.tcl
  status=$?
  if [ $status -ne 3 ]; then
    exit $status
  fi
done
echo "eco_route: DRT-1231 after three attempts"
exit 1
