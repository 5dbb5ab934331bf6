#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_run_test.sh - flow/scripts/eco_run.sh on stand-in commands
# ----------------------------------------------------------------------------
# Four cases: a router log that diverges (the run is stopped at once and the routed block kept),
# a run past its time limit (kept), a failing run (its status passes through, nothing kept) and a
# run that ends well (its status passes through). Prints "eco_run: N of 4 cases pass".
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
runner=${ECO_RUNNER:-$here/../../flow/scripts/eco_run.sh}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/reports"
echo routed > "$work/detail_route.odb"
echo "violation type: Short" > "$work/reports/detail_route.drc.rpt"

# A stand-in router: prints one batch line with the given count, then ticks for 20 s.
cat > "$work/router.sh" <<'ROUTER'
#!/usr/bin/env bash
echo "    Completing 30% with $1 violations."
for i in $(seq 1 20); do sleep 1; echo "tick $i"; done
ROUTER
chmod +x "$work/router.sh"

passed=0
reset() { rm -f "$work/eco.odb" "$work/reports/eco.rpt" "$work/reports/eco.drc.rpt"; }
kept() { cmp -s "$work/eco.odb" "$work/detail_route.odb" && grep -q "eco_routed       no ($1" "$work/reports/eco.rpt"; }

reset; start=$SECONDS
bash "$runner" "$work" 100 "$work/router.sh" 2195473 > "$work/diverge.log" 2>&1; status=$?
if [ $status -eq 0 ] && kept "the router diverged" && [ $((SECONDS - start)) -lt 10 ] && ! grep -q "tick 5" "$work/diverge.log"; then
    passed=$((passed + 1)); echo "PASS diverging router stopped and routed block kept"
else echo "FAIL diverging router (status $status, $((SECONDS - start)) s)"; fi

reset
bash "$runner" "$work" 2 sleep 10 > "$work/limit.log" 2>&1; status=$?
if [ $status -eq 0 ] && kept "the ECO stage reached its limit of 2 s"; then
    passed=$((passed + 1)); echo "PASS time limit keeps the routed block"
else echo "FAIL time limit (status $status)"; fi

reset
bash "$runner" "$work" 100 bash -c 'echo "Completing 30% with 12006 violations."; exit 4' > "$work/fail.log" 2>&1; status=$?
if [ $status -eq 4 ] && [ ! -e "$work/eco.odb" ] && grep -q "12006" "$work/fail.log"; then
    passed=$((passed + 1)); echo "PASS failure passes through"
else echo "FAIL failure pass-through (status $status)"; fi

reset
bash "$runner" "$work" 100 bash -c 'echo "Completing 100% with 6 violations."; exit 0' > "$work/good.log" 2>&1; status=$?
if [ $status -eq 0 ] && [ ! -e "$work/eco.odb" ] && grep -q "with 6 violations" "$work/good.log"; then
    passed=$((passed + 1)); echo "PASS good run passes through"
else echo "FAIL good run (status $status)"; fi

echo "eco_run: $passed of 4 cases pass"
[ $passed -eq 4 ]
