# expect: FAIL handoff parasitics: .* holds no sign-off run
# The folder holds no report, as before the sign-off has run on this layout.
rm report.json
