#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# report_excerpts.sh : short excerpts of a whole run's reports, for runs/
# ---------------------------------------------------------------------------
# Usage: scripts/report_excerpts.sh BUILD RUN_NAME COMMIT > runs/RUN_reports.txt
# BUILD is the build folder of the run (flow/, signoff/ and signoff_whole.log
# inside). Every section must be found: a missing report stops the script
# with an error, so an excerpt file is never written with a section left out.
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 BUILD RUN_NAME COMMIT" >&2
    exit 2
fi
build=$1
run=$2
commit=$3
flow=$build/flow

need() {
    for file in "$@"; do
        [ -s "$file" ] || { echo "report_excerpts: $file is missing or empty" >&2; exit 1; }
    done
}

section() {
    echo
    echo "== $1"
}

# grep that fails when nothing matches, so that an unparsed report stops the script
must_grep() {
    local out
    out=$(grep "$@") || { echo "report_excerpts: no line matches '$*'" >&2; exit 1; }
    printf '%s\n' "$out"
}

need "$flow/reports/final.txt" "$flow/logs/slew.log" "$flow/logs/global_route.log" \
     "$flow/reports/spare_cells.txt" "$flow/reports/clock_wire.txt" "$flow/reports/clock_skew.txt" \
     "$flow/reports/clock_slew.txt" "$flow/logs/cts.log" "$build/signoff_whole.log" "$flow/reports/final_worst.txt"

echo "Report excerpts of $run (commit $commit), written by scripts/report_excerpts.sh"

section "stage times (flow/logs/*.time, in the order of the run)"
for stage in grade synth floorplan scan pdn global_place place stitch cts global_route route slew eco \
             finish gds handoff; do
    need "$flow/logs/$stage.time"
    cat "$flow/logs/$stage.time"
done

section "flow/reports/final.txt"
cat "$flow/reports/final.txt"

section "flow/reports/final_worst.txt (first five paths)"
head -6 "$flow/reports/final_worst.txt"

section "flow/logs/cts.log (transition on clock paths after the tree)"
must_grep -E "^clock transition" "$flow/logs/cts.log"

# The stage's log holds the output of each of its steps, which run as sessions of their own.
section "flow/logs/global_route.log (stage summary lines, every step)"
must_grep -E "^setup WNS \(ps\)|^hold WNS FF|pins over the transition cap|^transition (round|repeaters|clock)|^[a-z_ ]+ +[0-9]+ s$" \
    "$flow/logs/global_route.log"

section "flow/logs/slew.log (summary lines of the transition repair stage)"
must_grep -E "pins over the transition cap|drivers over|buffers inserted|nets routed again|nets with a changed|access point|^pass [0-9]|^extraction|^[a-z_ 0-9]+ +[0-9]+ s$" "$flow/logs/slew.log"

section "flow/logs/eco.log (summary lines)"
need "$flow/logs/eco.log"
must_grep -E "round|swaps|no repair needed|setup WNS \(ps\)|hold WNS FF" "$flow/logs/eco.log"

section "flow/reports/spare_cells.txt"
cat "$flow/reports/spare_cells.txt"

section "flow/reports/clock_wire.txt"
cat "$flow/reports/clock_wire.txt"

section "flow/reports/clock_slew.txt (transition on clock paths against the clock-path cap)"
cat "$flow/reports/clock_slew.txt"

section "flow/reports/clock_skew.txt (first lines)"
head -16 "$flow/reports/clock_skew.txt"

section "signoff whole run, verdict lines"
must_grep -E "^(PASS|FAIL|N/A|OPEN|SKIP) |SIGNOFF " "$build/signoff_whole.log"
