# Nets left with router markers, then SRAM pins that still have them

source $::env(IQC_FLOW_DIR)/route_markers.tcl

# A cell that alone reads or drives a marked SRAM pin from the pin's side,
# but above or below it, reaches the pin with a via next to the macro's
# supply bar. It moves level with the pin, just outside the keep-out, so the
# wire comes in along M4, and its nets are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drc_report $::env(REPORTS_DIR)/5_route_drc_again.rpt
if { [file exists $drc_report] } {
  set channel [open $drc_report r]
  set marked [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  set moved {}
  foreach word $marked {
    set net [$block findNet [string range $word 4 end]]
    if { $net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 2 } {
      continue
    }
    lassign [$net getITerms] pin other
    if { ![[[$pin getInst] getMaster] isBlock] } {
      lassign [list $other $pin] pin other
    }
    set macro [$pin getInst]
    set cell [$other getInst]
    if { ![[$macro getMaster] isBlock] || [[$cell getMaster] isBlock] } {
      continue
    }
    set box [$macro getBBox]
    set pin_box [$pin getBBox]
    set gap [expr { [[$macro getHalo] xMin] + round(0.5 * $dbu) }]
    if { [$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax] } {
      set x [expr { [$box xMin] - $gap - [[$cell getMaster] getWidth] }]
    } else {
      set x [expr { [$box xMax] + $gap }]
    }
    $cell setLocation $x [$pin_box yMin]
    $cell setPlacementStatus PLACED
    lappend moved $cell
    puts "route markers: [$cell getName] moves level with [$macro getName]/[[$pin getMTerm] getName]"
  }
  if { [llength $moved] > 0 } {
    global_route -start_incremental
    detailed_placement
    foreach cell $moved {
      foreach iterm [$cell getITerms] {
        set cell_net [$iterm getNet]
        if { $cell_net ne "NULL" && ![$cell_net isSpecial] && [$cell_net getWire] ne "NULL" } {
          odb::dbWire_destroy [$cell_net getWire]
        }
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_moved.rpt -droute_end_iter 64 -verbose 1
  }
}
