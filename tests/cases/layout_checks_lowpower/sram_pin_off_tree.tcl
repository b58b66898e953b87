# check: check_clock_targets.tcl
# expect: the check could not run: SRAM clock pin
# The leak accumulator's read clock pin is taken off the clock tree and tied
# high, so no walk from core_clk reaches it.
proc damage_sram_pin_off_tree { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
      set pin [$inst findITerm rclk]
      set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] damage_rclk_tie]
      set net [odb::dbNet_create $block damage_rclk_tie]
      [$tie findITerm H] connect $net
      $pin disconnect
      $pin connect $net
      puts "damage: [$inst getName]/rclk tied high"
      return
    }
  }
  error "damage: no fakeregfile_64x64 in the layout"
}

damage_sram_pin_off_tree
