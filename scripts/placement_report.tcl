# Layout judgement: worst setup paths at the slow corner with the flow SDC
# (5% OCV) and the global route's congestion
#
# Environment: FLOW_HOME, ODB (a placed database), SDC (the flow SDC),
# REPORT_DIR and CLOCK_TREE_BUILT (1 behind the clock tree, else clocks are
# ideal).

set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Slow corner alone, as sign-off reads it
set library_dir $platform/lib/NLDM
foreach vt { L R SL } {
  foreach group { AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib } {
    read_liberty $library_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro { fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 } {
  read_liberty $library_dir/$macro.lib
}
read_db $::env(ODB)
set ::clock_tree_built [expr { [info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 0 }]
read_sdc $::env(SDC)
if { $::clock_tree_built } {
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
}
source [file dirname [info script]]/../flow/set_rc.tcl

# Timing with placement parasitics
estimate_parasitics -placement
report_worst_slack -max > $report_dir/wns.txt
report_tns > $report_dir/tns.txt
report_worst_slack -min > $report_dir/hold_wns.txt
set paths [open $report_dir/setup_paths.txt w]
close $paths
foreach clock { core_clk lb_clk ring_clk } {
  report_checks -path_delay max -path_group $clock -group_path_count 3 -format full_clock_expanded \
    -fields { slew cap fanout } -digits 1 >> $report_dir/setup_paths.txt
}
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $report_dir/setup_endpoints.txt

# Congestion from a global route
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/wns_global_route.txt
report_checks -path_delay max -path_group core_clk -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $report_dir/setup_paths_global_route.txt
