#!/bin/bash
# ----------------------------------------------------------------------------
# report_excerpts.sh - short excerpts of the own checks' reports of one run, for runs/
# ----------------------------------------------------------------------------
# Usage: scripts/report_excerpts.sh RUN COMMIT [CHECK_DIR] > runs/RUN_reports.txt
# Writes the result lines of every own check (summary.txt), the Vt mix report, the head of each
# clock-tree report and the SLVT check's line, as the run's build/checks holds them. A report that
# is missing is named as missing and makes the script exit non-zero.
set -u
run=$1; commit=$2; dir=${3:-build/checks}
status=0
echo "# Excerpts of the own checks' reports of run $run (commit $commit),"
echo "# written by scripts/report_excerpts.sh from $dir. Generated file: do not edit."
section() {
    local title=$1 file=$2 lines=$3
    echo
    echo "== $title ($(basename "$file"))"
    if [ -s "$file" ]; then
        head -n "$lines" "$file"
    else
        echo "MISSING: $file"
        status=1
    fi
}
section "own checks, result lines" "$dir/summary.txt" 20
section "Vt mix" "$dir/vt_mix.rpt" 40
for corner in SS TT FF; do
    section "clock tree at $corner" "$dir/clock_tree_$corner.rpt" 30
done
echo
echo "== SLVT check of the GDS (slvt-gds.log)"
if grep -h '^CHECK ' "$dir/slvt-gds.log" 2>/dev/null; then :; else echo "MISSING: $dir/slvt-gds.log"; status=1; fi
exit $status
