# Worst setup and hold slack at each port of the block, or of the block's
# Liberty view in a wrapper, for the hand-off's comparisons. Runs in sta, or in
# openroad (which then reads the LEF, so that the sign-off's procedures leave
# the SRAMs out of the mean clock arrival, as the sign-off does).
#
#   HANDOFF_NETLIST, HANDOFF_TOP    the netlist and its top module
#   HANDOFF_LIBERTY                 Liberty files; default the kit's for HANDOFF_CORNER, with
#                                   any file of the same name in HANDOFF_GATE_LIBS instead
#                                   (the clock gates that pass every edge, handoff_gate_libs.py)
#   HANDOFF_SPEF                    optional parasitics
#   HANDOFF_SDC                     the constraints
#   HANDOFF_SDC_PROCS               1: the sign-off's SDC, read as the sign-off reads it
#                                   (from HANDOFF_ROOT, with the clock tree built and the
#                                   SPEF read again after it); 0: read_sdc alone, and the
#                                   session must not have the sign-off's procedures
#   HANDOFF_PORTS                   optional ports to report; default every port
#   HANDOFF_SLACKS                  output: port, direction, setup slack, hold slack (ps), or
#                                   none for no path, or constant for a port held by case analysis
#   HANDOFF_PINS, HANDOFF_PIN_SLACKS  optional: a file of pin names, one a line, and the
#                                   output for their worst slacks, written the same way
#   HANDOFF_REFERENCE_PINS          optional, with the sign-off's SDC: output of each clock and
#                                   the register clock pin that at_mean_arrival gives it in this
#                                   session, or - for none

source [file join [file dirname [info script]] common.tcl]

proc main { } {
  set netlist [required_env HANDOFF_NETLIST]
  set top [required_env HANDOFF_TOP]
  set sdc [file normalize [required_env HANDOFF_SDC]]
  set procs [required_env HANDOFF_SDC_PROCS]
  set out [file normalize [required_env HANDOFF_SLACKS]]
  catch { suppress_message STA 1212 }

  if { [info exists ::env(HANDOFF_LIBERTY)] && $::env(HANDOFF_LIBERTY) ne "" } {
    set libraries $::env(HANDOFF_LIBERTY)
  } else {
    set libraries {}
    foreach library [corner_libraries [required_env HANDOFF_CORNER]] {
      if { [info exists ::env(HANDOFF_GATE_LIBS)] && $::env(HANDOFF_GATE_LIBS) ne "" } {
        set copy [file join $::env(HANDOFF_GATE_LIBS) [file rootname [file tail $library]]]
        if { [file extension $library] ne ".gz" } {
          set copy [file join $::env(HANDOFF_GATE_LIBS) [file tail $library]]
        }
        if { [file exists $copy] } {
          set library $copy
        }
      }
      lappend libraries $library
    }
  }
  if { [info commands ::ord::get_db] ne "" } {
    set lef_dir [required_env FLOW_HOME]/platforms/asap7/lef
    foreach lef { asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
      asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef fakeram_256x128.lef } {
      read_lef $lef_dir/$lef
    }
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  link_design $top
  set spef ""
  if { [info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne "" } {
    set spef [file normalize $::env(HANDOFF_SPEF)]
    read_spef $spef
  }

  if { $procs } {
    set ::clock_tree_built 1
    set here [pwd]
    cd [required_env HANDOFF_ROOT]
    uplevel #0 [list source $sdc]
    cd $here
    # A load set after an arrival was asked for reaches the timer with the SPEF only
    if { $spef ne "" } {
      read_spef $spef
    }
    # The sign-off times with every clock propagated
    foreach clock [all_clocks] {
      if { ![$clock is_virtual] } {
        set_propagated_clock $clock
      }
    }

    # Reference registers
    if { [info exists ::env(HANDOFF_REFERENCE_PINS)] && $::env(HANDOFF_REFERENCE_PINS) ne "" } {
      set lines {}
      foreach clock [all_clocks] {
        if { [$clock is_virtual] } {
          continue
        }
        set pin -
        if { ![catch { at_mean_arrival [get_name $clock] } words] } {
          set at [lsearch -exact $words -reference_pin]
          if { $at >= 0 } {
            set pin [get_full_name [lindex $words $at+1]]
          }
        }
        lappend lines "[get_name $clock]\t$pin"
      }
      set pins_out [file normalize $::env(HANDOFF_REFERENCE_PINS)]
      write_text $pins_out "[join $lines "\n"]\n"
      puts "handoff slacks: reference registers of [llength $lines] clocks written to $pins_out"
    }
  } else {
    foreach procedure { at_mean_arrival mean_clock_arrival } {
      if { [info commands $procedure] ne "" } {
        error "the session has $procedure before $sdc is read"
      }
    }
    read_sdc $sdc
    foreach procedure { at_mean_arrival mean_clock_arrival } {
      if { [info commands $procedure] ne "" } {
        error "reading $sdc defined $procedure"
      }
    }
  }

  if { [info exists ::env(HANDOFF_PORTS)] && $::env(HANDOFF_PORTS) ne "" } {
    set ports {}
    foreach name $::env(HANDOFF_PORTS) {
      set port [get_ports -quiet $name]
      if { [llength $port] != 1 } {
        error "no single port $name"
      }
      lappend ports $port
    }
  } else {
    set ports [get_ports *]
  }
  set lines {}
  foreach port $ports {
    set direction [get_property $port direction]
    if { $direction ni { input output } } {
      continue
    }
    set slacks {}
    set pin [sta::get_port_pin $port]
    foreach side { max min } {
      set slack [get_property $port slack_$side]
      if { [sta::pin_sim_logic_value $pin] in { 0 1 } } {
        # Held by case analysis, where the timer reads a slack of 0
        set slack constant
      } elseif { ![string is double -strict $slack] || abs($slack) > 1e9 } {
        set slack none
      }
      lappend slacks $slack
    }
    lappend lines [join [list [get_full_name $port] $direction {*}$slacks] "\t"]
  }
  write_text $out "[join $lines "\n"]\n"
  puts "handoff slacks: [llength $lines] ports written to $out"

  if { [info exists ::env(HANDOFF_PINS)] && $::env(HANDOFF_PINS) ne "" } {
    set lines {}
    foreach name [split [string trim [read_text $::env(HANDOFF_PINS)]] "\n"] {
      set pin [get_pins -quiet [list $name]]
      if { [llength $pin] != 1 } {
        error "no single pin $name"
      }
      set slacks {}
      foreach side { max min } {
        set slack [get_property $pin slack_$side]
        if { ![string is double -strict $slack] || abs($slack) > 1e9 } {
          set slack none
        }
        lappend slacks $slack
      }
      lappend lines [join [list $name pin {*}$slacks] "\t"]
    }
    set pin_out [file normalize [required_env HANDOFF_PIN_SLACKS]]
    write_text $pin_out "[join $lines "\n"]\n"
    puts "handoff slacks: [llength $lines] pins written to $pin_out"
  }
}

if { [catch { main } message] } {
  puts "FAIL handoff slacks: $message"
  exit 1
}
