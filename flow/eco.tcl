source flow/common.tcl
source flow/corners.tcl
source flow/routing.tcl
read_corner_checkpoint 5_3_antenna.odb
read_tree_constraints
set block [ord::get_db_block]

# The global route's estimates miss the detours of nets between channels, which must reach the
# spine to cross a strip, so a last repair works from the extracted wires.
foreach corner {slow fast} {
  read_spef -corner $corner [file join $out 5_3_antenna_$corner.spef]
}
report_corner_slack routed

record_connections

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
detailed_placement

unroute_changed
global_route -end_incremental -congestion_report_file [file join $out 5_4_congestion.rpt]

detailed_route -output_drc [file join $out 5_4_eco_drc.rpt] -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
repair_routed_antennas [file join $out 5_4_eco_drc.rpt]

check_antennas -report_file [file join $out 5_4_antenna.rpt]
check_placement -verbose
global_connect
report_design_area
write_checkpoint 5_4_eco.odb
