source flow/common.tcl
source flow/corners.tcl
source flow/routing.tcl
read_corner_checkpoint 5_5_eco.odb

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

read_extracted 5_5_eco
report_corner_slack shift_routed

# The last functional round times the nets that it changes on their Steiner trees, and a few come
# out of the route over their slew limit. Their drivers are sized up or buffered here, on the
# extracted wires. A buffered net keeps only part of its extracted wire and times faster than it
# will route, which errs on the safe side for the hold repair.
size_up_slow_drivers [file join $out 5_6_shift_eco.slow_drivers.rpt]
read_extracted 5_5_eco

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
detailed_placement
restore_fillers

route_changes 5_6_shift_eco
write_checkpoint 5_6_shift_eco.odb
