# Scan chain stitching by clock gate after a first global placement
#
# A scan link between flops behind two different clock gates sees the skew
# between their trees and usually needs hold buffers, while a link inside one
# leaf tree needs none. The core_clk flops are therefore grouped by the gate
# nearest above them, the ungated flops being a group of their own, and the
# groups are laid end to end before they are cut into the fourteen chains.

set block [ord::get_db_block]

set core_chains 14
set chain_count 16

# A first placement to stitch by, when the pins were placed with the floorplan
set placed 0
set movable 0
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
    continue
  }
  incr movable
  if { [$inst isPlaced] } {
    incr placed
  }
}
if { $placed < $movable / 2 } {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

proc iqc_is_scan_flop { master_name } {
  return [regexp {^SDF[HL]x[0-9]_} $master_name]
}

# Flops reached from a clock port, through the clock muxes, buffers and the
# clock pin of each clock gate, each with the gate nearest above it
proc iqc_clock_sinks { port_name parent_variable } {
  upvar 1 $parent_variable gate_parent
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    error "scan stitch: no net on clock port $port_name"
  }
  set sinks {}
  set visited [dict create]
  set pending [list [list [$bterm getNet] ungated]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net gate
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
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if { [$master isBlock] } {
        continue
      }
      if { [iqc_is_scan_flop $master_name] || [regexp {^(DFF|DHL|DLL)} $master_name] } {
        if { $pin eq "CLK" } {
          lappend sinks [list $inst $gate]
        }
        continue
      }
      if { [regexp {^ICG} $master_name] } {
        if { $pin eq "CLK" } {
          dict set gate_parent [$inst getName] $gate
          lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
          lappend pending [list [$output getNet] $gate]
        }
      }
    }
  }
  return $sinks
}

# Domain and clock gate of every scan flop
set gate_parent [dict create]
set domain_of [dict create]
set gate_of [dict create]
foreach clock { core_clk lb_clk ring_clk } {
  foreach sink [iqc_clock_sinks $clock gate_parent] {
    lassign $sink inst gate
    set name [$inst getName]
    if { [dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock } {
      error "scan stitch: $name is clocked from both [dict get $domain_of $name] and $clock"
    }
    dict set domain_of $name $clock
    dict set gate_of $name $gate
  }
}

# Spare flops have their clock tied and stay off the chains.
set flops [dict create core_clk {} lb_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![iqc_is_scan_flop [[$inst getMaster] getName]] || [string match spare_* $name] } {
    continue
  }
  if { ![dict exists $domain_of $name] } {
    error "scan stitch: $name is reached by no functional clock"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [dict get $domain_of $name] [list $x $y $inst]
}

# Serpentine order of one band: west along the lowest stripe, east along the
# next and so on, over an even number of stripes so that both ends lie east
proc iqc_band_order { entries { stripes 2 } } {
  set by_y [lsort -integer -index 1 $entries]
  set count [llength $by_y]
  set order {}
  for { set stripe 0 } { $stripe < $stripes } { incr stripe } {
    set first [expr { $stripe * $count / $stripes }]
    set last [expr { ($stripe + 1) * $count / $stripes - 1 }]
    set direction [expr { $stripe % 2 == 0 ? "-decreasing" : "-increasing" }]
    foreach entry [lsort -integer $direction -index 0 [lrange $by_y $first $last]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# A group's share can be far taller than a band across the core, so its
# stripe count follows its density. A stripe of height h costs about
# 1/(density h) + h/3 a link, least at h = sqrt(3 / density).
proc iqc_stripe_count { entries } {
  set xs {}
  set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 0]
    lappend ys [lindex $entry 1]
  }
  set width [expr { max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  set pitch [expr { sqrt(3.0 * $width * $height / [llength $entries]) }]
  set pairs [expr { round($height / (2.0 * $pitch)) }]
  return [expr { 2 * max(1, min($pairs, [llength $entries] / 2)) }]
}

# The last flop drives scan_out: never a synchronizer's first stage, and
# never a flop whose output is already a port.
proc iqc_can_end_chain { inst } {
  if { [string match "*sync_stage1*" [$inst getName]] } {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr { $net eq "NULL" || [llength [$net getBTerms]] == 0 }]
}

proc iqc_fix_chain_end { order } {
  for { set i [expr { [llength $order] - 1 }] } { $i >= 0 } { incr i -1 } {
    if { [iqc_can_end_chain [lindex $order $i]] } {
      set last [lindex $order $i]
      return [concat [lreplace $order $i $i] [list $last]]
    }
  }
  error "scan stitch: no flop in the chain may end it"
}

# Clock gate groups of core_clk, from the south by their mean row. A leaf
# gate's group goes right after its regional gate's, whose tree it hangs from.
set groups [dict create]
foreach entry [dict get $flops core_clk] {
  dict lappend groups [dict get $gate_of [[lindex $entry 2] getName]] $entry
}
set group_keys {}
dict for { gate entries } $groups {
  set sum 0
  foreach entry $entries {
    incr sum [lindex $entry 1]
  }
  lappend group_keys [list $gate [expr { double($sum) / [llength $entries] }]]
}
set group_order {}
foreach key [lsort -real -index 1 $group_keys] {
  set gate [lindex $key 0]
  if { $gate ne "ungated" && [dict get $gate_parent $gate] ne "ungated" } {
    continue
  }
  lappend group_order $gate
  if { $gate eq "ungated" } {
    continue
  }
  foreach leaf [lsort -real -index 1 $group_keys] {
    if { [lindex $leaf 0] ne "ungated" && [dict get $gate_parent [lindex $leaf 0]] eq $gate } {
      lappend group_order [lindex $leaf 0]
    }
  }
}
if { [llength $group_order] != [dict size $groups] } {
  error "scan stitch: a clock gate group sits more than one gate deep"
}

set core_flops {}
foreach gate $group_order {
  set members [lsort -integer -index 1 [dict get $groups $gate]]
  puts "scan stitch: group $gate, [llength $members] flops"
  foreach entry $members {
    lappend core_flops [concat $entry [list $gate]]
  }
}

# Chains
set chains {}
set core_total [llength $core_flops]
if { $core_total < $core_chains } {
  error "scan stitch: only $core_total core_clk flops"
}
set crossings 0
for { set i 0 } { $i < $core_chains } { incr i } {
  set first [expr { $i * $core_total / $core_chains }]
  set last [expr { ($i + 1) * $core_total / $core_chains - 1 }]
  set order {}
  set part {}
  set part_gate [lindex $core_flops $first 3]
  foreach entry [lrange $core_flops $first $last] {
    if { [lindex $entry 3] ne $part_gate } {
      set order [concat $order [iqc_band_order $part [iqc_stripe_count $part]]]
      set part {}
      set part_gate [lindex $entry 3]
      incr crossings
    }
    lappend part $entry
  }
  set order [concat $order [iqc_band_order $part [iqc_stripe_count $part]]]
  lappend chains [list core_clk $order]
}
puts "scan stitch: $crossings changes of clock gate group on the core_clk chains"
foreach clock { lb_clk ring_clk } {
  if { [llength [dict get $flops $clock]] == 0 } {
    error "scan stitch: no $clock flops"
  }
  lappend chains [list $clock [iqc_band_order [dict get $flops $clock]]]
}

# Stitching
proc iqc_output_net { inst index } {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain${index}_[$inst getName]"]
    $output connect $net
  }
  return $net
}

proc iqc_port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The tie that the netlist holds on each scan output is removed with its
# buffers, once the port has moved to the chain.
proc iqc_remove_dead_drivers { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "OUTPUT" } {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      iqc_remove_dead_drivers $input
    }
  }
}

set chain_file [expr { [info exists ::env(IQC_CHAIN_FILE)] ? $::env(IQC_CHAIN_FILE) \
  : "$::env(RESULTS_DIR)/chains.txt" }]
set listing [open $chain_file w]
puts $listing "# generated by flow/scan_stitch_lowpower.tcl: chain, position from scan_in, clock, instance"
puts $listing "# each hop goes from QN to SI, so the data is inverted at every flop"

for { set index 0 } { $index < $chain_count } { incr index } {
  lassign [lindex $chains $index] clock order
  set order [iqc_fix_chain_end $order]

  set previous [iqc_port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [iqc_output_net $inst $index]
    puts $listing "$index $position $clock [$inst getName]"
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_out eq "NULL" } {
    error "scan stitch: no port scan_out\[$index\]"
  }
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $old_net ne "NULL" } {
    iqc_remove_dead_drivers $old_net
  }
  puts "scan chain $index: $clock, [llength $order] flops"
}
close $listing
puts "scan stitch: $chain_count chains written to $chain_file"
