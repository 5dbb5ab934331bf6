#!/bin/bash
# ----------------------------------------------------------------------------
# eco_run.sh - the ECO stage under a time limit
# ----------------------------------------------------------------------------
# Usage: eco_run.sh BUILD_DIR SECONDS COMMAND...
# Runs COMMAND (the ECO stage, flow/scripts/eco.tcl). When it reaches the limit, the routed block
# is kept as the stage's output, as eco.tcl does itself when its reroute fails, and the reason is
# written to the stage's report. Any other failure is the stage's failure.
build=$1; limit=$2; shift 2
timeout --signal=TERM --kill-after=60 "$limit" "$@"
status=$?
if [ "$status" -ne 124 ] && [ "$status" -ne 137 ]; then
    exit "$status"
fi
reason="the ECO stage reached its limit of $limit s"
echo "eco: routed block kept: $reason"
cp -f "$build/detail_route.odb" "$build/eco.odb" || exit 1
cp -f "$build/reports/detail_route.drc.rpt" "$build/reports/eco.drc.rpt" || exit 1
touch "$build/eco.odb"
printf 'stage            eco\neco_routed       no (%s)\n' "$reason" > "$build/reports/eco.rpt"
