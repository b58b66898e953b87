# Clock arrivals, hold slacks and hold buffer delays of a final database at
# one corner and mode, for scripts/power_census.py (times in ps)

source [file join [file dirname [info script]] common.tcl]

set corner [required_env CORNER]
set mode [required_env MODE]
set out_dir [required_env CENSUS_DIR]
set_thread_count [expr { [info exists ::env(THREADS)] ? $::env(THREADS) : 4 }]

foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db [required_env ODB]
set ::clock_tree_built 1
source constraints/ceibo_iqc.$mode.sdc

# An earlier stage of the flow is timed on the estimates that its repair saw
# (ESTIMATE placement or global_routing)
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} else {
  source [file join [file dirname [info script]] .. flow set_rc.tcl]
  estimate_parasitics -[required_env ESTIMATE]
}

set tag [expr { [info exists ::env(TAG)] ? $::env(TAG) : "$mode.$corner" }]
set clock [expr { $mode eq "func" ? "core_clk" : "scan_clk" }]
set mean [mean_clock_arrival $clock]
set reference [at_mean_arrival $clock]
set reference_pin [expr { [llength $reference] > 2 ? [get_full_name [lindex $reference 3]] : "-" }]

# Early and late arrival of the rising edge at every clock pin
set lines [list [join {pin early late} \t]]
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] ne "input" } {
    continue
  }
  set name [get_full_name $pin]
  if { ![regexp {/(CLK|clk|rclk|wclk)$} $name] || [string match "*u_icg/CLK" $name] } {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  # An unclocked spare flop reads INF
  if { [catch { expr { abs($early) < 1e20 && abs($late) < 1e20 } } timed] || !$timed } {
    continue
  }
  lappend lines [join [list [string map {\\ {}} $name] $early $late] \t]
}
# The same at the output of every cell of the trees, so that the common part
# of two clock paths can be found
set channel [open [required_env CLOCK_CELLS]]
gets $channel
while { [gets $channel line] >= 0 } {
  set cell [lindex [split $line \t] 0]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $cell] -filter "direction == output"] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { [catch { expr { abs($early) < 1e20 && abs($late) < 1e20 } } timed] || !$timed } {
      continue
    }
    lappend lines [join [list [string map {\\ {}} [get_full_name $pin]] $early $late] \t]
  }
}
close $channel
write_text $out_dir/clocks.$tag.tsv "[join $lines \n]\n"
puts "$tag: [expr { [llength $lines] - 1 }] clock pins, mean $clock arrival $mean ps, reference pin $reference_pin"

# Hold and setup slack at every data input of a flop or SRAM, and at the
# outputs
set lines [list [join {pin hold setup} \t]]
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] ne "input" } {
    continue
  }
  set cell_name [get_property [get_property $pin instance] ref_name]
  if { ![regexp {^(ASYNC_DFF|DFF|SDF|fake)} $cell_name] || [regexp {/(CLK|clk|rclk|wclk)$} [get_full_name $pin]] } {
    continue
  }
  set slack [get_property $pin slack_min]
  if { $slack eq "" || abs($slack) > 1e20 } {
    continue
  }
  lappend lines [join [list [string map {\\ {}} [get_full_name $pin]] $slack [get_property $pin slack_max]] \t]
}
foreach port [all_outputs] {
  set slack [get_property $port slack_min]
  if { $slack ne "" && abs($slack) < 1e20 } {
    lappend lines [join [list "port:[get_full_name $port]" $slack [get_property $port slack_max]] \t]
  }
}
write_text $out_dir/slacks.$tag.tsv "[join $lines \n]\n"
puts "$tag: [expr { [llength $lines] - 1 }] endpoints with a hold check"

# Delay of each hold buffer, its early arrival at Y less that at A, or "-"
# where no path of the mode passes it
set lines [list [join {buffer delay} \t]]
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delays {}
  foreach edge { rise fall } {
    set in_at [get_property $input arrival_min_$edge]
    set out_at [get_property $output arrival_min_$edge]
    if { $in_at ne "" && $out_at ne "" && abs($in_at) < 1e20 && abs($out_at) < 1e20 } {
      lappend delays [expr { $out_at - $in_at }]
    }
  }
  lappend lines [join [list $name [expr { [llength $delays] ? [tcl::mathfunc::min {*}$delays] : "-" }]] \t]
}
write_text $out_dir/delays.$tag.tsv "[join $lines \n]\n"
write_text $out_dir/summary.$tag.txt [join [list "mean $clock arrival $mean" "reference pin $reference_pin" \
  "worst hold slack [worst_slack -min]" "worst setup slack [worst_slack -max]"] \n]\n
puts "$tag: worst hold slack [worst_slack -min] ps"
