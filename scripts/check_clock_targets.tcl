# core_clk targets of the routed ceibo_iqc, with the per-region clock report

# Every target is judged at SS with the 5% derates. At FF only the port
# registers are, since their hold is the reason to look there. With
# REPORT_ONLY=1 the report is written for the hand-off and nothing is judged.
set insertion_max 350.0
set passthru_min 250.0
set passthru_max 350.0
set skew_max 80.0
set gate_min 120.0
set gate_max 180.0
set port_offset_max 30.0

set passed 0
set failed 0
proc judge { name ok detail } {
  if { $ok } {
    incr ::passed
    puts "pass: $name $detail"
  } else {
    incr ::failed
    puts "FAIL $name $detail"
  }
}

proc required_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc arrival { pin_name edge } {
  set pin [sta::find_pin $pin_name]
  if { $pin eq "NULL" || $pin eq "" } {
    error "no pin $pin_name"
  }
  set value [get_property $pin arrival_${edge}_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    error "no core_clk arrival at $pin_name"
  }
  return $value
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Registers of the core_clk regions: a dict from region to clock pins, with
# the gates' clock pins beside it
proc core_clk_sinks { } {
  set block [ord::get_db_block]
  set sinks [dict create]
  set gates [dict create]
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
      if { [$master isBlock] } {
        dict lappend sinks $region [list "[$inst getName]/$pin" macro]
        continue
      }
      if { [regexp {^(SDF|DFF)} [$master getName]] } {
        if { $pin eq "CLK" } {
          dict lappend sinks $region [list "[$inst getName]/$pin" flop]
        }
        continue
      }
      if { [string match "ICG*" [$master getName]] } {
        if { $pin eq "CLK" && [regexp {^u_gate_([a-z]+)} [$inst getName] - gate_region] } {
          dict set gates $gate_region "[$inst getName]/CLK"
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
  return [list $sinks $gates]
}

# Clock pins of the registers that a port reaches or is reached from
proc port_registers { ports direction } {
  if { $direction eq "in" } {
    set pins [get_fanout -from [get_ports $ports] -endpoints_only -flat]
  } else {
    set pins [get_fanin -to [get_ports $ports] -startpoints_only -flat]
  }
  set clock_pins [dict create]
  foreach pin $pins {
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [get_property $pin instance]
    set cell [get_property [get_property $inst liberty_cell] name]
    if { [regexp {^(SDF|DFF)} $cell] } {
      dict set clock_pins "[get_full_name $inst]/CLK" 1
    }
  }
  return [dict keys $clock_pins]
}

proc check_clock { } {
  global insertion_max passthru_min passthru_max skew_max gate_min gate_max port_offset_max

  set corner [required_env CORNER]
  if { $corner ni { ss ff } } {
    error "CORNER must be ss or ff"
  }
  set report_path [required_env REPORT]
  set odb [required_env ODB]
  set spef [required_env SPEF]
  foreach file [list $odb $spef] {
    if { ![file readable $file] } {
      error "cannot read $file"
    }
  }

  set library_dir [required_env FLOW_HOME]/platforms/asap7/lib/NLDM
  set tag [string toupper $corner]
  foreach vt { L R SL } {
    foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib] {
      read_liberty $library_dir/asap7sc7p5t_$group
    }
  }
  foreach macro { fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 } {
    read_liberty $library_dir/$macro.lib
  }
  read_db $odb
  read_spef $spef

  # Functional mode as sign-off reads it, with the port drivers and derates.
  # Each derate that the SDC sets is kept for the report's header.
  set ::clock_tree_built 1
  set ::derates {}
  rename ::set_timing_derate ::sdc_set_timing_derate
  proc ::set_timing_derate { args } {
    set words {}
    foreach word $args {
      if { [regexp {^-|^[0-9.]+$} $word] } {
        lappend words $word
      } else {
        foreach object $word {
          lappend words [get_name $object]
        }
      }
    }
    lappend ::derates [join $words]
    uplevel 1 [list ::sdc_set_timing_derate {*}$args]
  }
  set sdc [required_env SDC]
  read_sdc $sdc
  rename ::set_timing_derate {}
  rename ::sdc_set_timing_derate ::set_timing_derate
  set_propagated_clock [all_clocks]

  if { [info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne "" } {
    puts "damage: $::env(CHECK_DAMAGE)"
    source $::env(CHECK_DAMAGE)
  }

  lassign [core_clk_sinks] sinks gates
  if { [dict size $gates] != 6 } {
    error "found [dict size $gates] regional gates, not 6"
  }
  if { $::report_only } {
    foreach region [dict keys $gates] {
      if { ![dict exists $sinks $region] } {
        error "region $region has no core_clk sinks behind u_gate_$region"
      }
    }
  }

  # Header
  set report [open $report_path.partial w]
  puts $report "# Generated by scripts/check_clock_targets.tcl"
  puts $report "database  $odb"
  puts $report "SPEF      $spef"
  puts $report "SDC       $sdc, clocks propagated"
  puts $report "corner    $tag (cell libraries asap7sc7p5t_*_${tag}_nldm, SRAM views typical only)"
  if { [llength $::derates] == 0 } {
    puts $report "derates   none"
  }
  foreach derate $::derates {
    puts $report "derate    $derate"
  }
  puts $report ""

  # Per-region table
  puts $report "core_clk arrivals at $tag, ps"
  puts $report ""
  puts $report "The gate columns give the early and late arrival at the regional gate's clock pin. The sink"
  puts $report "columns give the earliest early and the latest late arrival at the region's flops and SRAMs,"
  puts $report "and the skew is their difference."
  puts $report ""
  puts $report [format "%-10s %8s %8s %6s %8s %8s %8s" region gate_min gate_max sinks early_min late_max skew]
  set flop_late {}
  set flop_early {}
  set all_late {}
  set passthru_late {}
  set passthru_early {}
  set gate_misses {}
  dict for { region entries } $sinks {
    set late {}
    set early {}
    foreach entry $entries {
      lassign $entry pin kind
      set late_arrival [arrival $pin max]
      set early_arrival [arrival $pin min]
      lappend late $late_arrival
      lappend early $early_arrival
      lappend all_late $late_arrival
      if { $kind eq "flop" } {
        lappend flop_late $late_arrival
        lappend flop_early $early_arrival
        if { [string match "u_passthru.stage*" $pin] } {
          lappend passthru_late $late_arrival
          lappend passthru_early $early_arrival
        }
      }
    }
    set gate_text [list - -]
    if { [dict exists $gates $region] } {
      set gate_pin [dict get $gates $region]
      set gate_late [arrival $gate_pin max]
      set gate_early [arrival $gate_pin min]
      set gate_text [list [format %.1f $gate_early] [format %.1f $gate_late]]
      if { $gate_early < $gate_min || $gate_late > $gate_max } {
        lappend gate_misses [format "%s %.1f to %.1f" $region $gate_early $gate_late]
      }
    }
    set early_min [tcl::mathfunc::min {*}$early]
    set late_max [tcl::mathfunc::max {*}$late]
    puts $report [format "%-10s %8s %8s %6d %8.1f %8.1f %8.1f" $region {*}$gate_text [llength $entries] \
      $early_min $late_max [expr { $late_max - $early_min }]]
  }
  if { [llength $flop_late] == 0 || [llength $passthru_late] != 1026 } {
    error "found [llength $flop_late] core_clk flops, [llength $passthru_late] of them pass-through, not 1026"
  }
  set flop_late_max [tcl::mathfunc::max {*}$flop_late]
  set flop_early_min [tcl::mathfunc::min {*}$flop_early]
  set skew [expr { $flop_late_max - $flop_early_min }]
  set insertion [tcl::mathfunc::max {*}$all_late]
  set mean_late [mean $flop_late]
  puts $report [format "%-10s %8s %8s %6d %8.1f %8.1f %8.1f" flops - - [llength $flop_late] \
    $flop_early_min $flop_late_max $skew]
  puts $report [format "mean late arrival at the flops %.1f, latest sink %.1f" $mean_late $insertion]
  set passthru_low [tcl::mathfunc::min {*}$passthru_early]
  set passthru_high [tcl::mathfunc::max {*}$passthru_late]
  puts $report [format "pass-through flops: early %.1f, late %.1f" $passthru_low $passthru_high]

  # Port registers against the mean late arrival
  puts $report ""
  puts $report [format "%-18s %6s %8s %8s %8s %10s" "port group" flops late_min late_max mean worst_offset]
  set port_misses {}
  foreach { group ports direction } {
    pass-through-in {pt_in_valid pt_in_data[*]} in
    pass-through-out {pt_out_valid pt_out_data[*]} out
    tap-ready tap_ready in
    tap-out {tap_valid tap_data[*] tap_addr[*]} out
  } {
    set late {}
    foreach pin [port_registers $ports $direction] {
      lappend late [arrival $pin max]
    }
    if { [llength $late] == 0 } {
      error "no registers on the $group ports"
    }
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    set offset [expr { max($high - $mean_late, $mean_late - $low) }]
    puts $report [format "%-18s %6d %8.1f %8.1f %8.1f %10.1f" $group [llength $late] $low $high [mean $late] $offset]
    if { $offset > $port_offset_max } {
      lappend port_misses [format "%s %.1f" $group $offset]
    }
  }
  close $report
  file rename -force $report_path.partial $report_path
  if { $::report_only } {
    return
  }

  # Judgement
  # Lower bounds hold the early arrival and upper bounds the late one, so skew
  # is the latest late arrival less the earliest early one.
  if { $corner eq "ss" } {
    judge "insertion" [expr { $insertion <= $insertion_max }] \
      [format "(latest core_clk sink %.1f ps, at most %.0f)" $insertion $insertion_max]
    judge "pass-through window" [expr { $passthru_low >= $passthru_min && $passthru_high <= $passthru_max }] \
      [format "(%.1f to %.1f ps, within %.0f to %.0f)" $passthru_low $passthru_high $passthru_min $passthru_max]
    judge "skew" [expr { $skew <= $skew_max }] [format "(%.1f ps over all core_clk flops, at most %.0f)" $skew $skew_max]
    judge "gate arrival" [expr { [llength $gate_misses] == 0 }] \
      "(6 gates within $gate_min to $gate_max ps[expr { [llength $gate_misses] ? ", missed: [join $gate_misses {, }]" : "" }])"
  }
  judge "port registers" [expr { [llength $port_misses] == 0 }] \
    "(within $port_offset_max ps of the mean at $corner[expr { [llength $port_misses] ? ", missed: [join $port_misses {, }]" : "" }])"
}

# The layout picture sources this file for the sink trace alone
if { [info exists ::clock_sinks_only] } {
  return
}

set report_only [expr { [info exists ::env(REPORT_ONLY)] && $::env(REPORT_ONLY) eq "1" }]
if { [catch { check_clock } message] } {
  if { [info exists env(REPORT)] } {
    file delete -force $env(REPORT).partial
  }
  if { $report_only } {
    puts "FAIL the clock report could not be made: $message"
  } else {
    puts "FAIL the check could not run: $message"
  }
  exit 1
}
if { $report_only } {
  puts "clock report: wrote $env(REPORT)"
  exit 0
}
puts "clock targets: $passed passed, $failed failed"
exit [expr { $failed > 0 }]
