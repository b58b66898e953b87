# Setup endpoints at SS below a bound, by class of path (CENSUS_ODB, CENSUS_SDC,
# CENSUS_SPEF or placement estimates, CENSUS_BOUND in ps, CENSUS_REPORT)

source [file join [file dirname [info script]] common.tcl]

set corner [expr { [info exists ::env(CENSUS_CORNER)] ? $::env(CENSUS_CORNER) : "SS" }]
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db [required_env CENSUS_ODB]
set with_tree [expr { [info exists ::env(CENSUS_SPEF)] && $::env(CENSUS_SPEF) ne "" }]
if { $with_tree } {
  set ::clock_tree_built 1
}
source [required_env CENSUS_SDC]
if { $with_tree } {
  read_spef $::env(CENSUS_SPEF)
  set parasitics "extracted"
} else {
  source [file join [file dirname [info script]] .. flow set_rc.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimates, ideal clocks"
}

# Classes, first match wins
set classes {
  {tap port rows behind tap_ready} start {tap_ready}
  {solve lane multiplier} end {*u_lane.partial_*}
  {solve lane, other} end {*u_lane.*}
  {correlator} end {u_correlator.*}
  {status read multiplexer to ring_rdata} end {u_regs.ring_rdata*}
  {clip decode to the clip flops} end {*clip_sticky* *clip_last_address*}
  {pass-through ports} end {pt_out_*}
  {tap outputs} end {tap_valid tap_addr* tap_data*}
}

proc path_class { start end } {
  foreach { name side patterns } $::classes {
    set subject [expr { $side eq "start" ? $start : $end }]
    foreach pattern $patterns {
      if { [string match $pattern $subject] } {
        return $name
      }
    }
  }
  if { [regexp {^([^.]+)\.} $end -> unit] } {
    return "other, $unit"
  }
  return "other"
}

set bound [required_env CENSUS_BOUND]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
set counts [dict create]
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set class [path_class $start $end]
  if { ![dict exists $counts $class] } {
    dict set counts $class [list 0 0 $slack "$start -> $end"]
  }
  lassign [dict get $counts $class] failing near worst example
  if { $slack < 0 } {
    incr failing
  }
  incr near
  if { $slack < $worst } {
    set worst $slack
    set example "$start -> $end"
  }
  dict set counts $class [list $failing $near $worst $example]
}

set lines [list "# Setup endpoints at $corner below +$bound ps, [file tail $::env(CENSUS_ODB)], [file tail $::env(CENSUS_SDC)], $parasitics" \
  [format "%-40s %8s %8s %9s  %s" class "below 0" "below $bound" "worst ps" "worst path"]]
foreach class [lsort [dict keys $counts]] {
  lassign [dict get $counts $class] failing near worst example
  lappend lines [format "%-40s %8d %8d %9.1f  %s" $class $failing $near $worst $example]
}
lappend lines [format "%-40s %8d %8d" total [llength [lsearch -all -inline -not [lmap e $ends { expr { [get_property $e slack] < 0 } }] 0]] [llength $ends]]
write_text [required_env CENSUS_REPORT] "[join $lines \n]\n"
puts [join $lines \n]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1
