# Procedures shared by the project's scripts

proc required_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc read_text { path } {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text { path text } {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# The kit's Liberty files of one corner, in the order the flow reads them
proc corner_libraries { corner } {
  set library_dir [required_env FLOW_HOME]/platforms/asap7/lib/NLDM
  set files {}
  foreach vt { L R SL } {
    foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      lappend files $library_dir/asap7sc7p5t_$group
    }
  }

  # The SRAMs have a typical view only, so every corner reads the same one
  foreach macro { fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 } {
    lappend files $library_dir/$macro.lib
  }
  return $files
}

# The commands of an SDC text, one item each: comments and blank lines left
# out, continued lines joined and runs of blanks made one.
proc sdc_commands { text } {
  set commands {}
  set current ""
  foreach line [split $text "\n"] {
    if { $current eq "" && [regexp {^\s*(#|$)} $line] } {
      continue
    }
    if { [string index $line end] eq "\\" } {
      append current [string range $line 0 end-1] " "
      continue
    }
    append current $line
    lappend commands [regsub -all {\s+} [string trim $current] " "]
    set current ""
  }
  if { $current ne "" } {
    error "the SDC text ends in a continued line"
  }
  return $commands
}

# What the timer holds, as write_sdc writes it, one command an item
proc sdc_state { path } {
  write_sdc -no_timestamp $path
  return [sdc_commands [read_text $path]]
}

# Registers and SRAMs clocked from a clock port, by region: a dict from
# region to sinks, each a clock pin, its kind (flop or macro) and the leaf gate
# ahead of it, if any. Beside it come the regional gates' clock pins and the
# leaf gates, each with its region, clock pin and output pin. Sinks that no
# regional gate passes are in the region ungated.
#
# Every clock gate on the tree is followed, whatever its name. A gate on the
# ungated branch is a regional gate, and one behind a regional gate is a leaf
# gate of that region (the SRAM port gates and the held register's gate).
proc clock_sinks { port } {
  set block [ord::get_db_block]
  set sinks [dict create]
  set gates [dict create]
  set leaves [dict create]
  set pending [list [list [[$block findBTerm $port] getNet] ungated {}]]
  set visited [dict create]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net region leaf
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
        dict lappend sinks $region [list "[$inst getName]/$pin" macro $leaf]
        continue
      }
      if { [regexp {^(SDF|DFF)} [$master getName]] } {
        if { $pin eq "CLK" } {
          dict lappend sinks $region [list "[$inst getName]/$pin" flop $leaf]
        }
        continue
      }
      if { [string match "ICG*" [$master getName]] } {
        set output [[$inst findITerm GCLK] getNet]
        if { $pin ne "CLK" || $output eq "NULL" } {
          continue
        }
        set name [$inst getName]
        if { $region eq "ungated" } {
          if { ![regexp {u_gate_([a-z]+)} $name - gate_region] } {
            set gate_region $name
          }
          dict set gates $gate_region "$name/CLK"
          lappend pending [list $output $gate_region {}]
        } else {
          dict set leaves $name [list $region "$name/CLK" "$name/GCLK"]
          lappend pending [list $output $region $name]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
          lappend pending [list [$output getNet] $region $leaf]
        }
      }
    }
  }
  return [list $sinks $gates $leaves]
}
