# Per-region core_clk report: gate arrival, sink insertion range and skew
#
# Arrivals are read at the slow corner with the 5% OCV derates, late and
# early, from core_clk at its port. Environment: FLOW_HOME, ODB, SPEF
# (optional, else placement estimates) and REPORT (the file to write).

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
foreach vt { L R SL } {
  foreach group [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $library_dir/asap7sc7p5t_$group
  }
}
foreach macro { fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 } {
  read_liberty $library_dir/$macro.lib
}
read_db $::env(ODB)

# core_clk alone, so no other clock or scan input mixes into the arrivals
create_clock -name core_clk -period 889 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source [file dirname [info script]]/../flow/set_rc.tcl
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Regions: the sinks behind each gate, and the ungated rest
set block [ord::get_db_block]
set region_of_gate [dict create]
set sinks [dict create]
set pending [list [list [[$block findBTerm core_clk] getNet] ungated]]
set visited [dict create]
while { [llength $pending] > 0 } {
  lassign [lindex $pending 0] net region
  set pending [lrange $pending 1 end]
  if { [dict exists $visited [$net getName]] } {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]] } {
      if { [$master isBlock] || $pin eq "CLK" } {
        dict lappend sinks $region "[$inst getName]/$pin"
      }
      continue
    }
    if { [string match "ICG*" [$master getName]] } {
      if { $pin eq "CLK" && [regexp {^u_gate_([a-z]+)} [$inst getName] - gate_region] } {
        dict set region_of_gate $gate_region "[$inst getName]/CLK"
        lappend pending [list [[$inst findITerm GCLK] getNet] $gate_region]
      }
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
        lappend pending [list [$output getNet] $region]
      }
    }
  }
}

proc arrival { pin_name edge } {
  set pin [sta::find_pin $pin_name]
  if { $pin eq "" || $pin eq "NULL" } {
    error "clock report: no pin $pin_name"
  }
  return [get_property $pin arrival_${edge}_rise]
}

set report [open $::env(REPORT) w]
puts $report [format "%-10s %8s %6s %10s %10s %10s %8s" region gate sinks late_min late_max early_min skew]
set all_late {}
set all_early {}
set passthru_late {}
dict for { region pins } $sinks {
  set late {}
  set early {}
  foreach pin $pins {
    set late_arrival [arrival $pin max]
    lappend late $late_arrival
    lappend early [arrival $pin min]
    if { [regexp {^u_passthru[./]stage} $pin] } {
      lappend passthru_late $late_arrival
    }
  }
  lappend all_late {*}$late
  lappend all_early {*}$early
  set gate "-"
  if { [dict exists $region_of_gate $region] } {
    set gate [format "%.1f" [arrival [dict get $region_of_gate $region] max]]
  }
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  set early_min [tcl::mathfunc::min {*}$early]
  puts $report [format "%-10s %8s %6d %10.1f %10.1f %10.1f %8.1f" $region $gate [llength $pins] \
    $late_min $late_max $early_min [expr { $late_max - $early_min }]]
}
set late_max [tcl::mathfunc::max {*}$all_late]
set early_min [tcl::mathfunc::min {*}$all_early]
puts $report [format "%-10s %8s %6d %10.1f %10.1f %10.1f %8.1f" all - [llength $all_late] \
  [tcl::mathfunc::min {*}$all_late] $late_max $early_min [expr { $late_max - $early_min }]]
if { [llength $passthru_late] > 0 } {
  puts $report [format "pass-through rows: late %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$passthru_late] [tcl::mathfunc::max {*}$passthru_late]]
}
close $report
