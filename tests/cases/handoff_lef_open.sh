# ---------------------------------------------------------------------------
# handoff_lef_open.sh : abstract without its M3 obstruction
# ---------------------------------------------------------------------------
# breaks: obstructions

view=$1/tag_enforcer.lef
awk '/^    LAYER M3 ;$/ && obstruction { skip = 2 } /^  OBS$/ { obstruction = 1 } skip { skip--; next } { print }' \
    "$view" > "$view.broken"
mv "$view.broken" "$view"
