# CI checks on a placed database (CHECK_ODB, CHECK_SDC, CHECK_LIBERTY, and CHECK_DAMAGE for a bad case)

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL $text"
}

foreach lib $::env(CHECK_LIBERTY) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
}

# Constraints that match nothing
# Each query that finds nothing, unless asked with -quiet, is counted while the SDC is read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::checked_$command ::$command
}
foreach query $unmatched {
    fail "constraint matches nothing: $query"
}

# Unconstrained endpoints
# check_setup also lists ends whose only bound is a set_max_delay with no hold check, so keep those without a setup slack.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# A spare flop's clock pin is tied low by its group's tie cell, so it has no
# clock by design, and the spare check judges those ties. Any other flop
# without a clock fails here, tied or not.
proc tied_pin {pin} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver getIoType] eq "OUTPUT" && [string match "TIE*" [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set tied 0
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints -no_clock }
foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        fail "unconstrained endpoint that the check cannot look up: $name"
    } elseif {[get_property $pin slack_max] eq "INF"} {
        if {[string match "spare_*" $name] && [tied_pin $pin]} {
            incr tied
        } else {
            fail "unconstrained endpoint: $name"
        }
    }
}
if {$tied > 0} {
    puts "placement check: $tied clock pins tied to a constant, taken as spare cells"
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fail "no macro in the design"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fail "macro $name is off the manufacturing grid at $x $y"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}

# Supply pins
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr open
            if {$open <= 20} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$open > 20} {
    fail "[expr {$open - 20}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
        fail "supply net [$net getName] has no grid"
    }
}

if {[llength $failures]} {
    puts "placement checks: [llength $failures] failures"
    exit 1
}
puts "placement checks: passed"
