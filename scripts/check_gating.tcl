# Share of core_clk flops behind a regional gate, traced through the final netlist's clock nets

# The pass-through flops are left out of both counts.
set gated_share_min 0.90

proc check_gating { } {
  global gated_share_min
  if { ![info exists ::env(ODB)] || ![file readable $::env(ODB)] } {
    error "ODB is not set or cannot be read"
  }
  read_db $::env(ODB)
  set block [ord::get_db_block]
  if { [info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne "" } {
    puts "damage: $::env(CHECK_DAMAGE)"
    source $::env(CHECK_DAMAGE)
  }

  # Walk from the port, noting the regional gate that each flop sits behind.
  # A gate behind a regional gate is a leaf gate, and its flops count with
  # their regional gate.
  set port [$block findBTerm core_clk]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    error "no net on core_clk"
  }
  set behind [dict create]
  set visited [dict create]
  set leaves [dict create]
  set pending [list [list [$port getNet] ungated {}]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net region leaf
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
        continue
      }
      if { [regexp {^(SDF|DFF)} [$master getName]] } {
        if { $pin eq "CLK" } {
          dict set behind [$inst getName] $region
          if { $leaf ne "" } {
            dict incr leaves $leaf
          }
        }
        continue
      }
      if { [string match "ICG*" [$master getName]] } {
        set output [[$inst findITerm GCLK] getNet]
        if { $pin ne "CLK" || $output eq "NULL" } {
          continue
        }
        if { $region eq "ungated" } {
          lappend pending [list $output [$inst getName] {}]
        } else {
          lappend pending [list $output $region [$inst getName]]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
          lappend pending [list [$output getNet] $region $leaf]
        }
      }
    }
  }

  set counts [dict create]
  set passthru 0
  dict for { name region } $behind {
    if { [string match "u_passthru.*" $name] } {
      incr passthru
      continue
    }
    dict incr counts $region
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if { $total == 0 } {
    error "no core_clk flops found"
  }
  set ungated [expr { [dict exists $counts ungated] ? [dict get $counts ungated] : 0 }]
  set gates [expr { [dict size $counts] - ([dict exists $counts ungated] ? 1 : 0) }]
  if { $gates != 6 } {
    puts "note: flops found behind $gates regional gates, not 6"
  }
  dict for { region count } $counts {
    puts [format "%-24s %6d" $region $count]
  }
  puts [format "%-24s %6d (left out)" pass-through $passthru]
  foreach leaf [lsort [dict keys $leaves]] {
    puts [format "leaf gate %s: %d flops, counted with their regional gate" $leaf [dict get $leaves $leaf]]
  }
  set share [expr { double($total - $ungated) / $total }]
  set ok [expr { $share >= $gated_share_min }]
  puts [format "%s gated share (%d of %d core_clk flops behind a gate, %.1f%%, at least %.0f%%)" \
    [expr { $ok ? "pass:" : "FAIL" }] [expr { $total - $ungated }] $total [expr { 100 * $share }] \
    [expr { 100 * $gated_share_min }]]
  return $ok
}

if { [catch { check_gating } ok] } {
  puts "FAIL the check could not run: $ok"
  exit 1
}
exit [expr { !$ok }]
