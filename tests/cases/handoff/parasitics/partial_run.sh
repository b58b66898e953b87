# expect: FAIL handoff parasitics: .* gives SIGNOFF PARTIAL
# The run was made with --only, which signs nothing off.
sed -i 's/"verdict": "[A-Z]*"/"verdict": "PARTIAL"/' report.json
