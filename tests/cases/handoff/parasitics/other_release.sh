# expect: FAIL handoff parasitics: .* is the run of ceibo_iqc-other
# The folder is the run of another configuration, as when a release is pointed at the other's folder.
sed -i '0,/"name": "[^"]*"/s//"name": "ceibo_iqc-other"/' report.json
