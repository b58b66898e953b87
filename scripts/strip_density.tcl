# Cell area and density of each vertical strip between the SRAM columns
# (STRIP_ODB, STRIP_REPORT, optional STRIP_TARGET_DENSITY for the widths that
# each strip would need at that density)

source [file join [file dirname [info script]] common.tcl]

read_db [required_env STRIP_ODB]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [expr { double($value) / $::dbu }] }

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_height [expr { $core_ury - $core_lly }]

# Macros with their keep-outs, by kind
set boxes {}
set tones {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set keep [expr { $halo eq "NULL" ? 0.0 : [um [$halo xMin]] }]
  set entry [list [expr { [um [$box xMin]] - $keep }] [expr { [um [$box yMin]] - $keep }] \
    [expr { [um [$box xMax]] + $keep }] [expr { [um [$box yMax]] + $keep }] [$master getName]]
  lappend boxes $entry
  if { [$master getName] eq "fakeregfile_128x64" } {
    lappend tones $entry
  }
}
set tones [lsort -real -index 0 $tones]
set tap [lsearch -inline -index 4 $boxes fakeram_256x128]
if { [llength $tones] != 4 || $tap eq "" } {
  error "strip density: expected four tone SRAMs and a tap SRAM"
}
set west_column [lindex $tones 0]
set east_column [lindex $tones 2]

# Strips from west to east
set strips [list \
  west $core_llx [lindex $west_column 0] \
  {west column} [lindex $west_column 0] [lindex $west_column 2] \
  channel [lindex $west_column 2] [lindex $east_column 0] \
  {east column} [lindex $east_column 0] [lindex $east_column 2] \
  solve [lindex $east_column 2] [lindex $tap 0] \
  {tap column} [lindex $tap 0] [lindex $tap 2] \
  east [lindex $tap 2] $core_urx]

# Free area: the strip less the macros and keep-outs in it
proc overlap { a_low a_high b_low b_high } {
  return [expr { max(0.0, min($a_high, $b_high) - max($a_low, $b_low)) }]
}

set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2.0 }]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  foreach { name low high } $strips {
    if { $x >= $low && $x < $high } {
      set sum [expr { [dict exists $areas $name] ? [dict get $areas $name] : 0.0 }]
      dict set areas $name [expr { $sum + $area }]
      break
    }
  }
}

set target [expr { [info exists ::env(STRIP_TARGET_DENSITY)] ? $::env(STRIP_TARGET_DENSITY) : 0.70 }]
set lines [list "# Strips of [file tail $::env(STRIP_ODB)], cells by centre, free area without macros and keep-outs" \
  [format "%-12s %8s %8s %8s %10s %10s %8s %10s" strip from to width "cells um2" "free um2" density "width at [format %.0f%% [expr { 100 * $target }]]"]]
foreach { name low high } $strips {
  set width [expr { $high - $low }]
  set blocked 0.0
  foreach box $boxes {
    lassign $box llx lly urx ury
    set blocked [expr { $blocked + [overlap $low $high $llx $urx] * [overlap $core_lly $core_ury $lly $ury] }]
  }
  set free [expr { $width * $core_height - $blocked }]
  set cells [expr { [dict exists $areas $name] ? [dict get $areas $name] : 0.0 }]
  set density [expr { $free > 0 ? $cells / $free : 0.0 }]
  # Width at the target density for a strip without macros
  set needed [expr { $cells / $target / $core_height }]
  lappend lines [format "%-12s %8.2f %8.2f %8.2f %10.1f %10.1f %7.1f%% %10.2f" $name $low $high $width $cells $free \
    [expr { 100 * $density }] $needed]
}
write_text [required_env STRIP_REPORT] "[join $lines \n]\n"
puts [join $lines \n]
