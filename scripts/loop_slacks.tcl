# Worst setup slack of tap_ready and of the despread loop, one corner a session

source [file join [file dirname [info script]] common.tcl]

set corner [required_env CORNER]
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db [required_env ODB]
read_spef [required_env SPEF]
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]

proc worst_path { label args } {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    error "no path for $label"
  }
  set path [lindex $paths 0]
  return [format "%-44s %8.1f   from %s to %s" $label [expr { [get_property $path slack] * 1.0 }] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The read-add-write loop runs from the accumulator registers, which the
# macros' read data loads, to the write data registers.
set accumulators [get_cells -quiet {u_despread.accumulator_*}]
set write_data [get_cells -quiet {u_despread.write_data_*}]
if { [llength $accumulators] == 0 || [llength $write_data] == 0 } {
  error "no accumulator or write data registers in the despread engine"
}

set report [open [required_env REPORT] w]
puts $report "# written by scripts/loop_slacks.tcl: $corner, func mode, setup slack in ps"
puts $report [worst_path "tap_ready to its registers" -from [get_ports tap_ready]]
puts $report [worst_path "despread loop, accumulator to write data" -from $accumulators -to $write_data]
puts $report [worst_path "SRAM read data to the accumulators" -to $accumulators -from [get_cells -quiet {u_despread.u_acc_*}]]
close $report
puts "loop slacks: [llength $accumulators] accumulator and [llength $write_data] write data registers at $corner"
