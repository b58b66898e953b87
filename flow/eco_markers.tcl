# ECO on the routed database, with the nets left with router markers routed again

# The ECO's detailed route can end with a few markers at an SRAM pin edge (a
# via's M4 enclosure on the macro's supply bar), as the main route can. We run
# eco.tcl unchanged and follow its detailed route with the cure of
# route_markers.tcl: those nets lose their wires and are routed again on their
# own, with every other net in place. With no markers nothing changes.
rename detailed_route eco_detailed_route

proc detailed_route { args } {
  eco_detailed_route {*}$args

  set report [lindex $args [expr { [lsearch -exact $args -output_drc] + 1 }]]
  set block [ord::get_db_block]
  set marked [dict create]
  set channel [open $report r]
  foreach { - name } [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set marked $name $net
    }
  }
  close $channel
  if { [dict size $marked] == 0 } {
    return
  }

  puts "eco markers: [dict size $marked] nets routed again: [dict keys $marked]"
  global_route -start_incremental
  dict for { name net } $marked {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  eco_detailed_route -output_drc [file rootname $report]_again.rpt -droute_end_iter 64 -verbose 1
}

source [file join [file dirname [info script]] eco.tcl]
