source flow/common.tcl
source flow/corners.tcl
source flow/routing.tcl
read_corner_checkpoint 5_6_resize.odb

# Shift-mode hold on the extracted wires. The spi flops take clk through the test clock mux, ahead of
# the register tree's leaves, and their scan paths into clk registers lose more between placement
# and the routed wires than the margin of the repair before routing.
set ::clock_tree_built 1
set ::env(SDC) $::env(SHIFT_SDC)
read_constraints 0
set_propagated_clock [all_clocks]

record_connections
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
global_route -start_incremental
lift_fillers

read_extracted 5_6_resize
report_corner_slack shift_routed

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
detailed_placement
restore_fillers

route_changes 5_7_shift_eco
write_checkpoint 5_7_shift_eco.odb
