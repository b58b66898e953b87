# expect: supply pin
# One flop taken off VDD
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
