# Leaf gates of the low-power release, then the released repair
#
# The tree builder took the leaf gates as sinks and put them level with the
# region's flops. They move to the region's gate output instead: the held
# result's gate directly, the port gates through one feed buffer at their
# centroid, so that the SRAM clock pins and the held flops arrive with the
# rest of the region. Tree buffers that fed only leaf gates go.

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

set leaf_gates {}
foreach inst [$block getInsts] {
  if { [iqc_is_gate $inst] && ![iqc_is_regional $inst] } {
    lappend leaf_gates $inst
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

set feed_buffers {}
dict for { gate_name leaves } $feeds {
  set gate [$block findInst $gate_name]
  set gate_net [[$gate findITerm GCLK] getNet]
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
      [$leaf findITerm CLK] connect $gate_net
      puts "post-CTS: [$leaf getName] on $gate_name's output"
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
  regexp {^u_gate_([a-z]+)} $gate_name - region
  set name clk_leaf_$region
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
  set feed_net [odb::dbNet_create $block ${name}_net]
  $feed_net setSigType CLOCK
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $feed_net
  set count [llength $ports]
  $buffer setLocation [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]
  $buffer setPlacementStatus PLACED
  foreach leaf $ports {
    [$leaf findITerm CLK] connect $feed_net
  }
  lappend feed_buffers $buffer
  puts "post-CTS: $name on $gate_name's output feeds $count port gates"
}
detailed_placement
foreach buffer $feed_buffers {
  $buffer setPlacementStatus FIRM
}

source $::env(IQC_FLOW_DIR)/post_cts.tcl
