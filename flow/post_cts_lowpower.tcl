# Leaf gates of the low-power release, then the released repair
#
# The tree builder took the leaf gates as sinks and put them level with the
# region's flops. They move up to the region's gate instead, so that the
# SRAM clock pins and the held flops arrive with the rest of the region.
# Tree buffers that fed only leaf gates go.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc iqc_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc iqc_net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iqc_is_gate { inst } {
  return [string match "ICG*" [[$inst getMaster] getName]]
}

# Regional gates hang from the trunk's branch buffers.
proc iqc_is_regional { gate } {
  set driver [iqc_net_driver [[$gate findITerm CLK] getNet]]
  return [expr { $driver ne "NULL" && [string match "clk_trunk_*" [$driver getName]] }]
}

# Leaf gates: the clock gates down the tree of a regional gate
set regional_gates {}
foreach inst [$block getInsts] {
  if { [iqc_is_gate $inst] && [iqc_is_regional $inst] } {
    lappend regional_gates $inst
  }
}
set leaf_gates {}
foreach gate $regional_gates {
  set pending [list [[$gate findITerm GCLK] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [iqc_net_loads $net] {
      set inst [$iterm getInst]
      if { [iqc_is_gate $inst] } {
        lappend leaf_gates $inst
      } elseif { [string match "BUF*" [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}

# Each leaf gate's regional gate, up through the tree's buffers
set feeds [dict create]
foreach leaf $leaf_gates {
  set clock_pin [$leaf findITerm CLK]
  set net [$clock_pin getNet]
  set driver [iqc_net_driver $net]
  while { $driver ne "NULL" && ![iqc_is_gate $driver] } {
    set driver [iqc_net_driver [[$driver findITerm A] getNet]]
  }
  if { $driver eq "NULL" || ![iqc_is_regional $driver] } {
    error "post-CTS: no regional gate above [$leaf getName]"
  }
  $clock_pin disconnect

  # Buffers left without loads
  set upstream [iqc_net_driver $net]
  while { [llength [iqc_net_loads $net]] == 0 && $upstream ne "NULL" && ![iqc_is_gate $upstream] } {
    set input [[$upstream findITerm A] getNet]
    puts "post-CTS: [$upstream getName] fed only leaf gates and is removed"
    odb::dbInst_destroy $upstream
    odb::dbNet_destroy $net
    set net $input
    set upstream [iqc_net_driver $net]
  }
  dict lappend feeds [$driver getName] $leaf
}

# One buffer right beside each regional gate takes the leaf gates' load off
# the gate's output. It drives the held result's gate directly, and the port
# gates through a second buffer at their centroid.
proc iqc_new_feed { name input x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr { round($x) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set feed_buffers {}
dict for { gate_name leaves } $feeds {
  set gate [$block findInst $gate_name]
  regexp {^u_gate_([a-z]+)} $gate_name - region
  lassign [$gate getLocation] gate_x gate_y
  set feed [iqc_new_feed clk_leaf_$region [[$gate findITerm GCLK] getNet] [expr { $gate_x + $dbu }] $gate_y]
  set feed_net [[$feed findITerm Y] getNet]
  lappend feed_buffers $feed
  set ports {}
  foreach leaf $leaves {
    set drives_macro 0
    foreach iterm [iqc_net_loads [[$leaf findITerm GCLK] getNet]] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set drives_macro 1
      }
    }
    if { $drives_macro } {
      lappend ports $leaf
    } else {
      [$leaf findITerm CLK] connect $feed_net
      puts "post-CTS: [$leaf getName] on clk_leaf_$region"
    }
  }
  if { [llength $ports] == 0 } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach leaf $ports {
    lassign [$leaf getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $ports]
  set port_feed [iqc_new_feed clk_leaf_${region}_ports $feed_net [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  foreach leaf $ports {
    [$leaf findITerm CLK] connect [[$port_feed findITerm Y] getNet]
  }
  lappend feed_buffers $port_feed
  puts "post-CTS: clk_leaf_${region}_ports on clk_leaf_$region feeds $count port gates"
}
detailed_placement
foreach buffer $feed_buffers {
  $buffer setPlacementStatus FIRM
}

# Timing of the leaf gates, on placement estimates
set ::clock_tree_built 1
read_sdc $::env(IQC_FLOW_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

proc iqc_mean_late { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Feed and drive of any other leaf gate
# The held result's flops sit behind a tree of their own, about 100 ps deep,
# so their gate moves next to the regional gate, where it can take the
# regional gate's output with a stub instead of the feed buffer. The
# connection and drive that bring the flops' mean nearest the region's are
# kept.
proc iqc_flops_below { net } {
  set flops {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [iqc_net_loads $current] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master_name] } {
        lappend flops [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif { [regexp {^BUF} $master_name] && ![string match clk_leaf_* [$inst getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

dict for { gate_name leaves } $feeds {
  set gate [$block findInst $gate_name]
  regexp {^u_gate_([a-z]+)} $gate_name - region
  set gate_net [[$gate findITerm GCLK] getNet]
  set feed_net [[[$block findInst clk_leaf_$region] findITerm Y] getNet]
  set region_flops [iqc_flops_below $gate_net]
  lassign [$gate getLocation] gate_x gate_y
  foreach leaf $leaves {
    set flops [iqc_flops_below [[$leaf findITerm GCLK] getNet]]
    if { [llength $flops] == 0 } {
      continue
    }
    set clock_pin [$leaf findITerm CLK]
    $leaf setPlacementStatus PLACED
    $leaf setLocation $gate_x [expr { $gate_y + 2 * $dbu }]
    detailed_placement
    set best ""
    set best_error ""
    foreach net [list $feed_net $gate_net] {
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      foreach cell { ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L } {
        replace_cell [$leaf getName] $cell
        set target [iqc_mean_late $region_flops]
        set error [expr { abs([iqc_mean_late $flops] - $target) }]
        if { $best eq "" || $error < $best_error - 0.5 } {
          set best [list $net $cell]
          set best_error $error
        }
      }
    }
    lassign $best net cell
    $clock_pin disconnect
    $clock_pin connect $net
    replace_cell [$leaf getName] $cell
    estimate_parasitics -placement
    puts [format "post-CTS: %s %s on %s, its flops %.1f late against the region's flops at %.1f" \
      [$leaf getName] $cell [$net getName] [iqc_mean_late $flops] [iqc_mean_late $region_flops]]
  }
}

# Feed and drives of the port gates
# The SRAM clock pins take 25 fF each. In release 3.1 they came 10 ps ahead
# of the mean of the flops, and a later pin costs hold buffers on the write
# side. The port gates hang from the port feed or straight from the region's
# feed buffer, and the connection and drives that bring the pins' mean
# nearest that lead are kept.
set sram_lead 10.0
foreach port_feed [lsearch -all -inline -glob [lmap buffer $feed_buffers { $buffer getName }] *_ports] {
  regexp {^clk_leaf_([a-z]+)_ports$} $port_feed - region
  set feed_name clk_leaf_$region
  set port_net [[[$block findInst $port_feed] findITerm Y] getNet]
  set feed_net [[[$block findInst $feed_name] findITerm Y] getNet]
  set sram_pins {}
  set port_gates {}
  foreach iterm [iqc_net_loads $port_net] {
    set gate [$iterm getInst]
    lappend port_gates $gate
    foreach load [iqc_net_loads [[$gate findITerm GCLK] getNet]] {
      lappend sram_pins [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
  }
  set region_flops [iqc_flops_below [[[$block findInst u_gate_$region.u_icg] findITerm GCLK] getNet]]
  foreach inst [concat $port_gates [list [$block findInst $port_feed] [$block findInst $feed_name]]] {
    $inst setPlacementStatus PLACED
  }
  set drives { BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L }
  set best ""
  set best_error ""
  foreach net [list $port_net $feed_net] {
    foreach gate $port_gates {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $net
    }
    estimate_parasitics -placement
    set driver [expr { $net eq $port_net ? $port_feed : $feed_name }]
    set feed_cell [[[$block findInst $feed_name] getMaster] getName]
    foreach drive $drives {
      replace_cell $driver $drive
      foreach gate_cell { ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L } {
        foreach gate $port_gates {
          replace_cell [$gate getName] $gate_cell
        }
        set target [expr { [iqc_mean_late $region_flops] - $sram_lead }]
        set error [expr { abs([iqc_mean_late $sram_pins] - $target) }]
        if { $best eq "" || $error < $best_error - 0.5 } {
          set best [list $net $driver $drive $gate_cell]
          set best_error $error
        }
      }
    }
    replace_cell $feed_name $feed_cell
  }
  lassign $best net driver drive gate_cell
  foreach gate $port_gates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    replace_cell [$gate getName] $gate_cell
  }
  replace_cell $driver $drive
  if { $net eq $feed_net } {
    odb::dbInst_destroy [$block findInst $port_feed]
    odb::dbNet_destroy $port_net
  }
  estimate_parasitics -placement
  puts [format "post-CTS: port gates %s on %s (%s), SRAM clock pins %.1f late against the region's flops at %.1f" \
    $gate_cell [$net getName] $drive [iqc_mean_late $sram_pins] [iqc_mean_late $region_flops]]
}

detailed_placement
foreach leaf $leaf_gates {
  $leaf setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if { [string match clk_leaf_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}
unset_case_analysis [get_ports scan_mode]

source $::env(IQC_FLOW_DIR)/post_cts.tcl
