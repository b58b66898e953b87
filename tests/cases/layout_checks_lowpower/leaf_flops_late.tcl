# check: check_clock_targets.tcl
# expect: skew
# Two hold buffers ahead of the clock pin of the leaf gate with the most flops
# behind it make those flops late, and skew over all core_clk flops must see
# them. Before release 4.0 there is no leaf gate with flops, so one is put in
# front of the flops of one of the despread region's leaf nets first, clocked
# from the net ahead of their leaf buffer.

# Clock gate ahead of a net, through buffers and inverters
proc damage_gate_ahead { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 20 } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return NULL
    }
    if { [string match "ICG*" [[$driver getMaster] getName]] } {
      return $driver
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if { [$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni { POWER GROUND } } {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

# Clock pins of the flops behind a net, through buffers and inverters
proc damage_flops_behind { net } {
  set pins {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm getIoType] ne "INPUT" || [$master isBlock] || [string match "ICG*" [$master getName]] } {
        continue
      }
      if { [regexp {^(SDF|DFF)} [$master getName]] } {
        lappend pins $iterm
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}

# Net ahead of the buffer that drives a net, or the net itself
proc damage_net_ahead { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [string match "BUF*" [[[$iterm getInst] getMaster] getName]] } {
      set input [[$iterm getInst] findITerm A]
      if { $input ne "NULL" && [$input getNet] ne "NULL" } {
        return [$input getNet]
      }
    }
  }
  return $net
}

proc damage_leaf_flops_late { } {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Leaf gate with the most flops behind it
  set leaf NULL
  set most 0
  foreach inst [$block getInsts] {
    if { ![string match "ICG*" [[$inst getMaster] getName]] } {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm GCLK] getNet]
    if { $clock eq "NULL" || $output eq "NULL" || [damage_gate_ahead $clock] eq "NULL" } {
      continue
    }
    set count [llength [damage_flops_behind $output]]
    if { $count > $most } {
      set leaf $inst
      set most $count
    }
  }

  # Else a leaf gate of our own on the first net with 16 flops or more behind
  # the despread region's gate, the last gate ahead of an SRAM's clock pin
  if { $leaf eq "NULL" } {
    set regional NULL
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
        set regional [damage_gate_ahead [[$inst findITerm wclk] getNet]]
        break
      }
    }
    if { $regional eq "NULL" } {
      error "damage: no clock gate found ahead of an SRAM"
    }
    while { [set ahead [damage_gate_ahead [[$regional findITerm CLK] getNet]]] ne "NULL" } {
      set regional $ahead
    }
    set regional_output [[$regional findITerm GCLK] getNet]
    set pending [list $regional_output]
    set flop_net NULL
    while { $flop_net eq "NULL" && [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set flops {}
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] ne "INPUT" } {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if { [regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
          lappend flops $iterm
        } elseif { ![$master isBlock] && ![string match "ICG*" [$master getName]] } {
          foreach output [[$iterm getInst] getITerms] {
            if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
              lappend pending [$output getNet]
            }
          }
        }
      }
      if { [llength $flops] >= 16 } {
        set flop_net $net
      }
    }
    if { $flop_net eq "NULL" } {
      error "damage: no net with 16 flops behind [$regional getName]"
    }
    set leaf [odb::dbInst_create $block [$db findMaster ICGx2_ASAP7_75t_L] damage_leaf_gate]
    set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] damage_leaf_enable]
    set enable [odb::dbNet_create $block damage_leaf_enable]
    set gated [odb::dbNet_create $block damage_leaf_clock]
    [$tie findITerm H] connect $enable
    [$leaf findITerm ENA] connect $enable
    [$leaf findITerm CLK] connect [damage_net_ahead $flop_net]
    [$leaf findITerm GCLK] connect $gated
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $gated
    }
    set most [llength $flops]
    puts "damage: leaf gate [$leaf getName] put in front of the $most flops on [$flop_net getName]"
  }

  foreach index { 0 1 } {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list "[$leaf getName]/CLK"] \
      -buffer_name damage_delay_$index -net_name damage_delay_$index
  }
  puts "damage: two hold buffers ahead of [$leaf getName] ($most flops)"
}

damage_leaf_flops_late
