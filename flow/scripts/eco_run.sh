#!/bin/bash
# ----------------------------------------------------------------------------
# eco_run.sh - the ECO stage under a time limit and a divergence stop
# ----------------------------------------------------------------------------
# Usage: eco_run.sh BUILD_DIR SECONDS COMMAND...
# Runs COMMAND (the ECO stage, flow/scripts/eco.tcl). When it reaches the time limit, or when the
# router reports more than ECO_VIOLATION_LIMIT violations in any batch of workers, the routed block
# is kept as the stage's output, as eco.tcl does itself when its reroute fails, and the reason is
# written to the stage's report. Any other failure is the stage's failure.
# The router's first pass from guides reads about 64,000 at its end (run R27's detailed routing);
# the collapsed reroutes of runs R24, R26 and R28's first try read 920,000 to 2,200,000 in their
# first batch, with memory rising past 34 GB.
build=$1; limit=$2; shift 2
violation_limit=${ECO_VIOLATION_LIMIT:-300000}
# The stage writes eco/twins.odb, the routed block with its LVT twins alone (no wire changed), before
# its delay cells go in; that block is kept rather than the detailed router's where it was written.
rm -f "$build/eco/twins.odb"
output=$(mktemp)
timeout --signal=TERM --kill-after=60 "$limit" "$@" > "$output" 2>&1 &
pid=$!
watch=0
while IFS= read -r line; do
    printf '%s\n' "$line"
    if [[ $line =~ Completing\ [0-9]+%\ with\ ([0-9]+)\ violations ]] && [ "${BASH_REMATCH[1]}" -gt "$violation_limit" ]; then
        echo "eco: router diverging, ${BASH_REMATCH[1]} violations over $violation_limit"
        kill -TERM $pid
        watch=3
        break
    fi
done < <(tail -n +1 -f --pid=$pid "$output")
wait $pid
run=$?
rm -f "$output"
status=("$run" "$watch")
if [ "${status[1]}" -eq 3 ]; then
    reason="the router diverged (over $violation_limit violations in a batch)"
elif [ "${status[0]}" -eq 124 ] || [ "${status[0]}" -eq 137 ]; then
    reason="the ECO stage reached its limit of $limit s"
else
    exit "${status[0]}"
fi
source_db=$build/detail_route.odb
if [ -f "$build/eco/twins.odb" ]; then
    source_db=$build/eco/twins.odb
    reason="$reason; kept with its LVT twins"
fi
echo "eco: routed block kept: $reason"
cp -f "$source_db" "$build/eco.odb" || exit 1
cp -f "$build/reports/detail_route.drc.rpt" "$build/reports/eco.drc.rpt" || exit 1
touch "$build/eco.odb"
printf 'stage            eco\neco_routed       no (%s)\n' "$reason" > "$build/reports/eco.rpt"
