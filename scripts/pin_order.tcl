# Pin order along the north and south edges for the neighbours, and the pass-through alignment check

set header "edge,order,pin,layer,x_um,y_um"

# The two x positions of a pass-through bit may differ by rounding of the CSV alone
set alignment_tolerance 0.0005

proc required_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc edge_pins { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in { POWER GROUND } } {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      lappend shapes {*}[$bpin getBoxes]
    }
    if { [llength $shapes] != 1 } {
      error "[$bterm getName] has [llength $shapes] pin shapes, not one"
    }
    set shape [lindex $shapes 0]
    if { [$shape yMax] == [$die yMax] } {
      set edge north
    } elseif { [$shape yMin] == [$die yMin] } {
      set edge south
    } else {
      continue
    }
    set x [expr { ([$shape xMin] + [$shape xMax]) / 2.0 / $dbu }]
    set y [expr { ([$shape yMin] + [$shape yMax]) / 2.0 / $dbu }]
    lappend rows [list $edge [$bterm getName] [[$shape getTechLayer] getName] $x $y]
  }
  return $rows
}

proc write_pin_order { path } {
  set channel [open $path w]
  puts $channel $::header
  foreach edge { north south } {
    set pins [lsort -real -index 3 [lsearch -all -inline -index 0 [edge_pins] $edge]]
    if { [llength $pins] == 0 } {
      error "no pins on the $edge edge"
    }
    set order 0
    foreach pin $pins {
      lassign $pin edge name layer x y
      puts $channel [format "%s,%d,%s,%s,%.4f,%.4f" $edge [incr order] $name $layer $x $y]
    }
  }
  close $channel
}

# A dict from pin name to {edge order layer x y}. Every line must parse.
proc read_pin_order { path } {
  set channel [open $path r]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if { [lindex $lines 0] ne $::header } {
    error "$path: the first line is not the header '$::header'"
  }
  set pins [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line ","]
    lassign $fields edge order name layer x y
    if { [llength $fields] != 6 || $edge ni { north south } || ![string is integer -strict $order]
         || ![regexp {^M[1-9]$} $layer] || ![string is double -strict $x] || ![string is double -strict $y] } {
      error "$path: cannot parse line $number: $line"
    }
    if { [dict exists $pins $name] } {
      error "$path: $name is listed twice"
    }
    dict set pins $name [list $edge $order $layer $x $y]
  }
  return $pins
}

proc check_pin_order { path } {
  set pins [read_pin_order $path]
  set misses {}
  set previous_x -1.0
  set bits [list {pt_in_valid pt_out_valid}]
  for { set i 0 } { $i < 512 } { incr i } {
    lappend bits [list "pt_in_data\[$i\]" "pt_out_data\[$i\]"]
  }
  foreach pair $bits {
    lassign $pair upper lower
    if { ![dict exists $pins $upper] || ![dict exists $pins $lower] } {
      lappend misses "$upper or $lower is not listed"
      continue
    }
    lassign [dict get $pins $upper] upper_edge - upper_layer upper_x
    lassign [dict get $pins $lower] lower_edge - lower_layer lower_x
    if { $upper_edge ne "north" || $lower_edge ne "south" } {
      lappend misses "$upper is on the $upper_edge edge and $lower on the $lower_edge edge"
    } elseif { $upper_layer ne $lower_layer } {
      lappend misses "$upper is on $upper_layer and $lower on $lower_layer"
    } elseif { abs($upper_x - $lower_x) > $::alignment_tolerance } {
      lappend misses [format "%s at x %.4f is not above %s at x %.4f" $upper $upper_x $lower $lower_x]
    }

    # Valid first, then the data bits from west to east
    if { $upper_x <= $previous_x } {
      lappend misses [format "%s at x %.4f is not east of the bit before it" $upper $upper_x]
    }
    set previous_x $upper_x
  }
  if { [llength $misses] > 0 } {
    puts "FAIL pin alignment: [llength $misses] of 513 pass-through pairs, first: [lindex $misses 0]"
    foreach miss [lrange $misses 0 9] {
      puts "  $miss"
    }
    return 0
  }
  puts "pass: pin alignment (513 pass-through pairs, each input above its output, in bit order from west to east)"
  return 1
}

proc main { } {
  set csv [required_env PIN_ORDER_CSV]
  if { [info exists ::env(PIN_ORDER_ODB)] && $::env(PIN_ORDER_ODB) ne "" } {
    read_db $::env(PIN_ORDER_ODB)
    write_pin_order $csv
    puts "pin order: wrote $csv"
  } else {
    puts "pin order: checking $csv as given"
  }
  return [check_pin_order $csv]
}

if { [catch { main } passed] } {
  puts "FAIL the pin order check could not run: $passed"
  exit 1
}
exit [expr { !$passed }]
