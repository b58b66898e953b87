# Planned core_clk trunk, and the leaf gates of the low-power release

source $::env(IQC_FLOW_DIR)/clock_trunk.tcl

# Leaf gates: every clock gate on a regional gate's net
set leaf_gates {}
foreach gate $gates {
  foreach iterm [[iqc_driven_net $gate] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] eq "INPUT" && [string match "ICG*" [[$inst getMaster] getName]] } {
      lappend leaf_gates $inst
    }
  }
}
if { [llength $leaf_gates] == 0 } {
  error "clock trunk: no leaf gates below the regional gates"
}

# A port gate goes just outside its SRAM's keep-out, level with the clock
# pin, and any other leaf gate at the centroid of its sinks.
set dbu [$block getDbUnitsPerMicron]
set macro_gap [expr { 2.0 + 0.6 }]
foreach leaf $leaf_gates {
  set gated_net [iqc_driven_net $leaf]
  set macro_pin ""
  foreach iterm [$gated_net getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock] } {
      set macro_pin $iterm
    }
  }
  if { $macro_pin eq "" } {
    lassign [iqc_centroid $gated_net] x y
    lappend leaf_nets [$gated_net getName]
  } else {
    set box [[$macro_pin getInst] getBBox]
    set pin [$macro_pin getBBox]
    set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu }]
    if { $pin_x - [$box xMin] / double($dbu) < [$box xMax] / double($dbu) - $pin_x } {
      set x [expr { [$box xMin] / double($dbu) - $macro_gap }]
    } else {
      set x [expr { [$box xMax] / double($dbu) + $macro_gap }]
    }
  }
  iqc_move $leaf $x $y
  puts [format "clock trunk: leaf gate %s at %.1f %.1f" [$leaf getName] $x $y]
}
detailed_placement
foreach leaf $leaf_gates {
  $leaf setPlacementStatus FIRM
}

# The held result's tree is built with the others.
set ::env(CTS_ARGS) [list -clk_nets $leaf_nets -sink_clustering_enable -repair_clock_nets \
  -buf_list { BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L } \
  -root_buf BUFx12f_ASAP7_75t_L -apply_ndr half]
puts "clock trunk: leaf trees on $leaf_nets"
