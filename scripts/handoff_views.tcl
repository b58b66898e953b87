# Hand-off views of the final layout, one step a session (HANDOFF_STEP):
#   layout             the abstract and the two netlists
#   constraints        one delivered SDC (HANDOFF_SDC_FILE) of a mode (HANDOFF_MODE) in
#                      plain SDC, resolved with the libraries and delivered SPEF of
#                      HANDOFF_CORNERS loaded, one corner or all
#   constraints-state  what the sign-off's SDC (HANDOFF_SDC_FROM=original) or the
#                      delivered one (delivered) sets, as write_sdc writes it; the
#                      delivered one must set exactly what the original sets
#   timing-view        one corner's functional SDC for its Liberty view, from the
#                      delivered one (HANDOFF_SDC_FILE)
#   model              one corner's Liberty view (HANDOFF_CORNER)

source [file join [file dirname [info script]] common.tcl]

# One SDC with the project's own sourced files written in place. Other sourced
# files (the sign-off's procedures) stay as lines for the constraints step.
proc flatten_sdc { path { depth 0 } } {
  if { $depth > 4 } {
    error "$path: sources nest too deep"
  }
  set lines {}
  foreach line [split [string trimright [read_text $path] "\n"] "\n"] {
    if { [regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner] } {
      lappend lines "# $inner"
      lappend lines {*}[flatten_sdc $inner [expr { $depth + 1 }]]
      lappend lines "# end of $inner"
    } else {
      lappend lines $line
    }
  }
  return $lines
}

proc expect_file { path } {
  if { ![file exists $path] || [file size $path] == 0 } {
    error "$path was not written"
  }
  puts "handoff: wrote $path"
}

# Every port of the block must appear once in a written view
proc expect_ports { path pattern kind } {
  set found [dict create]
  foreach line [split [read_text $path] "\n"] {
    if { [regexp $pattern $line -> name] } {
      dict incr found $name
    }
  }
  set missing {}
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { $kind eq "signal" && [$bterm getSigType] in { POWER GROUND } } {
      continue
    }
    incr ports
    if { ![dict exists $found [$bterm getName]] || [dict get $found [$bterm getName]] != 1 } {
      lappend missing [$bterm getName]
    }
  }
  if { [llength $missing] > 0 || [dict size $found] != $ports } {
    error "$path lists [dict size $found] ports for $ports, missing or repeated: [lrange $missing 0 4]"
  }
}

# Fillers, decaps and taps carry no logic and are left out of the plain netlist
proc physical_only_masters { } {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] in { CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST } } {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc write_layout_views { odb out top } {
  read_db $odb

  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  expect_file $out/$top.lef
  expect_ports $out/$top.lef {^  PIN (\S+)$} all

  write_verilog -remove_cells [physical_only_masters] $out/$top.v
  expect_file $out/$top.v
  write_verilog -include_pwr_gnd $out/$top.pg.v
  expect_file $out/$top.pg.v
}

# The corner's libraries, each one that the folder holds a copy of taken from
# there, which must be exactly three of them
proc library_copies { corner folder what } {
  set libraries {}
  set copies 0
  foreach library [corner_libraries $corner] {
    set copy [file join $folder [file tail $library]]
    if { [file exists $copy] } {
      set library $copy
      incr copies
    }
    lappend libraries $library
  }
  if { $copies != 3 } {
    error "found $copies of the three $what in $folder"
  }
  return $libraries
}

# A corner's libraries, with the SRAMs' views taken from HANDOFF_MACRO_LIBS
# where it is set (handoff_macro_libs.py), so that the sign-off's procedures
# leave the SRAMs out of the clock sinks here too. In OpenROAD the SEQ
# libraries are the sign-off's copies from HANDOFF_GATE_LIBS instead
# (handoff_gate_libs.py).
proc session_libraries { corner } {
  if { [info exists ::env(HANDOFF_GATE_LIBS)] && $::env(HANDOFF_GATE_LIBS) ne "" } {
    return [library_copies $corner $::env(HANDOFF_GATE_LIBS) "SEQ libraries of $corner"]
  }
  if { ![info exists ::env(HANDOFF_MACRO_LIBS)] || $::env(HANDOFF_MACRO_LIBS) eq "" } {
    return [corner_libraries $corner]
  }
  return [library_copies $corner $::env(HANDOFF_MACRO_LIBS) "SRAM views"]
}

# The final layout, from the odb, or from the DEF (HANDOFF_DEF) with the kit's
# LEF in OpenROAD, which cannot read the router's odb. Gives the file read.
proc read_layout { odb } {
  if { ![info exists ::env(HANDOFF_DEF)] || $::env(HANDOFF_DEF) eq "" } {
    read_db $odb
    return $odb
  }
  set lef_dir [required_env FLOW_HOME]/platforms/asap7/lef
  foreach lef { asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
    asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef fakeram_256x128.lef } {
    read_lef $lef_dir/$lef
  }
  read_def $::env(HANDOFF_DEF)
  return $::env(HANDOFF_DEF)
}

# The final layout with the libraries and the written SPEF of the given corners
proc load_corners { odb out top corners } {
  set several [expr { [llength $corners] > 1 }]
  if { $several } {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach library [session_libraries $corner] {
      if { $several } {
        read_liberty -corner $corner $library
      } else {
        read_liberty $library
      }
    }
  }
  set layout [read_layout $odb]
  foreach corner $corners {
    set spef $out/${top}_$corner.spef
    if { ![file readable $spef] } {
      error "cannot read $spef, which make handoff takes from the sign-off run"
    }
    if { $several } {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
  return $layout
}

# The SDC commands, and the object queries, that a command may use and still be
# written as it stands. Any other command is run, and the SDC commands that it
# makes are written in its place.
set ::plain_sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis set_input_delay
  set_output_delay set_driving_cell set_input_transition set_load set_fanout_load set_timing_derate
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_clock_gating_check set_max_time_borrow set_min_pulse_width
  set_logic_zero set_logic_one set_logic_dc set_ideal_network set_ideal_latency set_ideal_transition
  group_path set_data_check current_design
}
set ::object_queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}

proc plain_sdc_command { command } {
  if { [string first "\{*\}" $command] >= 0 } {
    return 0
  }
  if { ![regexp {^\s*(\S+)} $command -> head] || $head ni $::plain_sdc_commands } {
    return 0
  }
  # Braced words are names, where brackets and dollars mean nothing. Outside
  # them a dollar reads a variable and a bracket substitutes a command.
  set bare [regsub -all {\{[^{}]*\}} $command "{}"]
  if { [regexp {[$;\n]} $bare] } {
    return 0
  }
  foreach { match query } [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
    if { $query ni $::object_queries } {
      return 0
    }
  }
  return 1
}

# Comment and blank lines, and whole commands, in the order of the text
proc sdc_items { lines } {
  set items {}
  set current {}
  foreach line $lines {
    if { [llength $current] == 0 && [regexp {^\s*(#|$)} $line] } {
      lappend items [list text $line]
      continue
    }
    lappend current $line
    set text [join $current "\n"]
    if { [info complete "$text\n"] && [string index $line end] ne "\\" } {
      lappend items [list command $text]
      set current {}
    }
  }
  if { [llength $current] > 0 } {
    error "the SDC ends inside a command: [lindex $current 0]"
  }
  return $items
}

# Commands that are in after and not in before, and the reverse
proc state_difference { before after } {
  set count [dict create]
  foreach command $before {
    dict incr count $command
  }
  set added {}
  foreach command $after {
    if { [dict exists $count $command] && [dict get $count $command] > 0 } {
      dict incr count $command -1
    } else {
      lappend added $command
    }
  }
  set removed {}
  dict for { command left } $count {
    if { $left > 0 } {
      lappend removed $command
    }
  }
  return [list $added $removed]
}

# Every SDC command goes through a wrapper, which records the calls made at the
# outermost level while a command of the sign-off's SDC that is not plain runs,
# with their arguments as the timer got them.
namespace eval ::handoff {
  variable depth 0
  variable recording 0
  variable calls {}
}

proc ::handoff::wrap_sdc_commands { } {
  foreach name $::plain_sdc_commands {
    if { [info commands ::$name] eq "" } {
      continue
    }
    set origin [namespace origin ::$name]
    if { $origin ne "::$name" } {
      # An imported command: the original is wrapped under its own name too,
      # since OpenSTA's copy of the sign-off's procedures calls
      # sta::set_propagated_clock, and it is kept in its namespace
      rename ::$name ""
      set real [namespace qualifiers $origin]::handoff_real_$name
      rename $origin $real
      proc $origin { args } [format { ::handoff::called %s %s $args } [list $name] [list $real]]
    } else {
      set real ::handoff::real_$name
      rename ::$name $real
    }
    proc ::$name { args } [format { ::handoff::called %s %s $args } [list $name] [list $real]]
  }
}

proc ::handoff::called { name real arguments } {
  variable depth
  variable recording
  variable calls
  if { $recording && $depth == 0 } {
    lappend calls [list $name $arguments]
  }
  # OpenSTA's exception commands read each calling frame's text as a list, so
  # the call is built first and the frame holds no expansion
  set command [linsert $arguments 0 $real]
  incr depth
  catch { uplevel 1 $command } result options
  incr depth -1
  return -options $options $result
}

# A list of timer objects as queries by name; bus ports whose every bit is in
# the list are named with [*]
proc ::handoff::object_queries { objects } {
  set names [dict create]
  foreach object $objects {
    set type [sta::object_type $object]
    switch -- $type {
      Port - Pin - Instance - Net - LibertyCell { set name [get_full_name $object] }
      Clock { set name [get_name $object] }
      default { error "cannot name a $type in an SDC" }
    }
    dict set names $type $name 1
  }
  set queries {}
  dict for { type found } $names {
    set found [dict keys $found]
    if { $type eq "Port" } {
      set found [compress_buses $found]
    }
    set query [dict get { Port get_ports Pin get_pins Instance get_cells Net get_nets LibertyCell get_lib_cells Clock get_clocks } $type]
    foreach name $found {
      if { [regexp {[\s{}\\]} $name] } {
        error "cannot write the name '$name' in braces"
      }
    }
    lappend queries "\[$query \{[join $found { }]\}\]"
  }
  if { [llength $queries] == 1 } {
    return [lindex $queries 0]
  }
  return "\[list [join $queries { }]\]"
}

proc ::handoff::compress_buses { names } {
  set bits [dict create]
  foreach name $names {
    if { [regexp {^(.+)\[\d+\]$} $name -> base] } {
      dict incr bits $base
    }
  }
  set written {}
  set done [dict create]
  foreach name $names {
    if { [regexp {^(.+)\[\d+\]$} $name -> base] && [dict get $bits $base] == [llength [get_ports -quiet "$base\[*\]"]] } {
      if { ![dict exists $done $base] } {
        dict set done $base 1
        lappend written "$base\[*\]"
      }
    } else {
      lappend written $name
    }
  }
  return $written
}

proc ::handoff::format_word { word } {
  if { ![catch { llength $word } count] && $count > 0 } {
    set objects 1
    foreach element $word {
      if { ![sta::is_object $element] } {
        set objects 0
        break
      }
    }
    if { $objects } {
      return [object_queries $word]
    }
  }
  if { [regexp {^[-+\w.:/]+$} $word] } {
    return $word
  }
  if { [info complete "\{$word\}"] && ![regexp {[\\]} $word] } {
    return "\{$word\}"
  }
  error "cannot write the word '$word' in an SDC"
}

proc ::handoff::format_call { call } {
  lassign $call name arguments
  set words [list $name]
  foreach word $arguments {
    lappend words [format_word $word]
  }
  return [join $words " "]
}

# A variable's value for a comment, with the objects by name
proc describe_value { value } {
  if { [catch { llength $value } words] || $words > 8 } {
    return "([llength $value] words)"
  }
  set described {}
  foreach word $value {
    if { [sta::is_object $word] } {
      set word [::handoff::format_word $word]
    }
    lappend described $word
  }
  return [join $described " "]
}

# A delivered SDC may hold no procedure, variable, expansion or source outside comments
proc check_plain_sdc { path } {
  set number 0
  foreach line [split [read_text $path] "\n"] {
    incr number
    if { [regexp {^\s*#} $line] } {
      continue
    }
    if { [regexp {(\{\*\}|^\s*source\s|^\s*proc\s|at_mean_arrival|mean_clock_arrival|clock_arrival)} $line match] || \
      [regexp {(\$)} [regsub -all {\{[^{}]*\}} $line "{}"] match] } {
      error "$path line $number is not plain SDC ($match): $line"
    }
  }
}

# Runs the sign-off's SDC command by command with the procedures. A plain
# command is written as it stands. One that calls a procedure, reads a variable
# or runs other Tcl is written as a comment that quotes it, followed by the SDC
# commands that it made, with their arguments as the timer got them.
proc resolve_sdc { source } {
  ::handoff::wrap_sdc_commands
  set written {}
  set resolved 0
  foreach item [sdc_items [flatten_sdc $source]] {
    lassign $item kind text
    if { $kind eq "text" } {
      lappend written $text
      continue
    }
    if { [plain_sdc_command $text] } {
      uplevel #0 $text
      lappend written $text
      continue
    }
    set ::handoff::calls {}
    set ::handoff::recording 1
    set failed [catch { uplevel #0 $text } message options]
    set ::handoff::recording 0
    if { $failed } {
      return -options $options $message
    }
    incr resolved
    lappend written "# Resolved on this layout from:"
    foreach line [split $text "\n"] {
      lappend written "#   $line"
    }
    if { [regexp {^\s*set\s+(\w+)\s} $text -> name] && [info exists ::$name] } {
      lappend written "#   which gives $name = [describe_value [set ::$name]]"
    }
    if { [llength $::handoff::calls] == 0 } {
      lappend written "#   and sets no constraint"
    }
    foreach call $::handoff::calls {
      lappend written [::handoff::format_call $call]
    }
  }
  return [list $written $resolved]
}

# The work files of a delivered SDC are named by its mode, or mode and corner
# (func.ss), from its file name
proc sdc_tag { path } {
  return [join [lrange [split [file tail $path] .] 1 end-1] .]
}

proc write_constraints { odb out work top mode corners path } {
  set layout [load_corners $odb $out $top $corners]
  set source constraints/[sdc_name $top].$mode.sdc
  set tag [sdc_tag $path]
  set ::clock_tree_built 1
  lassign [resolve_sdc $source] written resolved
  sdc_state $work/$tag.resolved_state.sdc

  set references {}
  foreach line $written {
    if { ![regexp {^\s*#} $line] && [regexp {\-clock (\S+) .*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin] } {
      dict set references $clock $pin 1
    }
  }
  if { [llength $corners] > 1 } {
    set header [list \
      "# $top $mode mode constraints (ps, fF) for the chip, in plain SDC" \
      "# Written by scripts/handoff_views.tcl from $source with the sourced project files in place," \
      "# on [file normalize $layout] with [join $corners {, }] loaded together." \
      "# The sign-off's SDC gets its port budgets from procedures that measure the clock tree." \
      "# Here each command that called one is written out, after a comment that quotes it, as the" \
      "# commands that it made on this layout: the clocks propagated, and each budget counted from" \
      "# the clock pin of the register nearest the mean clock arrival at every corner:"]
  } else {
    # The first line names the corner, which the hand-off's SDC check reads
    set header [list \
      "# $top $mode mode constraints (ps, fF) at corner $corners, for the chip in plain SDC" \
      "# Written by scripts/handoff_views.tcl from $source with the sourced project files in place," \
      "# on [file normalize $layout] with $corners alone loaded, as the sign-off times each corner." \
      "# Time the block at $corners with this file only, since every corner has an SDC of its own." \
      "# The sign-off's SDC gets its port budgets from procedures that measure the clock tree." \
      "# Here each command that called one is written out, after a comment that quotes it, as the" \
      "# commands that it made on this layout: the clocks propagated, and each budget counted from" \
      "# the clock pin of the register nearest the mean clock arrival at $corners:"]
  }
  dict for { clock pins } $references {
    lappend header "#   $clock from [join [dict keys $pins] {, }]"
  }
  write_text $path "[join [concat $header $written] "\n"]\n"
  check_plain_sdc $path
  expect_file $path
  dict for { clock pins } $references {
    set means {}
    foreach corner $corners {
      lappend means [format "%s %.1f" $corner [mean_clock_arrival $clock $corner]]
    }
    puts "handoff: $tag $clock budgets from [join [dict keys $pins] {, }], mean arrival (ps) [join $means {, }]"
  }
  puts "handoff: $tag constraints resolved $resolved commands"
}

# The sorted commands of a written state, and the first few that differ
proc compare_states { label path reference_path } {
  set mine [lsort [sdc_commands [read_text $path]]]
  set theirs [lsort [sdc_commands [read_text $reference_path]]]
  if { $mine eq $theirs } {
    return [llength $mine]
  }
  lassign [state_difference $theirs $mine] extra missing
  error "$label sets [llength $mine] commands and [file tail $reference_path] [llength $theirs]; missing [llength $missing], such as [lrange $missing 0 1]; extra [llength $extra], such as [lrange $extra 0 1]"
}

proc write_constraints_state { odb out work top mode corners from delivered } {
  load_corners $odb $out $top $corners
  set tag [sdc_tag $delivered]
  set state $work/$tag.${from}_state.sdc
  if { $from eq "original" } {
    set ::clock_tree_built 1
    uplevel #0 [list source constraints/[sdc_name $top].$mode.sdc]
    sdc_state $state
    puts "handoff: $tag constraints as the sign-off reads them written to $state"
    return
  }
  if { $from ne "delivered" } {
    error "HANDOFF_SDC_FROM must be original or delivered, not $from"
  }
  check_plain_sdc $delivered
  foreach procedure { at_mean_arrival mean_clock_arrival } {
    if { [info commands $procedure] ne "" } {
      error "the session has $procedure before the delivered SDC is read"
    }
  }
  read_sdc $delivered
  foreach procedure { at_mean_arrival mean_clock_arrival } {
    if { [info commands $procedure] ne "" } {
      error "reading $delivered defined $procedure"
    }
  }
  sdc_state $state
  set count [compare_states $delivered $state $work/$tag.original_state.sdc]
  compare_states $delivered $state $work/$tag.resolved_state.sdc
  puts "handoff: $tag constraints: $delivered alone sets the same $count commands as [sdc_name $top].$mode.sdc with the sign-off's procedures"
}

# The functional SDC for the Liberty views, without the input drivers, because
# the model would otherwise count the driver's delay into every arc from the
# ports, and without the OCV derates on every cell and net, which the chip
# applies to the block's arcs itself. Derates on named cells (the SRAMs'
# typical-only margin) stay. The OCV derates go to their own file for the
# figures of the integration notes.
proc write_timing_view { work source corner } {
  set kept [list "# Generated by scripts/handoff_views.tcl from $source," \
    "# without set_driving_cell and without the derates on every cell and net"]
  set ocv [list "# The derates on every cell and net of $source"]
  set drivers 0
  foreach item [sdc_items [split [string trimright [read_text $source] "\n"] "\n"]] {
    lassign $item kind text
    if { $kind eq "command" && [regexp {^\s*set_driving_cell\s} $text] } {
      incr drivers
    } elseif { $kind eq "command" && [regexp {^\s*set_timing_derate\s} $text] && ![regexp {\[\s*get_} $text] } {
      lappend ocv $text
    } else {
      lappend kept $text
    }
  }
  if { $drivers == 0 } {
    error "$source has no set_driving_cell line to drop"
  }
  if { [llength $ocv] == 1 } {
    error "$source has no derate on every cell and net to drop"
  }
  write_text $work/timing_view_$corner.sdc "[join $kept "\n"]\n"
  expect_file $work/timing_view_$corner.sdc
  write_text $work/ocv_derates_$corner.sdc "[join $ocv "\n"]\n"
  expect_file $work/ocv_derates_$corner.sdc
}

# The derates that the timer holds, as {what cells early late}, and none may
# cover every cell or net
proc derates_in_force { path } {
  set factors [dict create]
  foreach command [sdc_state $path] {
    if { ![string match "set_timing_derate *" $command] } {
      continue
    }
    set objects {}
    foreach { match name } [regexp -all -inline {\{([^{}]+)\}} $command] {
      lappend objects [lindex [split $name /] end]
    }
    if { [llength $objects] == 0 } {
      error "a derate on every cell or net is in force: $command"
    }
    set kind [expr { [regexp -- {-net_delay} $command] ? "net delays" : [regexp -- {-cell_check} $command] ? "cell checks" : "cell delays" }]
    set side [expr { [regexp -- {-early} $command] ? "early" : "late" }]
    if { ![regexp {\s(\d+(\.\d+)?)(\s|$)} $command -> value] } {
      error "cannot read the factor of $command"
    }
    foreach object $objects {
      dict set factors [list $kind $object] $side [format %g $value]
    }
  }
  # One entry for each kind and pair of factors, with its cells
  set groups [dict create]
  dict for { key sides } $factors {
    lassign $key kind object
    set early [expr { [dict exists $sides early] ? [dict get $sides early] : 1 }]
    set late [expr { [dict exists $sides late] ? [dict get $sides late] : 1 }]
    dict lappend groups [list $kind $early $late] $object
  }
  set derates {}
  dict for { key objects } $groups {
    lassign $key kind early late
    lappend derates [list $kind [lsort $objects] $early $late]
  }
  return $derates
}

# Port arcs that run through a delay of these cells: from their pins to an
# output, or from an input through them
proc port_arcs_through { masters } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] in $masters } {
      lappend pins {*}[get_pins -of_objects [get_cells [list [$inst getName]]]]
    }
  }
  if { [llength $pins] == 0 } {
    return 0
  }
  set paths [concat \
    [find_timing_paths -from $pins -to [all_outputs] -path_delay min_max -group_path_count 1] \
    [find_timing_paths -from [all_inputs] -through $pins -to [all_outputs] -path_delay min_max -group_path_count 1]]
  return [llength $paths]
}

# A comment line after the first one, and the library's comment attribute
proc stamp_liberty { path text } {
  set lines [split [read_text $path] "\n"]
  set stamped [linsert $lines 1 "/* $text */"]
  set joined [join $stamped "\n"]
  if { [regsub {\n(\s*)comment : "";} $joined "\n\\1comment : \"$text\";" joined] != 1 } {
    error "$path has no empty comment attribute to fill"
  }
  write_text $path $joined
}

proc pin_arrivals { pins } {
  set late {}
  set early {}
  foreach pin $pins {
    foreach side { max min } {
      set arrival [get_property $pin arrival_${side}_rise]
      if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
        error "no clock arrival at [get_full_name $pin]"
      }
      lappend [expr { $side eq "max" ? "late" : "early" }] $arrival
    }
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc write_corner_model { odb out work top corner } {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_db $odb
  read_sdc $work/timing_view_$corner.sdc
  read_spef $out/${top}_$corner.spef
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }

  set words {}
  foreach derate [derates_in_force $work/model_$corner.state.sdc] {
    lassign $derate kind cells early late
    set arcs [port_arcs_through $cells]
    lappend words "$kind of [join $cells {, }] x$early early and x$late late\
      ([expr { $arcs == 0 ? "no port arc runs through them" : "$arcs port arcs run through them" }])"
  }
  if { [llength $words] == 0 } {
    set words [list "none"]
  }
  set note "Written with these derates in force: [join $words {; }]. No OCV derate on the other cells or\
    the nets of the block: the chip applies its own to the block's arcs"
  write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
  stamp_liberty $out/${top}_$corner.lib $note
  expect_file $out/${top}_$corner.lib
  expect_ports $out/${top}_$corner.lib {^\s*pin\("([^"]+)"\)} signal
  puts "handoff: $corner view [string tolower [string index $note 0]][string range $note 1 end]"

  # Figures for the integration notes, with the constraints' OCV derates put back
  source $work/ocv_derates_$corner.sdc
  source [required_env HANDOFF_SIGNOFF_PROCS]
  set ::clock_tree_built 1
  set passthru {}
  foreach pin [all_registers -clock_pins] {
    if { [string match "u_passthru.*" [get_full_name $pin]] } {
      lappend passthru $pin
    }
  }
  if { [llength $passthru] != 1026 } {
    error "found [llength $passthru] pass-through flops, not 1026"
  }
  lassign [pin_arrivals $passthru] early late
  set mean [mean_clock_arrival core_clk]
  if { $mean <= 0.0 } {
    error "no mean core_clk arrival, so the clocks are not propagated"
  }
  puts [format "handoff: %s core_clk at the pass-through flops %.1f to %.1f ps, mean of all core_clk registers %.1f ps" \
    $corner $early $late $mean]
  puts [format "handoff: %s worst setup slack %s ps, worst hold slack %s ps" $corner \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
}

# The sign-off's SDCs of a speed grade are named after it (HANDOFF_SDC_NAME)
proc sdc_name { top } {
  if { [info exists ::env(HANDOFF_SDC_NAME)] && $::env(HANDOFF_SDC_NAME) ne "" } {
    return $::env(HANDOFF_SDC_NAME)
  }
  return $top
}

proc main { } {
  set step [required_env HANDOFF_STEP]
  set odb [required_env HANDOFF_ODB]
  set out [required_env HANDOFF_DIR]
  set work [required_env HANDOFF_WORK]
  set top ceibo_iqc
  if { ![file readable $odb] } {
    error "cannot read $odb"
  }
  file mkdir $out $work
  if { [info exists ::env(THREADS)] && $::env(THREADS) ne "" } {
    set_thread_count $::env(THREADS)
  }
  catch { suppress_message STA 1212 }

  switch -- $step {
    layout {
      write_layout_views $odb $out $top
    }
    constraints {
      write_constraints $odb $out $work $top [required_env HANDOFF_MODE] [required_env HANDOFF_CORNERS] \
        [required_env HANDOFF_SDC_FILE]
    }
    constraints-state {
      write_constraints_state $odb $out $work $top [required_env HANDOFF_MODE] [required_env HANDOFF_CORNERS] \
        [required_env HANDOFF_SDC_FROM] [required_env HANDOFF_SDC_FILE]
    }
    timing-view {
      write_timing_view $work [required_env HANDOFF_SDC_FILE] [required_env HANDOFF_CORNER]
    }
    model {
      write_corner_model $odb $out $work $top [required_env HANDOFF_CORNER]
    }
    default {
      error "HANDOFF_STEP must be layout, constraints, constraints-state, timing-view or model, not $step"
    }
  }
}

if { [catch { main } message] } {
  puts "FAIL handoff views: $message"
  exit 1
}
puts "handoff: done"
