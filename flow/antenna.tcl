source flow/common.tcl
source flow/corners.tcl
source flow/routing.tcl
read_corner_checkpoint 5_2_route.odb
read_tree_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

repair_routed_antennas [file join $out 5_3_antenna_drc.rpt]

check_antennas -report_file [file join $out 5_3_antenna.rpt]
global_connect
report_design_area
write_checkpoint 5_3_antenna.odb
