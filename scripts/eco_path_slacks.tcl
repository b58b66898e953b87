# Slacks of release 3.1's new paths and of tap_ready, one corner and mode a session

source [file join [file dirname [info script]] common.tcl]

set corner [required_env CORNER]
set mode [required_env MODE]
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db [required_env ODB]
read_spef [required_env SPEF]
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]

# Endpoints that the ECO wires, and the pins of other cells that it moves.
# Release 3.0's spares are tied and untimed, and show as a dash.
set endpoints {
  spare_g014_flop_0/D spare_g014_flop_0/SI spare_g014_flop_1/D spare_g014_flop_1/SI
  u_regs.ring_rdata[11]$_DFFE_PP_/D u_regs.status_clear_clip$_DFF_P_/SI
}

set report [open [required_env REPORT] w]
puts $report "# written by scripts/eco_path_slacks.tcl: $corner, mode $mode, ps"
puts $report [format "%-40s %10s %10s" endpoint setup hold]
set pin_count 0
foreach name $endpoints {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    puts $report [format "%-40s %10s %10s" $name - -]
    continue
  }
  set setup [expr { [get_property $pin slack_max] * 1.0 }]
  set hold [expr { [get_property $pin slack_min] * 1.0 }]
  if { abs($setup) > 1e6 || abs($hold) > 1e6 } {
    if { [string match spare_* $name] } {
      puts $report [format "%-40s %10s %10s" $name - -]
      continue
    }
    error "$name is not timed in mode $mode"
  }
  puts $report [format "%-40s %10.1f %10.1f" $name $setup $hold]
  incr pin_count
}

if { $mode eq "func" } {
  set paths [find_timing_paths -from [get_ports tap_ready] -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    error "no path from tap_ready"
  }
  set path [lindex $paths 0]
  puts $report [format "%-40s %10.1f %10s   to %s" "tap_ready, worst" [get_property $path slack] - \
    [get_full_name [get_property $path endpoint]]]
}
close $report
puts "eco path slacks: $pin_count endpoints at $corner in $mode"
