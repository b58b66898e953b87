# Cells of the clock networks in a final database, for the power report

source [file join [file dirname [info script]] common.tcl]

set clock_ports { core_clk lb_clk ring_clk scan_clk }

# Kinds of cell that end a clock's walk
proc is_register { master } {
  return [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} [$master getName]]
}

# The SRAMs' LEF marks no pin as a clock, so their clock pins (clk, rclk,
# wclk) are found by name.
proc is_macro_clock { mterm } {
  return [regexp -nocase {clk$} [$mterm getName]]
}

# The walk from one port. Every cell that the clock enters is noted with the
# nets it came in on, and the cells kept are those with a path on to a clock
# pin of a register, latch or SRAM. A clock that only reaches data pins (a
# flop's D, a gate's enable, an output port) adds nothing, because the cells
# on such a branch time data rather than the clock.
proc clock_network { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    error "clock port $port is missing or has no net"
  }
  set entries [dict create]
  set driver [dict create]
  set clocked_nets {}
  set clock_pins 0
  set pending [list [$bterm getNet]]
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
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [$master isBlock] } {
        if { [is_macro_clock [$iterm getMTerm]] } {
          lappend clocked_nets [$net getName]
          incr clock_pins
        }
        continue
      }
      if { [is_register $master] } {
        if { $pin eq "CLK" } {
          lappend clocked_nets [$net getName]
          incr clock_pins
        }
        continue
      }
      if { [string match "ICG*" [$master getName]] && $pin ne "CLK" } {
        continue
      }
      dict lappend entries [$inst getName] [$net getName]
      foreach output [$inst getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
          dict set driver [[$output getNet] getName] [$inst getName]
          lappend pending [$output getNet]
        }
      }
    }
  }

  # Back from the clock pins to the port
  set kept [dict create]
  set pending [lsort -unique $clocked_nets]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { ![dict exists $driver $net] } {
      continue
    }
    set name [dict get $driver $net]
    if { [dict exists $kept $name] } {
      continue
    }
    dict set kept $name 1
    lappend pending {*}[dict get $entries $name]
  }
  return [list [dict keys $kept] [expr { [dict size $entries] - [dict size $kept] }] $clock_pins]
}

proc cell_kind { inst } {
  set cell [[$inst getMaster] getName]
  switch -regexp -- $cell {
    {^ICG} { return gate }
    {^(BUF|HB)} { return buffer }
    {^INV} { return inverter }
  }
  if { [string match "*_clk_mux.*" [$inst getName]] } {
    return mux
  }
  return logic
}

proc write_clock_network { } {
  global clock_ports
  set odb [required_env ODB]
  set out [required_env CLOCK_NETWORK]
  if { ![file readable $odb] } {
    error "cannot read the database $odb"
  }
  read_db $odb
  set block [ord::get_db_block]

  set clocks [dict create]
  set summary {}
  foreach port $clock_ports {
    lassign [clock_network $port] names off_path sink_pins
    if { [llength $names] == 0 } {
      error "the walk from $port found no clock network cell"
    }
    foreach name $names {
      dict lappend clocks $name $port
    }
    lappend summary "$port [llength $names]"
    puts [format "%-9s %4d cells to %5d clock pins, %d cells reached that lead to no clock pin" \
      $port [llength $names] $sink_pins $off_path]
  }

  # One line a cell, with every clock that passes it
  set lines [list "# instance cell kind clocks"]
  set kinds [dict create]
  foreach name [lsort [dict keys $clocks]] {
    set inst [$block findInst $name]
    set kind [cell_kind $inst]
    dict incr kinds $kind
    lappend lines [join [list [string map {\\ {}} $name] [[$inst getMaster] getName] $kind \
      [join [dict get $clocks $name] ,]] " "]
  }
  set kind_counts {}
  dict for { kind count } $kinds {
    lappend kind_counts "$kind $count"
  }
  set count_line "count [dict size $clocks] cells ([join $kind_counts {, }]), by clock [join $summary {, }]"
  lappend lines $count_line
  write_text $out "[join $lines \n]\n"
  puts $count_line
}

if { [catch { write_clock_network } message] } {
  puts "FAIL clock network: $message"
  exit 1
}
