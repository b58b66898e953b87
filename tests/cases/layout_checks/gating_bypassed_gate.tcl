# check: check_gating.tcl
# expect: gated share
# The solve lanes' flops are moved from their gate's output to its clock input.
set block [ord::get_db_block]
set gate [$block findInst u_gate_solve.u_icg]
set clock_net [[$gate findITerm CLK] getNet]
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
  if { [$iterm getIoType] eq "INPUT" } {
    $iterm disconnect
    $iterm connect $clock_net
  }
}
