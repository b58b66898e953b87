# check: check_clock_targets.tcl
# expect: leaf gate insertion .*rclk at
# Two hold buffers between an SRAM's read port gate and its rclk pin push the
# pin past 350 ps at SS. Before release 4.0 there are no port gates, so one is
# put in front of the pin first. It is clocked from the net ahead of the pin's
# leaf buffer, whose delay it takes over, and alone leaves the pin within the
# cap.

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

proc damage_sram_pin_late { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set macro NULL
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
      set macro $inst
      break
    }
  }
  if { $macro eq "NULL" } {
    error "damage: no fakeregfile_128x64 in the layout"
  }
  set pin [$macro findITerm rclk]

  # A port gate has a regional gate ahead of it
  set gate [damage_gate_ahead [$pin getNet]]
  if { $gate eq "NULL" } {
    error "damage: no clock gate ahead of [$macro getName]/rclk"
  }
  if { [damage_gate_ahead [[$gate findITerm CLK] getNet]] eq "NULL" } {
    set net [damage_net_ahead [$pin getNet]]
    set gate [odb::dbInst_create $block [$db findMaster ICGx2_ASAP7_75t_L] damage_port_gate]
    set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] damage_port_enable]
    set enable [odb::dbNet_create $block damage_port_enable]
    set gated [odb::dbNet_create $block damage_port_clock]
    [$tie findITerm H] connect $enable
    [$gate findITerm ENA] connect $enable
    [$gate findITerm CLK] connect $net
    $pin disconnect
    [$gate findITerm GCLK] connect $gated
    $pin connect $gated
    puts "damage: port gate [$gate getName] put in front of [$macro getName]/rclk"
  }

  foreach index { 0 1 } {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list "[$macro getName]/rclk"] \
      -buffer_name damage_delay_$index -net_name damage_delay_$index
  }
  puts "damage: two hold buffers between [$gate getName] and [$macro getName]/rclk"
}

damage_sram_pin_late
