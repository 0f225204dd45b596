# ---------------------------------------------------------------------------
# handoff_gds_truncated.sh : layout stream cut off halfway
# ---------------------------------------------------------------------------
# breaks: gds

view=$1/tag_enforcer.gds
head -c $(($(stat -L -c %s "$view") / 2)) "$view" > "$view.broken"
mv "$view.broken" "$view"
