# expect: FAIL handoff parasitics: .* is older than
# The report predates the DEF, as when the layout was written again after the sign-off.
touch -d "@$(( $(stat -c %Y "$LAYOUT_DEF") - 60 ))" report.json
