# Spare cell groups of a placed or final layout, found by their name prefix

source [file join [file dirname [info script]] common.tcl]

# Group content and totals
set spare_prefix spare_
set group_content {
  INVx2_ASAP7_75t_L   2
  NAND2x1_ASAP7_75t_L 1
  NOR2x1_ASAP7_75t_L  1
  AND2x2_ASAP7_75t_L  1
  OR2x2_ASAP7_75t_L   1
  AO32x1_ASAP7_75t_L  1
  OA332x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L  1
  BUFx2_ASAP7_75t_L   1
  SDFHx1_ASAP7_75t_L  2
  ICGx1_ASAP7_75t_L   1
}
set tie_masters { TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L }
set group_ties_max 2
set group_count_min 48
set group_count_max 90
set area_share_min 0.008
set area_share_max 0.015

# Grid and spread, in um
set grid_pitch 14.0
set grid_reach 5.0
set group_extent_max 5.0
set site_distance_max 17.5
set neighbour_gap_max 17.5

# Clock regions
set region_names { ingress correlate despread solve taps config ungated }
set nearest_flops 16
set clock_ports { core_clk lb_clk ring_clk scan_clk }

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

# Up to five offenders, with the total
proc offenders { items } {
  set text [join [lrange $items 0 4] ", "]
  if { [llength $items] > 5 } {
    append text ", and [expr { [llength $items] - 5 }] more"
  }
  return $text
}

proc is_tie { master_name } {
  return [expr { $master_name in $::tie_masters }]
}

proc is_register { master_name } {
  return [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} $master_name]
}

proc median { values } {
  set sorted [lsort -real $values]
  set middle [expr { [llength $sorted] / 2 }]
  if { [llength $sorted] % 2 } {
    return [lindex $sorted $middle]
  }
  return [expr { ([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0 }]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# Every instance with an input on a net that a clock port reaches, through
# buffers, inverters, muxes and the clock pin of every clock gate
proc clocked_instances { ports } {
  set block [ord::get_db_block]
  set reached [dict create]
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      error "no net on clock port $port"
    }
    lappend pending [$bterm getNet]
  }
  set visited [dict create]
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
      dict set reached [$inst getName] "[$inst getName]/[[$iterm getMTerm] getName]"
      if { [[$inst getMaster] isBlock] || [is_register $master_name] } {
        continue
      }
      if { [string match "ICG*" $master_name] } {
        if { [[$iterm getMTerm] getName] eq "CLK" && [[$inst findITerm GCLK] getNet] ne "NULL" } {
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
  return $reached
}

# The single driver of a spare input, as "instance master", or why not
proc input_driver { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return "open"
  }
  if { [llength [$net getBTerms]] > 0 } {
    return "port net [$net getName]"
  }
  set drivers {}
  foreach other [$net getITerms] {
    if { [$other getIoType] eq "OUTPUT" } {
      lappend drivers [$other getInst]
    }
  }
  if { [llength $drivers] != 1 } {
    return "[llength $drivers] drivers on [$net getName]"
  }
  set driver [lindex $drivers 0]
  return [list [$driver getName] [[$driver getMaster] getName]]
}

# An ECO's mapping, one "instance pin net" a line
proc read_mapping { path } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  set entries {}
  set number 0
  foreach line [split [read_text $path] "\n"] {
    incr number
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    if { [catch { llength $line } words] || $words != 3 } {
      error "$path line $number is not 'instance pin net': $line"
    }
    lappend entries $line
  }
  if { [llength $entries] == 0 } {
    error "$path lists no pin"
  }
  return $entries
}

# Every signal and clock pin of the block, as a dict of "instance/pin" to its
# net's name, "-" where open. The written connections (WRITE_CONNECTIONS) and
# the comparison with them both take it from here.
proc block_connections { block } {
  set connections [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ni { SIGNAL CLOCK } } {
        continue
      }
      set net [$iterm getNet]
      dict set connections "[$inst getName]/[[$iterm getMTerm] getName]" [expr { $net eq "NULL" ? "-" : [$net getName] }]
    }
  }
  return $connections
}

proc read_connections { path } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  set connections [dict create]
  set number 0
  foreach line [split [string trimright [read_text $path] "\n"] "\n"] {
    incr number
    if { $number == 1 && [string index $line 0] eq "#" } {
      continue
    }
    set fields [split $line " "]
    if { [llength $fields] != 2 || [lindex $fields 0] eq "" || [lindex $fields 1] eq "" } {
      error "$path line $number is not 'instance/pin net': $line"
    }
    dict set connections {*}$fields
  }
  if { [dict size $connections] == 0 } {
    error "$path lists no pin"
  }
  return $connections
}

proc check_spares { } {
  set odb [required_env ODB]
  if { ![file readable $odb] } {
    error "cannot read $odb"
  }
  read_db $odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # The mapping is read ahead of the damage, so that a case can edit it.
  set mapping {}
  set with_mapping [expr { [info exists ::env(SPARE_MAPPING)] && $::env(SPARE_MAPPING) ne "" }]
  if { $with_mapping } {
    set mapping [read_mapping $::env(SPARE_MAPPING)]
    puts "mapping: $::env(SPARE_MAPPING), [llength $mapping] pins"
  }
  if { [info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne "" } {
    puts "damage: $::env(CHECK_DAMAGE)"
    source $::env(CHECK_DAMAGE)
  }
  set report_lines {}

  # Spares by group
  set groups [dict create]
  set bad_names {}
  set spares {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match "${::spare_prefix}*" $name] } {
      continue
    }
    if { ![regexp "^(${::spare_prefix}g\[0-9\]+_)\[a-z0-9_\]+\$" $name - group] } {
      lappend bad_names $name
      continue
    }
    dict lappend groups $group $inst
    lappend spares $inst
  }
  if { [dict size $groups] == 0 } {
    error "no instance named ${::spare_prefix}*"
  }
  set group_names [lsort [dict keys $groups]]
  set group_count [llength $group_names]

  # Used spares, with their mapped pins
  set used [dict create]
  foreach entry $mapping {
    lassign $entry inst_name pin_name net_name
    if { [string match "${::spare_prefix}*" $inst_name] } {
      dict lappend used $inst_name [list $pin_name $net_name]
    }
  }
  set used_count 0
  foreach inst $spares {
    if { [dict exists $used [$inst getName]] } {
      incr used_count
    }
  }
  set scope [expr { $with_mapping ? "unused " : "" }]

  # Count by kind
  set kinds [dict create]
  foreach inst $spares {
    dict incr kinds [[$inst getMaster] getName]
  }
  lappend report_lines "Spare cells by kind" "" [format "%-22s %6s %9s" cell count "area um2"]
  set spare_area 0.0
  foreach master_name [lsort [dict keys $kinds]] {
    set master [[ord::get_db] findMaster $master_name]
    set area [expr { [dict get $kinds $master_name] * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    set spare_area [expr { $spare_area + $area }]
    lappend report_lines [format "%-22s %6d %9.2f" $master_name [dict get $kinds $master_name] $area]
  }
  lappend report_lines [format "%-22s %6d %9.2f" total [llength $spares] $spare_area] ""
  if { $with_mapping } {
    lappend report_lines "Used spare cells" "" [format "%-22s %-22s %4s" instance cell pins]
    set used_pins 0
    foreach inst_name [lsort [dict keys $used]] {
      set inst [$block findInst $inst_name]
      set master_name [expr { $inst eq "NULL" ? "missing" : [[$inst getMaster] getName] }]
      set pins [llength [dict get $used $inst_name]]
      incr used_pins $pins
      lappend report_lines [format "%-22s %-22s %4d" $inst_name $master_name $pins]
    }
    lappend report_lines [format "%-22s %-22s %4d" total "[dict size $used] cells" $used_pins] ""
  }
  foreach line $report_lines {
    puts $line
  }

  set count_misses {}
  if { $group_count < $::group_count_min || $group_count > $::group_count_max } {
    lappend count_misses "$group_count groups"
  }
  dict for { master_name per_group } $::group_content {
    set found [expr { [dict exists $kinds $master_name] ? [dict get $kinds $master_name] : 0 }]
    if { $found != $per_group * $group_count } {
      lappend count_misses "$found $master_name for [expr { $per_group * $group_count }]"
    }
  }
  foreach name $bad_names {
    lappend count_misses "$name outside the group names"
  }
  judge "spare count" [expr { [llength $count_misses] == 0 }] \
    "($group_count groups, within $::group_count_min to $::group_count_max, [llength $spares] cells[expr {
      $with_mapping ? ", $used_count used and [expr { [llength $spares] - $used_count }] unused" : "" }][expr {
      [llength $count_misses] ? ", wrong: [offenders $count_misses]" : "" }])"

  # Wiring of the mapped cells
  # A spare pin on a mapped net must be listed too, so that a used spare
  # left out of the mapping shows here as well as in the checks of the
  # unused ones.
  if { $with_mapping } {
    set wiring_misses {}
    set listed [dict create]
    set listed_cells [dict create]
    set mapped_nets [dict create]
    foreach entry $mapping {
      lassign $entry inst_name pin_name net_name
      set pin "$inst_name/$pin_name"
      if { [dict exists $listed $pin] } {
        lappend wiring_misses "$pin listed twice"
        continue
      }
      dict set listed $pin $net_name
      dict set listed_cells $inst_name 1
      dict set mapped_nets $net_name 1
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } {
        lappend wiring_misses "no instance $inst_name"
        continue
      }
      set iterm [$inst findITerm $pin_name]
      if { $iterm eq "NULL" } {
        lappend wiring_misses "$inst_name has no pin $pin_name"
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        lappend wiring_misses "$pin open, not on $net_name"
      } elseif { [$net getName] ne $net_name } {
        lappend wiring_misses "$pin on [$net getName], not on $net_name"
      }
    }
    foreach inst_name [dict keys $used] {
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] ni { SIGNAL CLOCK } } {
          continue
        }
        set pin "$inst_name/[[$iterm getMTerm] getName]"
        if { ![dict exists $listed $pin] } {
          set net [$iterm getNet]
          lappend wiring_misses "$pin [expr { $net eq "NULL" ? "open" : "on [$net getName]" }] and not listed"
        }
      }
    }
    foreach net_name [dict keys $mapped_nets] {
      set net [$block findNet $net_name]
      if { $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if { [string match "${::spare_prefix}*" $pin] && ![dict exists $listed $pin] } {
          lappend wiring_misses "$pin on $net_name and not listed"
        }
      }
    }
    judge "wiring" [expr { [llength $wiring_misses] == 0 }] \
      "([dict size $listed] pins of [dict size $listed_cells] cells on their mapped nets, every pin of the\
      [dict size $used] used spares listed, no other spare pin on a mapped net[expr {
        [llength $wiring_misses] ? ", wrong: [offenders $wiring_misses]" : "" }])"

    # Against the connections of the layout that the ECO started from
    # (SPARE_BASE), every pin that the mapping does not list must be on the
    # net that it was on there, so that no pin of another cell joins or
    # leaves a net unseen.
    if { [info exists ::env(SPARE_BASE)] && $::env(SPARE_BASE) ne "" } {
      set base [read_connections $::env(SPARE_BASE)]
      set current [block_connections $block]
      set connection_misses {}
      set compared 0
      dict for { pin net_name } $current {
        if { [dict exists $listed $pin] } {
          continue
        }
        incr compared
        if { ![dict exists $base $pin] } {
          lappend connection_misses "$pin is new"
        } elseif { [dict get $base $pin] ne $net_name } {
          lappend connection_misses "$pin on $net_name, was on [dict get $base $pin]"
        }
      }
      dict for { pin net_name } $base {
        if { ![dict exists $current $pin] } {
          lappend connection_misses "$pin (on $net_name) is gone"
        }
      }
      judge "connections" [expr { [llength $connection_misses] == 0 }] \
        "($compared pins outside the mapping on the nets of [file tail $::env(SPARE_BASE)][expr {
          [llength $connection_misses] ? ", wrong: [offenders $connection_misses]" : "" }])"
    }
  }

  # Content, placement status and dont_touch
  set content_misses {}
  set status_misses {}
  set touch_misses {}
  dict for { group members } $groups {
    set found [dict create]
    set ties 0
    foreach inst $members {
      set master_name [[$inst getMaster] getName]
      if { [is_tie $master_name] } {
        incr ties
      } else {
        dict incr found $master_name
      }
      if { [$inst getPlacementStatus] ni { FIRM LOCKED } } {
        lappend status_misses "[$inst getName] [$inst getPlacementStatus]"
      }
      if { [dict exists $used [$inst getName]] } {
        if { ![$inst isDoNotTouch] } {
          lappend touch_misses "[$inst getName] used, not set"
        }
      } elseif { [is_register $master_name] == [$inst isDoNotTouch] } {
        lappend touch_misses "[$inst getName] [expr { [$inst isDoNotTouch] ? "set" : "not set" }]"
      }
    }
    set wrong {}
    dict for { master_name per_group } $::group_content {
      set have [expr { [dict exists $found $master_name] ? [dict get $found $master_name] : 0 }]
      if { $have != $per_group } {
        lappend wrong "$have $master_name"
      }
    }
    dict for { master_name have } $found {
      if { ![dict exists $::group_content $master_name] } {
        lappend wrong "$have $master_name"
      }
    }
    if { $ties < 1 || $ties > $::group_ties_max } {
      lappend wrong "$ties tie cells"
    }
    if { [llength $wrong] > 0 } {
      lappend content_misses "$group holds [join $wrong {, }]"
    }
  }
  judge "group content" [expr { [llength $content_misses] == 0 }] \
    "(every group holds [expr { [tcl::mathop::+ {*}[dict values $::group_content]] }] cells and 1 to\
    $::group_ties_max tie cells[expr { [llength $content_misses] ? ", wrong: [offenders $content_misses]" : "" }])"
  judge "placement status" [expr { [llength $status_misses] == 0 }] \
    "(FIRM or LOCKED[expr { [llength $status_misses] ? ", wrong: [offenders $status_misses]" : "" }])"
  judge "dont_touch" [expr { [llength $touch_misses] == 0 }] \
    "(set on every [expr { $with_mapping ? "used spare and on every unused one" : "spare" }] but the flops[expr {
      [llength $touch_misses] ? ", wrong: [offenders $touch_misses]" : "" }])"

  # Ties, open outputs and scan pins
  set tie_misses {}
  set output_misses {}
  set scan_misses {}
  set tie_nets [dict create]
  dict for { group members } $groups {
    foreach inst $members {
      if { [dict exists $used [$inst getName]] } {
        continue
      }
      set master_name [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] ni { SIGNAL CLOCK } } {
          continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if { [is_tie $master_name] } {
          if { [$iterm getNet] ne "NULL" } {
            dict set tie_nets [[$iterm getNet] getName] $group
          }
          continue
        }
        if { [$iterm getIoType] eq "OUTPUT" } {
          set net [$iterm getNet]
          if { $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
            lappend output_misses "$pin drives [$net getName]"
          }
          continue
        }
        set driver [input_driver $iterm]
        set tied [expr { [llength $driver] == 2 && [is_tie [lindex $driver 1]] \
          && [string match "$group*" [lindex $driver 0]] }]
        if { !$tied } {
          set text "$pin from [expr { [llength $driver] == 2 ? "[lindex $driver 0] on [[$iterm getNet] getName]" : $driver }]"
          lappend tie_misses $text
          if { [[$iterm getMTerm] getName] in { SI SE } } {
            lappend scan_misses $text
          }
        }
      }
    }
  }

  # A spare tie drives its own group's inputs and nothing else
  dict for { net_name group } $tie_nets {
    foreach iterm [[$block findNet $net_name] getITerms] {
      if { [$iterm getIoType] eq "INPUT" && ![string match "$group*" [[$iterm getInst] getName]] } {
        lappend tie_misses "$net_name drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if { [llength [[$block findNet $net_name] getBTerms]] > 0 } {
      lappend tie_misses "$net_name reaches a port"
    }
  }
  judge "ties" [expr { [llength $tie_misses] == 0 }] \
    "(every ${scope}spare input on its own group's tie cell[expr { [llength $tie_misses] ? ", wrong: [offenders $tie_misses]" : "" }])"
  judge "open outputs" [expr { [llength $output_misses] == 0 }] \
    "(no ${scope}spare output drives a load[expr { [llength $output_misses] ? ", wrong: [offenders $output_misses]" : "" }])"
  judge "scan pins" [expr { [llength $scan_misses] == 0 }] \
    "(SI and SE of every ${scope}spare on its tie cell[expr { [llength $scan_misses] ? ", wrong: [offenders $scan_misses]" : "" }])"

  # Clocks
  set reached [clocked_instances $::clock_ports]
  set clock_misses {}
  foreach inst $spares {
    if { [dict exists $reached [$inst getName]] && ![dict exists $used [$inst getName]] } {
      lappend clock_misses [dict get $reached [$inst getName]]
    }
  }
  judge "clock reach" [expr { [llength $clock_misses] == 0 }] \
    "(no ${scope}spare reached from [join $::clock_ports {, }][expr { [llength $clock_misses] ? ", reached: [offenders $clock_misses]" : "" }])"

  # Area share of the rows
  set row_area 0.0
  foreach row [$block getRows] {
    set site [$row getSite]
    set row_area [expr { $row_area + double([$row getSiteCount]) * [$row getSpacing] * [$site getHeight] }]
  }
  set row_area [expr { $row_area / $dbu / $dbu }]
  set share [expr { $spare_area / $row_area }]
  judge "area share" [expr { $share >= $::area_share_min && $share <= $::area_share_max }] \
    [format "(%.1f um2 of %.1f um2 of rows, %.2f%%, within %.1f%% to %.1f%%)" $spare_area $row_area \
    [expr { 100 * $share }] [expr { 100 * $::area_share_min }] [expr { 100 * $::area_share_max }]]

  # Group centres and extent
  # The centre is the median of the cells' centres, so one stray cell does
  # not drag its group along.
  set centres [dict create]
  set extent_misses {}
  foreach group $group_names {
    set members [dict get $groups $group]
    set xs {}
    set ys {}
    foreach inst $members {
      lassign [center $inst] x y
      lappend xs [expr { $x / $dbu }]
      lappend ys [expr { $y / $dbu }]
    }
    set gx [median $xs]
    set gy [median $ys]
    dict set centres $group [list $gx $gy]
    foreach inst $members {
      lassign [center $inst] x y
      set distance [expr { hypot($x / $dbu - $gx, $y / $dbu - $gy) }]
      if { $distance > $::group_extent_max } {
        lappend extent_misses [format "%s %.1f um from its group" [$inst getName] $distance]
      }
    }
  }

  # Grid points outside the SRAM keep-outs and the blockages
  set keepouts {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr { $halo eq "NULL" ? [list 0 0 0 0] : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] }]
    lappend keepouts [list [expr { [$box xMin] - [lindex $margin 0] }] [expr { [$box yMin] - [lindex $margin 1] }] \
      [expr { [$box xMax] + [lindex $margin 2] }] [expr { [$box yMax] + [lindex $margin 3] }]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set core [$block getCoreArea]
  set columns [expr { max(1, round(double([$core dx]) / $dbu / $::grid_pitch)) }]
  set lines [expr { max(1, round(double([$core dy]) / $dbu / $::grid_pitch)) }]
  set points {}
  for { set line 0 } { $line < $lines } { incr line } {
    for { set column 0 } { $column < $columns } { incr column } {
      set px [expr { round([$core xMin] + ($column + 0.5) * double([$core dx]) / $columns) }]
      set py [expr { round([$core yMin] + ($line + 0.5) * double([$core dy]) / $lines) }]
      set inside 0
      foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if { $px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2 } {
          set inside 1
        }
      }
      if { !$inside } {
        lappend points [list [expr { double($px) / $dbu }] [expr { double($py) / $dbu }]]
      }
    }
  }
  set grid_misses {}
  set placed_groups [dict create]
  set largest_offset 0.0
  foreach point $points {
    lassign $point px py
    set found 0
    dict for { group centre } $centres {
      lassign $centre gx gy
      set offset [expr { hypot($gx - $px, $gy - $py) }]
      if { $offset <= $::grid_reach } {
        set found 1
        set largest_offset [expr { max($largest_offset, $offset) }]
        dict set placed_groups $group 1
      }
    }
    if { !$found } {
      lappend grid_misses [format "no group at (%.1f, %.1f)" $px $py]
    }
  }
  foreach group $group_names {
    if { ![dict exists $placed_groups $group] } {
      lassign [dict get $centres $group] gx gy
      lappend grid_misses [format "%s at (%.1f, %.1f) off the grid" $group $gx $gy]
    }
  }
  judge "grid" [expr { [llength $grid_misses] == 0 }] \
    [format "(%d of %d points of a %d x %d grid outside the keep-outs hold a group within %.1f um, at most %.1f um off%s)" \
    [expr { [llength $points] - [llength [lsearch -all -glob $grid_misses "no group*"]] }] [llength $points] \
    $columns $lines $::grid_reach $largest_offset [expr { [llength $grid_misses] ? ", wrong: [offenders $grid_misses]" : "" }]]

  # Spread: row sites on a 1.08 um lattice to their nearest group, and each
  # group to its nearest neighbour
  set samples {}
  set site_distance 0.0
  set farthest {}
  set step [expr { round(1.08 * $dbu) }]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y0
    set row_height [[$row getSite] getHeight]
    if { ($y0 - [$core yMin]) % $step != 0 && $y0 + $row_height < [$core yMax] } {
      continue
    }
    set y [expr { ($y0 + $row_height / 2.0) / $dbu }]
    set x_end [expr { $x0 + [$row getSiteCount] * [$row getSpacing] }]
    for { set x $x0 } { $x <= $x_end } { incr x $step } {
      lappend samples [list [expr { min($x, $x_end) / double($dbu) }] $y]
    }
    lappend samples [list [expr { $x_end / double($dbu) }] $y]
  }
  set centre_list [dict values $centres]
  foreach sample $samples {
    lassign $sample sx sy
    set nearest 1e9
    foreach centre $centre_list {
      set distance [expr { hypot([lindex $centre 0] - $sx, [lindex $centre 1] - $sy) }]
      if { $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $site_distance } {
      set site_distance $nearest
      set farthest $sample
    }
  }
  set neighbour_gap 0.0
  set loneliest ""
  dict for { group centre } $centres {
    set nearest 1e9
    dict for { other other_centre } $centres {
      if { $other ne $group } {
        set nearest [expr { min($nearest, hypot([lindex $centre 0] - [lindex $other_centre 0], \
          [lindex $centre 1] - [lindex $other_centre 1])) }]
      }
    }
    if { $nearest > $neighbour_gap } {
      set neighbour_gap $nearest
      set loneliest $group
    }
  }
  set spread_misses $extent_misses
  if { $site_distance > $::site_distance_max } {
    lappend spread_misses [format "a row site at (%.1f, %.1f) is %.1f um from the nearest group" {*}$farthest $site_distance]
  }
  if { $neighbour_gap > $::neighbour_gap_max } {
    lappend spread_misses [format "%s is %.1f um from its nearest neighbour" $loneliest $neighbour_gap]
  }
  judge "spread" [expr { [llength $spread_misses] == 0 }] \
    [format "(row sites at most %.1f um from a group and neighbours at most %.1f um apart, against %.1f and %.1f,\
    cells within %.1f um of their group's centre%s)" $site_distance $neighbour_gap $::site_distance_max \
    $::neighbour_gap_max $::group_extent_max [expr { [llength $spread_misses] ? ", wrong: [offenders $spread_misses]" : "" }]]

  # Clock regions: the majority of the nearest core_clk flops, ties to the
  # region of the nearest flop among those tied
  lassign [clock_sinks core_clk] sinks gates
  set flops {}
  dict for { region entries } $sinks {
    foreach entry $entries {
      lassign $entry pin kind
      if { $kind ne "flop" } {
        continue
      }
      set inst [$block findInst [file dirname $pin]]
      if { ![$inst isPlaced] } {
        error "[$inst getName] is not placed"
      }
      lassign [center $inst] x y
      lappend flops [list [expr { $x / $dbu }] [expr { $y / $dbu }] $region]
    }
  }
  if { [llength $flops] < $::nearest_flops } {
    error "only [llength $flops] core_clk flops found"
  }
  set region_groups [dict create]
  foreach region $::region_names {
    dict set region_groups $region 0
  }
  set group_regions [dict create]
  dict for { group centre } $centres {
    lassign $centre gx gy
    set by_distance {}
    foreach flop $flops {
      lassign $flop x y region
      lappend by_distance [list [expr { hypot($x - $gx, $y - $gy) }] $region]
    }
    set votes [dict create]
    set order {}
    foreach entry [lrange [lsort -real -index 0 $by_distance] 0 [expr { $::nearest_flops - 1 }]] {
      set region [lindex $entry 1]
      dict incr votes $region
      if { $region ni $order } {
        lappend order $region
      }
    }
    set winner [lindex $order 0]
    foreach region $order {
      if { [dict get $votes $region] > [dict get $votes $winner] } {
        set winner $region
      }
    }
    dict set group_regions $group $winner
    dict incr region_groups $winner
  }
  # Every region's flops must have a group within reach, whatever the count
  # of groups that the majority gives the region.
  set reach [dict create]
  foreach region $::region_names {
    dict set reach $region 0.0
  }
  foreach flop $flops {
    lassign $flop x y region
    set nearest 1e9
    dict for { group centre } $centres {
      lassign $centre gx gy
      set nearest [expr { min($nearest, hypot($x - $gx, $y - $gy)) }]
    }
    if { ![dict exists $reach $region] || $nearest > [dict get $reach $region] } {
      dict set reach $region $nearest
    }
  }
  set region_misses {}
  set region_text {}
  dict for { region distance } $reach {
    lappend region_text [format "%s %d groups, flops within %.1f um" $region [dict get $region_groups $region] $distance]
    if { $region ni $::region_names } {
      lappend region_misses "$region is no clock region"
    } elseif { $distance > $::site_distance_max } {
      lappend region_misses [format "%s %.1f um" $region $distance]
    }
  }
  judge "regions" [expr { [llength $region_misses] == 0 }] \
    "([join $region_text {, }], at most $::site_distance_max um[expr {
      [llength $region_misses] ? ", wrong: [offenders $region_misses]" : "" }])"

  # Report
  set region_lines [list "Spare groups by clock region" "" [format "%-12s %6s" region groups]]
  dict for { region count } $region_groups {
    lappend region_lines [format "%-12s %6d" $region $count]
  }
  puts [join $region_lines "\n"]
  lappend report_lines {*}$region_lines "" \
    [format "spare area %.1f um2 of %.1f um2 of rows (%.2f%%)" $spare_area $row_area [expr { 100 * $share }]] \
    [format "largest distance from a row site to a group %.1f um, largest gap between neighbouring groups %.1f um" \
    $site_distance $neighbour_gap] "" "Spare groups" "" [format "%-14s %8s %8s %-10s" group x y region]
  foreach group $group_names {
    lassign [dict get $centres $group] gx gy
    lappend report_lines [format "%-14s %8.2f %8.2f %-10s" $group $gx $gy [dict get $group_regions $group]]
  }
  if { [info exists ::env(REPORT)] && $::env(REPORT) ne "" } {
    write_text $::env(REPORT) "[join $report_lines "\n"]\n"
  }
}

# WRITE_CONNECTIONS: write the connections of ODB for a later SPARE_BASE, and stop
if { [info exists ::env(WRITE_CONNECTIONS)] && $::env(WRITE_CONNECTIONS) ne "" } {
  if { [catch {
    read_db [required_env ODB]
    set lines {}
    dict for { pin net_name } [block_connections [ord::get_db_block]] {
      lappend lines "$pin $net_name"
    }
    write_text $::env(WRITE_CONNECTIONS) "# connections of [required_env ODB]\n[join $lines "\n"]\n"
    puts "spare cells: wrote [llength $lines] connections to $::env(WRITE_CONNECTIONS)"
  } message] } {
    puts "FAIL the connections could not be written: $message"
    exit 1
  }
  exit 0
}

if { [catch { check_spares } message] } {
  puts "FAIL the check could not run: $message"
  exit 1
}
puts "spare cells: $::passed passed, $::failed failed"
exit [expr { $::failed > 0 }]
