# ---------------------------------------------------------------------------
# handoff_corner_mixed.sh : FF model with the slow clock to output
# ---------------------------------------------------------------------------
# breaks: corner_order

# The slow model under the fast library's name, as a session with both
# corners loaded would write it.
sed 's/tag_enforcer_SS_aged/tag_enforcer_FF/' "$1/tag_enforcer_SS_aged.lib" > "$1/tag_enforcer_FF.lib.broken"
mv "$1/tag_enforcer_FF.lib.broken" "$1/tag_enforcer_FF.lib"
