# check: check_spare_cells.tcl
# expect: connections
# A pin of a cell that is no spare and not in the mapping, the scan input of
# u_regs.ring_rdata[6], moves onto the sticky bit's net.
# Every spare stays as mapped, so only the comparison with release 3.0's
# connections can see it.
set block [ord::get_db_block]
set flop [$block findInst {u_regs.ring_rdata\[6\]$_DFFE_PP_}]
if { $flop eq "NULL" } {
  error "no flop u_regs.ring_rdata\[6\]"
}
set input [$flop findITerm SI]
$input disconnect
$input connect [$block findNet eco_stall_sticky]
