# expect: unconstrained endpoint: u_regs
# A register of the design with its clock pin tied low, as a spare's is
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_tie]
set tied_net [odb::dbNet_create $block case_tie_net]
[$tie findITerm L] connect $tied_net
foreach inst [$block getInsts] {
    if {[string match "u_regs.*" [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $tied_net
        break
    }
}
