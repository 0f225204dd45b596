# ---------------------------------------------------------------------------
# handoff_shift_unconstrained.sh : shift constraints without scan_out[0]
# ---------------------------------------------------------------------------
# breaks: constraints_shift

view=$1/tag_enforcer_shift.sdc
grep -v 'get_ports {scan_out\[0\]}' "$view" > "$view.broken"
mv "$view.broken" "$view"
