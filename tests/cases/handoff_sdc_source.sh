# ---------------------------------------------------------------------------
# handoff_sdc_source.sh : func constraints sourcing a file outside
# ---------------------------------------------------------------------------
# breaks: self_contained

view=$1/tag_enforcer_func.sdc
{ echo "source /opt/signoff/sdc.tcl"; cat "$view"; } > "$view.broken"
mv "$view.broken" "$view"
