# Static IR drop estimate of a placed ceibo_iqc, fed over its M7 supply pins
#
# Environment: FLOW_HOME, ODB (a placed or routed database), SDC (the flow
# SDC) and ACTIVITY (toggles per core_clk cycle, default 0.2). The SRAMs take
# the specification's powers, since their views carry none.

set platform $::env(FLOW_HOME)/platforms/asap7
set activity [expr { [info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : 0.2 }]

# Typical corner, as sign-off reads power
set library_dir $platform/lib/NLDM
foreach vt { L R SL } {
  foreach group [list AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
    OA_${vt}VT_TT_nldm_211120.lib.gz SIMPLE_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib] {
    read_liberty $library_dir/asap7sc7p5t_$group
  }
}
foreach macro { fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 } {
  read_liberty $library_dir/$macro.lib
}
read_db $::env(ODB)
set ::clock_tree_built 0
read_sdc $::env(SDC)
source [file dirname [info script]]/../flow/set_rc.tcl
estimate_parasitics -placement

set_power_activity -global -activity $activity -clock core_clk
set_power_activity -input -activity $activity -clock core_clk
set macro_power { fakeregfile_128x64 0.003 fakeregfile_64x64 0.002 fakeram_256x128 0.005 }
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_power $master] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
report_power

foreach net { VDD VSS } {
  analyze_power_grid -net $net -fed_at_ports -voltage_file $::env(IR_DIR)/$net.voltage.csv
}
