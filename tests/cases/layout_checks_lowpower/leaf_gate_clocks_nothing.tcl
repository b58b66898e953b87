# check: check_clock_targets.tcl
# expect: leaf gate insertion .*clocks nothing
# Every load of the leaf gate with the most flops behind it is taken off the
# gate's output. Before release 4.0, a leaf gate with no loads is put on the
# net of an SRAM's write clock pin instead.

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

proc damage_leaf_gate_unloaded { } {
  set block [ord::get_db_block]
  set db [ord::get_db]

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

  if { $leaf ne "NULL" } {
    foreach iterm [[[$leaf findITerm GCLK] getNet] getITerms] {
      if { [$iterm getIoType] eq "INPUT" } {
        $iterm disconnect
      }
    }
    puts "damage: every load taken off [$leaf getName] ($most flops behind it)"
    return
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
      set leaf [odb::dbInst_create $block [$db findMaster ICGx2_ASAP7_75t_L] damage_idle_gate]
      [$leaf findITerm CLK] connect [[$inst findITerm wclk] getNet]
      [$leaf findITerm GCLK] connect [odb::dbNet_create $block damage_idle_clock]
      puts "damage: [$leaf getName] with no loads put on the net of [$inst getName]/wclk"
      return
    }
  }
  error "damage: no fakeregfile_128x64 in the layout"
}

damage_leaf_gate_unloaded
