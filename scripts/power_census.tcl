# Clock sinks by gate, hold buffers by endpoint and the scan links of a final
# database, for scripts/power_census.py

source [file join [file dirname [info script]] common.tcl]

set odb [required_env ODB]
set out_dir [required_env CENSUS_DIR]
if { ![file readable $odb] } {
  error "cannot read the database $odb"
}
read_db $odb
set block [ord::get_db_block]

proc clean { name } {
  return [string map {\\ {}} $name]
}

proc is_register { master } {
  return [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} [$master getName]]
}

proc is_buffer { master } {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc is_hold { inst } {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return NULL
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

proc pin_name { iterm } {
  return "[clean [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Clock sinks
# Each sink gets the gates above it, outermost first, and the cell that
# drives its clock pin, which names its leaf tree. The muxes and buffers of
# the trees and the gates are kept with the cell that drives them. The SRAMs' LEF marks no
# pin as a clock, so their clock pins are found by name.
set sink_lines [list [join {pin kind gates driver} \t]]
set gate_sinks [dict create]
set gate_parent [dict create]
set gate_cells [dict create]
set cell_gates [dict create]
foreach port { core_clk lb_clk ring_clk } {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    error "clock port $port is missing or has no net"
  }
  set pending [list [list [$bterm getNet] {}]]
  set visited [dict create]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net gates
    set pending [lrange $pending 1 end]
    if { [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    set driver [net_driver $net]
    set driver_name [expr { $driver eq "NULL" ? "port:$port" : [clean [[$driver getInst] getName]] }]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set kind ""
      if { [$master isBlock] } {
        if { [regexp -nocase {clk$} $pin] } {
          set kind macro
        }
      } elseif { [is_register $master] } {
        if { $pin eq "CLK" } {
          set kind flop
        }
      } elseif { [string match "ICG*" [$master getName]] } {
        if { $pin eq "CLK" } {
          set gate [clean [$inst getName]]
          dict set cell_gates $gate [list [expr { [llength $gates] ? [join $gates ,] : "-" }] $driver_name]
          dict set gate_parent $gate [expr { [llength $gates] ? [lindex $gates end] : "-" }]
          dict set gate_cells $gate [$master getName]
          lappend pending [list [[$inst findITerm GCLK] getNet] [concat $gates [list $gate]]]
        }
        continue
      } else {
        set net_out [output_net $inst]
        if { $net_out ne "NULL" } {
          dict set cell_gates [clean [$inst getName]] [list [expr { [llength $gates] ? [join $gates ,] : "-" }] $driver_name]
          lappend pending [list $net_out $gates]
        }
        continue
      }
      if { $kind eq "" } {
        continue
      }
      set gate_list [expr { [llength $gates] ? [join $gates ,] : "-" }]
      lappend sink_lines [join [list [pin_name $iterm] $kind $gate_list $driver_name] \t]
      foreach gate $gates {
        dict lappend gate_sinks $gate $kind
      }
    }
  }
}
write_text $out_dir/sinks.tsv "[join $sink_lines \n]\n"

set gate_lines [list [join {gate cell parent flops macro_pins} \t]]
foreach gate [lsort [dict keys $gate_parent]] {
  set kinds [expr { [dict exists $gate_sinks $gate] ? [dict get $gate_sinks $gate] : {} }]
  lappend gate_lines [join [list $gate [dict get $gate_cells $gate] [dict get $gate_parent $gate] \
    [llength [lsearch -all $kinds flop]] [llength [lsearch -all $kinds macro]]] \t]
}
write_text $out_dir/gates.tsv "[join $gate_lines \n]\n"

# Every cell of the trees with the gates above it and the cell that drives it
set cell_lines [list [join {cell gates parent} \t]]
dict for { name entry } $cell_gates {
  lappend cell_lines [join [list $name {*}$entry] \t]
}
write_text $out_dir/clock_cells.tsv "[join $cell_lines \n]\n"
puts "clock sinks: [expr { [llength $sink_lines] - 1 }], gates: [dict size $gate_parent]"

# Hold buffers
# A chain is followed forward through the logic after it to the flops, SRAM
# pins and ports that it delays (64 at most), and back through buffers to the
# cell that launches into it.
proc endpoints { inst } {
  set found {}
  set pending [list $inst]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [output_net $current]
    if { $net eq "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend found "port:[$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if { ![$master isBlock] && ![is_register $master] && [llength $found] < 64 } {
        if { ![dict exists $seen [$sink getName]] } {
          dict set seen [$sink getName] 1
          lappend pending $sink
        }
        continue
      }
      lappend found "[pin_name $iterm] [[$sink getMaster] getName]"
    }
  }
  return $found
}

proc source_of { inst } {
  set steps 0
  while { 1 } {
    set input [input_iterm $inst]
    if { $input eq "NULL" } {
      return [list "-" $steps]
    }
    set net [$input getNet]
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      set bterms [$net getBTerms]
      return [list [expr { [llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "-" }] $steps]
    }
    set previous [$driver getInst]
    if { ![is_buffer [$previous getMaster]] } {
      return [list "[pin_name $driver] [[$previous getMaster] getName]" $steps]
    }
    if { [is_hold $previous] } {
      incr steps
    }
    set inst $previous
  }
}

set hold_lines [list [join {buffer cell depth source endpoints} \t]]
set odd_names 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  if { ![is_buffer [$inst getMaster]] } {
    error "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
  lassign [source_of $inst] source depth
  lappend hold_lines [join [list [clean [$inst getName]] [[$inst getMaster] getName] $depth $source \
    [join [endpoints $inst] ,]] \t]
}
write_text $out_dir/hold.tsv "[join $hold_lines \n]\n"
puts "hold buffers: [expr { [llength $hold_lines] - 1 }]"

# Scan links
# Every scan input is traced back through buffers and inverters to the flop
# that shifts into it, with the hold buffers met on the way.
set link_lines [list [join {capture launch hold_buffers other_cells} \t]]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si eq "NULL" || [$si getNet] eq "NULL" || ![is_register [$inst getMaster]] } {
    continue
  }
  set holds 0
  set others 0
  set launch "-"
  set net [$si getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      set bterms [$net getBTerms]
      set launch [expr { [llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "-" }]
      break
    }
    set previous [$driver getInst]
    if { [is_register [$previous getMaster]] } {
      set launch [clean [$previous getName]]
      break
    }
    if { ![regexp {^(BUF|HB|INV)} [[$previous getMaster] getName]] } {
      set launch "logic:[clean [$previous getName]]"
      break
    }
    if { [is_hold $previous] } {
      incr holds
    } else {
      incr others
    }
    set net [[input_iterm $previous] getNet]
  }
  lappend link_lines [join [list [clean [$inst getName]] $launch $holds $others] \t]
}
write_text $out_dir/links.tsv "[join $link_lines \n]\n"
puts "scan links: [expr { [llength $link_lines] - 1 }]"
