# expect: macros
# One tone SRAM moved onto another
set sram {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend sram $inst
    }
}
[lindex $sram 1] setPlacementStatus PLACED
[lindex $sram 1] setLocation {*}[[lindex $sram 0] getLocation]
