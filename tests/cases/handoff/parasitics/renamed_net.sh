# expect: FAIL handoff parasitics: .*: net core_rst_x is not in the netlist
# One net has another name than in the delivered netlist, as in the SPEF of another netlist.
sed 's/^\(\*[0-9]* \)core_rst_n$/\1core_rst_x/' parasitics/SS.spef > spef.tmp
rm parasitics/SS.spef
mv spef.tmp parasitics/SS.spef
touch -r report.json parasitics/SS.spef
