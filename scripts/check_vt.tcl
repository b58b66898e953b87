# SLVT share of the final layout's cells, fill, decap and taps left out

set slvt_share_max 0.35

proc check_vt { } {
  global slvt_share_max
  if { ![info exists ::env(ODB)] || ![file readable $::env(ODB)] } {
    error "ODB is not set or cannot be read"
  }
  read_db $::env(ODB)
  set block [ord::get_db_block]
  if { [info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne "" } {
    puts "damage: $::env(CHECK_DAMAGE)"
    source $::env(CHECK_DAMAGE)
  }

  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in { CORE_SPACER CORE_WELLTAP } } {
      continue
    }
    if { ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] - vt] } {
      error "cell [$inst getName] has no threshold voltage in its name ([$master getName])"
    }
    dict incr counts $vt
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if { $total == 0 } {
    error "no cells found"
  }
  dict for { vt count } $counts {
    puts [format "%-4s %7d %5.1f%%" ${vt}VT $count [expr { 100.0 * $count / $total }]]
  }
  set share [expr { double([dict get $counts SL]) / $total }]
  set ok [expr { $share <= $slvt_share_max }]
  puts [format "%s SLVT share (%d of %d cells, %.1f%%, at most %.0f%%)" [expr { $ok ? "pass:" : "FAIL" }] \
    [dict get $counts SL] $total [expr { 100 * $share }] [expr { 100 * $slvt_share_max }]]
  return $ok
}

if { [catch { check_vt } ok] } {
  puts "FAIL the check could not run: $ok"
  exit 1
}
exit [expr { !$ok }]
