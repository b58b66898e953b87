# expect: FAIL handoff parasitics: .* signed off another version of
# The report names the DEF with another checksum, as after a change to the layout.
sed -i 's/\("[^"]*6_final\.def": "\)[0-9a-f]\{8\}/\1deadbeef/' report.json
