# Layout settings of the low-power release: the compact derivative's, with
# leaf clock gates below the despread gate

include $(dir $(lastword $(MAKEFILE_LIST)))config_compact.mk

# After the floorplan, release 3.0's hook runs between two steps of release
# 4.0's own, so that it splits the tap port rows' enable multiplexers also
# where the floorplan repair fed an OR group a copy of the enable through
# buffers or inverter pairs (flow/floorplan_lowpower.tcl).
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_lowpower.tcl

# Scan chains are stitched clock gate by clock gate, so that few scan links
# join two clock trees and need hold buffers.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch_lowpower.tcl

# Clock tree
# The port gates stand beside their SRAMs and the held result's gate among
# its flops. The tree builder builds the despread tree without them, and the
# hook after it feeds them from the despread gate's output.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk_lowpower.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts_lowpower.tcl

# Routing
# SRAM pins still marked after the released hook have their one cell moved
# level with the pin.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_markers_lowpower.tcl
