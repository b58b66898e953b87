# expect: FAIL handoff parasitics: .*: net core_clk of the netlist is not in the SPEF
# The core_clk net has no parasitics, as in a SPEF of a layout without that net.
awk 'FNR == NR { if ($2 == "core_clk" && $1 ~ /^\*[0-9]+$/) id = $1; next }
    $1 == "*D_NET" && $2 == id { skip = 1 }
    !skip { print }
    skip && $1 == "*END" { skip = 0 }' parasitics/SS.spef parasitics/SS.spef > spef.tmp
rm parasitics/SS.spef
mv spef.tmp parasitics/SS.spef
touch -r report.json parasitics/SS.spef
