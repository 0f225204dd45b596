#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_handoff.sh : reads every hand-off view back with its tool
# ---------------------------------------------------------------------------
# Usage: check_handoff.sh HANDOFF_DIR   (FLOW_HOME, GRADE_SETTINGS, PYTHON_EXE set)
set -uo pipefail
cd "$(dirname "$0")/.."

if [ "$#" -ne 1 ] || [ ! -d "$1" ]; then
  echo "usage: check_handoff.sh HANDOFF_DIR"
  exit 2
fi
export HANDOFF_DIR=$(realpath "$1")
export HANDOFF_WORK=$(mktemp -d)
trap 'rm -rf "$HANDOFF_WORK"' EXIT
for variable in FLOW_HOME GRADE_SETTINGS PYTHON_EXE; do
  [ -n "${!variable:-}" ] || { echo "HANDOFF CHECK FAIL: $variable is not set"; exit 1; }
done

openroad_session() { timeout 600 openroad -no_init -no_splash -threads 1 -exit scripts/check_handoff.tcl; }
sta_session()      { timeout 600 sta -no_splash -exit scripts/check_handoff.tcl; }

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
views=(tag_enforcer.gds tag_enforcer.lef tag_enforcer_SS_aged.lib tag_enforcer_TT.lib tag_enforcer_FF.lib
       tag_enforcer.v tag_enforcer_pg.v tag_enforcer_physical.v tag_enforcer.spef
       tag_enforcer_func.sdc tag_enforcer_shift.sdc tag_enforcer_spares.txt MANIFEST.txt)
absent=()
for view in "${views[@]}"; do
  [ -s "$HANDOFF_DIR/$view" ] || absent+=("$view")
done
if [ "${#absent[@]}" -gt 0 ]; then
  printf '%-5s %-26s %s\n' FAIL files "missing or empty: ${absent[*]}"
  echo "HANDOFF CHECK FAIL"
  exit 1
fi
printf '%-5s %-26s %s\n' PASS files "${#views[@]} views present"

# ---------------------------------------------------------------------------
# Sessions, four at a time
# ---------------------------------------------------------------------------
sessions=(abstract netlist_pg netlist_physical model_SS_aged model_TT model_FF constraints_func constraints_shift)
run_session() {
  local name=$1
  case $name in
    abstract)      HANDOFF_CHECK=abstract openroad_session ;;
    netlist_*)     HANDOFF_CHECK=netlist HANDOFF_NETLIST=tag_enforcer_${name#netlist_}.v openroad_session ;;
    model_*)       HANDOFF_CHECK=model HANDOFF_CORNER=${name#model_} openroad_session ;;
    constraints_*) HANDOFF_CHECK=constraints HANDOFF_MODE=${name#constraints_} sta_session ;;
  esac > "$HANDOFF_WORK/$name.log" 2>&1
  echo $? > "$HANDOFF_WORK/$name.status"
}

for name in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n; done
  run_session "$name" &
done
wait

# The GDS's cells are counted against the netlist with every cell.
instances=$(sed -n 's/^FIGURE instances tag_enforcer_physical.v //p' "$HANDOFF_WORK/netlist_physical.log")
timeout 600 "$PYTHON_EXE" scripts/check_handoff_gds.py "$HANDOFF_DIR" "${instances:-0}" > "$HANDOFF_WORK/gds.log" 2>&1
echo $? > "$HANDOFF_WORK/gds.status"
sessions+=(gds)

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------
# A session passes only with exit status 0, its own VIEW PASS line and no
# FAIL line, so that a crash or a time-out fails it.
failed=0
for name in "${sessions[@]}"; do
  log=$HANDOFF_WORK/$name.log
  echo "--- $name"
  grep -E '^(PASS|FAIL) ' "$log" | sed 's/^/  /'
  if [ "$(cat "$HANDOFF_WORK/$name.status")" != 0 ] || ! grep -q '^VIEW PASS$' "$log" || grep -q '^FAIL ' "$log"; then
    failed=$((failed + 1))
    echo "  session $name failed (exit $(cat "$HANDOFF_WORK/$name.status")); its log ends:"
    grep -v -E 'STA-1212|Warning 1212|ODB-0394' "$log" | tail -15 | sed 's/^/    /'
  fi
done

# A model written with another corner loaded takes that corner's clock to
# output, so the three must fall from SS_aged to FF.
figure() { sed -n "s/^FIGURE clock_to_output $1 //p" "$HANDOFF_WORK/model_$1.log"; }
slow=$(figure SS_aged)
typical=$(figure TT)
fast=$(figure FF)
echo "--- corners"
if [ -n "$slow" ] && [ -n "$typical" ] && [ -n "$fast" ] \
    && awk -v s="$slow" -v t="$typical" -v f="$fast" 'BEGIN { exit !(s > t && t > f) }'; then
  printf '  %-5s %-26s %s\n' PASS corner_order "clk to out_valid $slow, $typical, $fast ps at SS_aged, TT, FF"
else
  printf '  %-5s %-26s %s\n' FAIL corner_order "clk to out_valid '$slow', '$typical', '$fast' ps at SS_aged, TT, FF"
  failed=$((failed + 1))
fi

if [ "$failed" -gt 0 ]; then
  echo "HANDOFF CHECK FAIL ($failed)"
  exit 1
fi
echo "HANDOFF CHECK PASS"
