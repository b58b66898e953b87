# After the floorplan of the low-power release
#
# The compact derivative's hook splits each OA332 enable multiplexer of the tap
# port rows in which one net drives an input of every OR group
# (flow/tap_ready_cone.tcl). The floorplan's timing repair, which runs ahead of
# this hook, feeds some of those inputs copies of the enable through buffers or
# pairs of inverters. Without the steps here 40 of the 135 multiplexers were
# kept, and one of them put tap_ready's setup arc in the block's Liberty views
# 8.7 ps pessimistic at SS against flat timing (run 039).
#
# Before the compact hook, each OR group input that carries such a copy is
# moved to the net on the first group's enable input. After it, a copy left
# without a load loses its buffers and inverters.

set lp_block [ord::get_db_block]

proc lp_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net that a net copies through buffers and pairs of inverters, or the net
# itself
proc lp_root { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [lp_driver $net]
    if { $driver eq "" } {
      return $net
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^(BUFx|HB)[0-9]} $master] } {
      set input [[$driver findITerm A] getNet]
    } elseif { [regexp {^INVx} $master] } {
      set first [lp_driver [[$driver findITerm A] getNet]]
      if { $first eq "" || ![regexp {^INVx} [[$first getMaster] getName]] } {
        return $net
      }
      set input [[$first findITerm A] getNet]
    } else {
      return $net
    }
    if { $input eq "NULL" } {
      return $net
    }
    set net $input
  }
  error "low-power floorplan: a buffer chain deeper than 16 at [$net getName]"
}

# Combinational cone of tap_ready, up to the registers, as the compact hook
# traces it
set lp_port [$lp_block findBTerm tap_ready]
if { $lp_port eq "NULL" || [$lp_port getNet] eq "NULL" } {
  error "low-power floorplan: no net on tap_ready"
}
set lp_cone_nets [dict create]
set lp_multiplexers {}
set lp_pending [list [$lp_port getNet]]
while { [llength $lp_pending] > 0 } {
  set lp_net [lindex $lp_pending 0]
  set lp_pending [lrange $lp_pending 1 end]
  if { [dict exists $lp_cone_nets [$lp_net getName]] } {
    continue
  }
  dict set lp_cone_nets [$lp_net getName] 1
  foreach lp_iterm [$lp_net getITerms] {
    set lp_inst [$lp_iterm getInst]
    set lp_master [$lp_inst getMaster]
    if { [$lp_iterm getIoType] ne "INPUT" || [$lp_master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$lp_master getName]] } {
      continue
    }
    if { [regexp {^OA332x[12]_} [$lp_master getName]] && [lsearch -exact $lp_multiplexers [$lp_inst getName]] < 0 } {
      lappend lp_multiplexers [$lp_inst getName]
    }
    foreach lp_out [$lp_inst getITerms] {
      if { [$lp_out getIoType] eq "OUTPUT" && [$lp_out getNet] ne "NULL" } {
        lappend lp_pending [$lp_out getNet]
      }
    }
  }
}

# Each OR group input that carries a copy of the enable moves to the net on the
# first group's enable input
set lp_groups { A { A1 A2 A3 } B { B1 B2 B3 } C { C1 C2 } }
set lp_moved 0
set lp_copies {}
foreach lp_name $lp_multiplexers {
  set lp_inst [$lp_block findInst $lp_name]
  set lp_roots [dict create]
  foreach lp_iterm [$lp_inst getITerms] {
    if { [$lp_iterm getNet] ne "NULL" && [$lp_iterm getIoType] eq "INPUT" } {
      dict set lp_roots [[$lp_iterm getMTerm] getName] [lp_root [$lp_iterm getNet]]
    }
  }
  if { [dict size $lp_roots] != 8 } {
    continue
  }
  foreach lp_pin { A1 A2 A3 } {
    set lp_candidate [dict get $lp_roots $lp_pin]
    if { ![dict exists $lp_cone_nets [$lp_candidate getName]] } {
      continue
    }
    # One input of each group carries it, as the compact hook asks of one net
    set lp_carriers {}
    set lp_once 1
    dict for { lp_group lp_names } $lp_groups {
      set lp_hits 0
      foreach lp_other $lp_names {
        if { [dict get $lp_roots $lp_other] eq $lp_candidate } {
          lappend lp_carriers $lp_other
          incr lp_hits
        }
      }
      if { $lp_hits != 1 } {
        set lp_once 0
      }
    }
    if { !$lp_once } {
      continue
    }
    set lp_enable [[$lp_inst findITerm $lp_pin] getNet]
    foreach lp_other $lp_carriers {
      set lp_iterm [$lp_inst findITerm $lp_other]
      if { [$lp_iterm getNet] ne $lp_enable } {
        lappend lp_copies [[$lp_iterm getNet] getName]
        $lp_iterm disconnect
        $lp_iterm connect $lp_enable
        incr lp_moved
      }
    }
    break
  }
}
puts "low-power floorplan: [llength $lp_multiplexers] OA332 in tap_ready's cone, $lp_moved inputs moved from a copy of the enable to the enable"

source $::env(IQC_FLOW_DIR)/floorplan_compact.tcl

# A copy of the enable left without a load loses its buffers and inverters
set lp_removed 0
foreach lp_copy [lsort -unique $lp_copies] {
  set lp_net [$lp_block findNet $lp_copy]
  while { $lp_net ne "NULL" && [llength [$lp_net getBTerms]] == 0 } {
    set lp_loads 0
    foreach lp_iterm [$lp_net getITerms] {
      if { [$lp_iterm getIoType] ne "OUTPUT" } {
        incr lp_loads
      }
    }
    set lp_driver [lp_driver $lp_net]
    if { $lp_loads > 0 || $lp_driver eq "" || ![regexp {^(BUFx|HB|INVx)[0-9p]} [[$lp_driver getMaster] getName]] } {
      break
    }
    set lp_input [[$lp_driver findITerm A] getNet]
    odb::dbInst_destroy $lp_driver
    odb::dbNet_destroy $lp_net
    incr lp_removed
    set lp_net $lp_input
  }
}
puts "low-power floorplan: $lp_removed buffers and inverters of copies without a load removed"
