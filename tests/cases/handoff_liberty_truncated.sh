# ---------------------------------------------------------------------------
# handoff_liberty_truncated.sh : TT model cut off halfway
# ---------------------------------------------------------------------------
# breaks: model_TT

view=$1/tag_enforcer_TT.lib
head -c $(($(stat -L -c %s "$view") / 2)) "$view" > "$view.broken"
mv "$view.broken" "$view"
