# expect: the clock report could not be made: region ingress has no core_clk sinks
# Every load of the ingress gate's output is taken off its net.
set gate [[ord::get_db_block] findInst u_gate_ingress.u_icg]
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
  if { [$iterm getIoType] eq "INPUT" } {
    $iterm disconnect
  }
}
