# Floorplan and scan check of the placed ceibo_iqc against the layout plan
#
# Environment: FLOW_HOME, DEF (the placed layout), CHAINS (the chain list of
# the stitch), FLOW_CONFIG (flow/config.mk, optionally followed by files whose
# settings replace it) and CASE (optional, a script run on the layout before
# the checks, to show a failure).

set rules_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $rules_dir/geometry.tcl

set passed 0
set failed 0

proc judge { name ok { detail "" } } {
  if { $ok } {
    incr ::passed
    puts "pass: $name $detail"
  } else {
    incr ::failed
    puts "FAIL: $name $detail"
  }
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc required_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

# Settings as make would read them: the last assignment of a name wins
proc read_settings { files } {
  set settings [dict create]
  foreach file $files {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if { [regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line - name value] } {
        dict set settings $name $value
      }
    }
    close $channel
  }
  return $settings
}

proc pin_side { bterm } {
  set block [ord::get_db_block]
  lassign [box_um [$block getDieArea]] die_llx die_lly die_urx die_ury
  lassign [box_um [$bterm getBBox]] llx lly urx ury
  set x [expr { ($llx + $urx) / 2.0 }]
  set y [expr { ($lly + $ury) / 2.0 }]
  set distances [list \
    north [expr { $die_ury - $y }] south [expr { $y - $die_lly }] \
    east [expr { $die_urx - $x }] west [expr { $x - $die_llx }]]
  set side ""
  set nearest 1e9
  foreach { name distance } $distances {
    if { $distance < $nearest } {
      set nearest $distance
      set side $name
    }
  }
  return $side
}

proc pin_layer { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

proc pin_x { bterm } {
  lassign [box_um [$bterm getBBox]] llx - urx -
  return [expr { ($llx + $urx) / 2.0 }]
}

# Flops reached from a clock port through combinational cells and the clock
# pins of clock gates
proc clock_sinks { port_name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    error "no net on clock port $port_name"
  }
  set sinks {}
  set visited [dict create]
  set pending [list [$bterm getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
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
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      if { [regexp {^(SDF|DFF|DHL|DLL)} $master_name] } {
        if { $pin eq "CLK" } {
          lappend sinks [$inst getName]
        }
        continue
      }
      if { [regexp {^ICG} $master_name] } {
        if { $pin eq "CLK" } {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Nets that carry the same signal as a net, through the buffers and the pairs
# of inverters that placement and repair insert
proc buffered_nets { net } {
  set reached [dict create [$net getName] 0]
  set same [list $net]
  set pending [list [list $net 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] current parity
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      # Timing repair also buffers with the clock inverters (CKINVDC)
      if { [$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
        continue
      }
      set next_parity [expr { [regexp {^(CK)?INV} $master_name] ? 1 - $parity : $parity }]
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if { [$output getIoType] ne "OUTPUT" || $next eq "NULL" || [dict exists $reached [$next getName]] } {
          continue
        }
        dict set reached [$next getName] $next_parity
        lappend pending [list $next $next_parity]
        if { $next_parity == 0 } {
          lappend same $next
        }
      }
    }
  }
  return $same
}

proc drives { from_net iterm } {
  set to_net [$iterm getNet]
  if { $to_net eq "NULL" } {
    return 0
  }
  return [expr { [lsearch -exact [buffered_nets $from_net] $to_net] >= 0 }]
}

proc drives_port { from_net port_name } {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    return 0
  }
  return [expr { [lsearch -exact [buffered_nets $from_net] [$bterm getNet]] >= 0 }]
}

proc run_checks { } {
  set platform [required_env FLOW_HOME]/platforms/asap7
  set def_file [required_env DEF]
  set chain_file [required_env CHAINS]
  set settings [read_settings [required_env FLOW_CONFIG]]

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt { L R SL } {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro { fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 } {
    read_lef $platform/lef/$macro.lef
  }
  read_def $def_file
  if { [info exists ::env(CASE)] && $::env(CASE) ne "" } {
    source $::env(CASE)
  }

  set block [ord::get_db_block]
  lassign [box_um [$block getDieArea]] die_llx die_lly die_urx die_ury
  lassign [box_um [$block getCoreArea]] core_llx core_lly core_urx core_ury

  # Settings
  foreach { name allowed } { MIN_ROUTING_LAYER { M1 M2 } MAX_ROUTING_LAYER { M7 } } {
    set value [expr { [dict exists $settings $name] ? [dict get $settings $name] : "" }]
    judge "$name is [join $allowed { or }]" [expr { $value in $allowed }] "(found '$value')"
  }
  set dont_use [expr { [dict exists $settings DONT_USE_CELLS] ? [dict get $settings DONT_USE_CELLS] : "" }]
  judge "DONT_USE_CELLS holds DFFHQx4" [string match "*DFFHQx4*" $dont_use]

  # Outline
  set aspect [expr { ($die_urx - $die_llx) / ($die_ury - $die_lly) }]
  judge "outline aspect 1.4 within 1%" [expr { abs($aspect / 1.4 - 1.0) <= 0.01 }] \
    [format "(%.4f)" $aspect]

  # Utilization of cells and macros over the core. The outline was sized for
  # 53% at the first synthesis; the scan flops add about 3 points and the
  # port, repair and hold buffers about 5 (release 1.0 ends at 61.0%). A
  # functional ECO adds its own cells on top, so it names its own ceiling.
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      lappend macros $inst
    } elseif { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      set cell_area [expr { $cell_area + $area }]
      lappend cells $inst
    }
  }
  set core_area [expr { ($core_urx - $core_llx) * ($core_ury - $core_lly) }]
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  set ceiling 62.0
  if { [info exists ::env(UTILIZATION_CEILING)] && $::env(UTILIZATION_CEILING) ne "" } {
    set ceiling $::env(UTILIZATION_CEILING)
  }
  judge [format "utilization between 50%% and %g%%" $ceiling] [expr { $utilization >= 50.0 && $utilization <= $ceiling }] \
    [format "(%.1f%%)" $utilization]

  # Macros
  set by_master [dict create fakeregfile_128x64 {} fakeregfile_64x64 {} fakeram_256x128 {}]
  foreach inst $macros {
    dict lappend by_master [[$inst getMaster] getName] $inst
  }
  set tones [dict get $by_master fakeregfile_128x64]
  set leaks [dict get $by_master fakeregfile_64x64]
  set taps [dict get $by_master fakeram_256x128]
  judge "4 tone, 1 leakage and 1 tap SRAM" \
    [expr { [llength $tones] == 4 && [llength $leaks] == 1 && [llength $taps] == 1 && [llength $macros] == 6 }]
  if { [llength $tones] != 4 || [llength $leaks] != 1 || [llength $taps] != 1 } {
    return
  }

  set row_height 0.27
  foreach inst $macros {
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] llx lly urx ury
    judge "$name is fixed" [expr { [$inst getPlacementStatus] in { FIRM LOCKED COVER } }]
    judge "$name inside the core" \
      [expr { $llx >= $core_llx && $lly >= $core_lly && $urx <= $core_urx && $ury <= $core_ury }]
    set row_offset [expr { ($lly - $core_lly) / $row_height }]
    judge "$name on a placement row" [expr { abs($row_offset - round($row_offset)) < 1e-3 }]
    set site_offset [expr { ($llx - $core_llx) / 0.054 }]
    judge "$name on the site grid" [expr { abs($site_offset - round($site_offset)) < 1e-3 }]

    set halo [$inst getHalo]
    set halo_ok [expr { $halo ne "NULL" }]
    if { $halo_ok } {
      foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
        if { [um $side] < $::iqc_halo - 0.1 } {
          set halo_ok 0
        }
      }
    }
    judge "$name has a keep-out of about $::iqc_halo um" $halo_ok

    set keepout [expr { [info exists ::iqc_edge_room_counts_keepout] && $::iqc_edge_room_counts_keepout ? $::iqc_halo : 0.0 }]
    set room [expr { min($lly - $core_lly, $core_ury - $ury) - $keepout }]
    judge "$name leaves room for the pass-through rows" [expr { $room >= $::iqc_edge_room_min - 1e-6 }] \
      [format "(%.2f um)" $room]
  }

  # Keep-outs are free of cells once the cells stand on rows. A global
  # placement is not legal yet, so there the halos alone are judged.
  set off_row 0
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] - lly - -
    set row [expr { ($lly - $core_lly) / $row_height }]
    if { abs($row - round($row)) > 1e-3 } {
      incr off_row
    }
  }
  if { $off_row > 0 } {
    puts "note: $off_row cells off the rows, so cells in keep-outs are not judged"
  } else {
    set intruders {}
    foreach inst $cells {
      lassign [box_um [$inst getBBox]] llx lly urx ury
      foreach macro $macros {
        lassign [box_um [$macro getBBox]] mllx mlly murx mury
        set keep [expr { $::iqc_halo - 0.1 }]
        if { $urx > $mllx - $keep && $llx < $murx + $keep && $ury > $mlly - $keep && $lly < $mury + $keep } {
          lappend intruders [$inst getName]
          break
        }
      }
    }
    judge "no cell in a macro keep-out" [expr { [llength $intruders] == 0 }] \
      "([llength $intruders], such as [lrange $intruders 0 2])"
  }

  # Tone SRAM columns and the channel
  set tone_boxes {}
  foreach inst $tones {
    lappend tone_boxes [concat [box_um [$inst getBBox]] [list $inst]]
  }
  set tone_boxes [lsort -real -index 0 $tone_boxes]
  set west [lrange $tone_boxes 0 1]
  set east [lrange $tone_boxes 2 3]
  set west_x [lindex $west 0 0]
  set east_x [lindex $east 0 0]
  judge "tone SRAMs in two columns of two" \
    [expr { abs([lindex $west 1 0] - $west_x) < 1e-3 && abs([lindex $east 1 0] - $east_x) < 1e-3 }]
  set channel [expr { $east_x - [lindex $west 0 2] }]
  judge "despread channel at least $::iqc_channel_min um wide" [expr { $channel >= $::iqc_channel_min }] \
    [format "(%.2f um)" $channel]

  # The LEF pins of both SRAM kinds lie on the west edge in R0
  foreach entry $west {
    set inst [lindex $entry 4]
    judge "[$inst getName] faces the channel (MY)" [expr { [$inst getOrient] eq "MY" }] "([$inst getOrient])"
  }
  foreach entry $east {
    set inst [lindex $entry 4]
    judge "[$inst getName] faces the channel (R0)" [expr { [$inst getOrient] eq "R0" }] "([$inst getOrient])"
  }

  set column_tops {}
  set column_bottoms {}
  foreach entry [concat $west $east] {
    lappend column_bottoms [lindex $entry 1]
    lappend column_tops [lindex $entry 3]
  }
  set column_bottom [tcl::mathfunc::min {*}$column_bottoms]
  set column_top [tcl::mathfunc::max {*}$column_tops]
  foreach column [list $west $east] {
    set height [expr { [lindex $column 1 3] - [lindex $column 0 1] }]
    set height [expr { max($height, [lindex $column 0 3] - [lindex $column 1 1]) }]
    judge "tone column no taller than two SRAMs and their gap" [expr { $height <= 2 * 33.6 + 6.0 }] \
      [format "(%.2f um)" $height]
  }

  set leak [lindex $leaks 0]
  lassign [box_um [$leak getBBox]] leak_llx leak_lly leak_urx leak_ury
  judge "leakage SRAM in the channel" \
    [expr { $leak_llx >= [lindex $west 0 2] && $leak_urx <= $east_x }]
  judge "leakage SRAM beside the east column" [expr { $east_x - $leak_urx <= 2 * $::iqc_halo + 1.0 }]
  judge "leakage SRAM at the south end of the channel" \
    [expr { $leak_lly - $column_bottom <= 1.0 && $leak_ury < ($column_bottom + $column_top) / 2.0 }]
  judge "leakage SRAM pins face west" [expr { [$leak getOrient] in { R0 MX } }] "([$leak getOrient])"

  set tap [lindex $taps 0]
  lassign [box_um [$tap getBBox]] tap_llx - - -
  judge "tap SRAM east of the solve lanes" [expr { $tap_llx > [lindex $east 0 2] + 10.0 }]
  judge "tap SRAM pins face west" [expr { [$tap getOrient] in { R0 MX } }] "([$tap getOrient])"

  # Soft blockages at both channel mouths
  set mouths 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] llx lly urx ury
    if { [$blockage isSoft] && $llx >= [lindex $west 0 2] - 0.1 && $urx <= $east_x + 0.1 } {
      if { ($lly <= $column_bottom && $ury > $column_bottom) || ($lly < $column_top && $ury >= $column_top) } {
        incr mouths
      }
    }
  }
  judge "soft blockages at both channel mouths" [expr { $mouths >= 2 }] "($mouths)"

  # Pin sides
  set expected [dict create]
  foreach { pattern side } {
    core_clk north core_rst_n north pt_in_valid north pt_in_data* north
    pt_out_valid south pt_out_data* south tap_* south
    lb_* west ring_* east scan_* east
  } {
    dict set expected $pattern $side
  }
  set wrong {}
  set unmatched {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in { POWER GROUND } } {
      continue
    }
    set name [$bterm getName]
    set want ""
    dict for { pattern side } $expected {
      if { [string match $pattern $name] } {
        set want $side
        break
      }
    }
    if { $want eq "" } {
      lappend unmatched $name
    } elseif { [pin_side $bterm] ne $want } {
      lappend wrong "$name ([pin_side $bterm], not $want)"
    }
  }
  judge "every port on its edge" [expr { [llength $wrong] == 0 }] "([lrange $wrong 0 4])"
  judge "every port in the pin plan" [expr { [llength $unmatched] == 0 }] "([lrange $unmatched 0 4])"

  set middle [expr { ($die_llx + $die_urx) / 2.0 }]
  set clock_x [pin_x [$block findBTerm core_clk]]
  judge "core_clk at the middle of the north edge" [expr { abs($clock_x - $middle) <= 2.0 }] \
    [format "(%.2f um from the middle)" [expr { $clock_x - $middle }]]
  judge "core_rst_n next to core_clk" \
    [expr { abs([pin_x [$block findBTerm core_rst_n]] - $clock_x) <= 2.0 }]

  # Pass-through bits straight across, in order
  set misaligned {}
  set disordered 0
  set previous -1.0
  set layers_ok 1
  for { set i -1 } { $i < 512 } { incr i } {
    if { $i < 0 } {
      set north [$block findBTerm pt_in_valid]
      set south [$block findBTerm pt_out_valid]
    } else {
      set north [$block findBTerm "pt_in_data\[$i\]"]
      set south [$block findBTerm "pt_out_data\[$i\]"]
    }
    if { $north eq "NULL" || $south eq "NULL" } {
      lappend misaligned "bit $i missing"
      continue
    }
    set x [pin_x $north]
    if { abs($x - [pin_x $south]) > 0.001 } {
      lappend misaligned "bit $i"
    }
    if { $x <= $previous } {
      incr disordered
    }
    set previous $x
    if { [pin_layer $north] ni { M5 M7 } || [pin_layer $south] ni { M5 M7 } } {
      set layers_ok 0
    }
  }
  judge "pass-through bits aligned north to south" [expr { [llength $misaligned] == 0 }] \
    "([lrange $misaligned 0 4])"
  judge "pass-through bits in one order along both edges" [expr { $disordered == 0 }] "($disordered)"
  judge "pass-through pins on M5 or M7" $layers_ok
  set first_x [pin_x [$block findBTerm pt_in_valid]]
  judge "pass-through pins spread over the width" \
    [expr { $first_x - $core_llx < 10.0 && $core_urx - $previous < 10.0 }]

  # Tap port span and layers
  set tap_xs {}
  set tap_layers [dict create]
  foreach bterm [$block getBTerms] {
    if { [string match "tap_*" [$bterm getName]] } {
      lappend tap_xs [pin_x $bterm]
      dict incr tap_layers [pin_layer $bterm]
    }
  }
  set tap_span [expr { [tcl::mathfunc::max {*}$tap_xs] - [tcl::mathfunc::min {*}$tap_xs] }]
  judge "tap pins over at least $::iqc_tap_pin_span_min um" [expr { $tap_span >= $::iqc_tap_pin_span_min }] \
    [format "(%.1f um)" $tap_span]
  judge "tap pins on M5 and M7" [expr { [lsort [dict keys $tap_layers]] eq {M5 M7} }] \
    "([dict keys $tap_layers])"

  # Scan chains
  set domain_of [dict create]
  foreach clock { core_clk lb_clk ring_clk } {
    foreach name [clock_sinks $clock] {
      if { [dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock } {
        dict set domain_of $name mixed
      } else {
        dict set domain_of $name $clock
      }
    }
  }

  set chains [dict create]
  set channel [open $chain_file]
  foreach line [split [read $channel] "\n"] {
    if { [string match "#*" $line] || [string trim $line] eq "" } {
      continue
    }
    if { ![regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line - index position clock name] } {
      error "unreadable chain line: $line"
    }
    dict lappend chains $index [list $position $clock $name]
  }
  close $channel

  judge "16 chains" [expr { [lsort -integer [dict keys $chains]] eq {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} }] \
    "([dict size $chains])"

  set domain_count [dict create core_clk 0 lb_clk 0 ring_clk 0]
  set listed [dict create]
  set crossings {}
  set broken {}
  set sync_ends {}
  dict for { index entries } $chains {
    set entries [lsort -integer -index 0 $entries]
    set chain_domains [dict create]
    set previous_net ""
    set count 0
    foreach entry $entries {
      lassign $entry position clock name
      if { $position != $count } {
        lappend broken "chain $index: position $position out of order"
      }
      incr count
      dict set listed $name 1
      set domain [expr { [dict exists $domain_of $name] ? [dict get $domain_of $name] : "none" }]
      dict set chain_domains $domain 1
      set inst [$block findInst $name]
      if { $inst eq "NULL" || [$inst findITerm SI] eq "NULL" } {
        lappend broken "chain $index: $name is no scan flop"
        set previous_net ""
        continue
      }
      set scan_input [$inst findITerm SI]
      if { $previous_net eq "" } {
        set port [$block findBTerm "scan_in\[$index\]"]
        if { $port eq "NULL" || [$port getNet] eq "NULL" || ![drives [$port getNet] $scan_input] } {
          lappend broken "chain $index: scan_in does not reach $name"
        }
      } elseif { ![drives $previous_net $scan_input] } {
        lappend broken "chain $index: break before $name"
      }
      set previous_net [[$inst findITerm QN] getNet]
      if { $previous_net eq "NULL" } {
        set previous_net ""
      }
    }
    set last [lindex $entries end 2]
    if { [string match "*sync_stage1*" $last] } {
      lappend sync_ends "chain $index"
    }
    if { $previous_net eq "" || ![drives_port $previous_net "scan_out\[$index\]"] } {
      lappend broken "chain $index: $last does not reach scan_out"
    }
    if { [dict size $chain_domains] != 1 } {
      lappend crossings "chain $index ([dict keys $chain_domains])"
    } else {
      set domain [lindex [dict keys $chain_domains] 0]
      if { [dict exists $domain_count $domain] } {
        dict incr domain_count $domain
      }
    }
  }
  judge "no chain crosses a clock domain" [expr { [llength $crossings] == 0 }] "([lrange $crossings 0 3])"
  judge "14 core_clk, 1 lb_clk and 1 ring_clk chains" \
    [expr { [dict get $domain_count core_clk] == 14 && [dict get $domain_count lb_clk] == 1 \
      && [dict get $domain_count ring_clk] == 1 }] "($domain_count)"
  judge "chains connected from scan_in to scan_out" [expr { [llength $broken] == 0 }] \
    "([llength $broken], such as [lrange $broken 0 2])"
  judge "no chain ends on a synchronizer's first stage" [expr { [llength $sync_ends] == 0 }] "($sync_ends)"

  # Spare flops stay off the chains until an ECO uses them.
  set unlisted {}
  set spares 0
  foreach inst [$block getInsts] {
    if { ![regexp {^SDF} [[$inst getMaster] getName]] || [dict exists $listed [$inst getName]] } {
      continue
    }
    if { [string match spare_* [$inst getName]] } {
      incr spares
    } else {
      lappend unlisted [$inst getName]
    }
  }
  judge "every scan flop on a chain" [expr { [llength $unlisted] == 0 }] \
    "([llength $unlisted], such as [lrange $unlisted 0 2]; $spares spare flops off the chains)"
  set plain {}
  foreach inst [$block getInsts] {
    if { [regexp {^DFF} [[$inst getMaster] getName]] } {
      lappend plain [$inst getName]
    }
  }
  judge "no flop left without scan" [expr { [llength $plain] == 0 }] "([lrange $plain 0 2])"
}

if { [catch { run_checks } message] } {
  puts "FAIL: the check could not run: $message"
  incr failed
}
puts "floorplan check: $passed passed, $failed failed"
exit [expr { $failed > 0 || $passed == 0 ? 1 : 0 }]
