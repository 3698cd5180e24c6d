source flow/common.tcl
source flow/corners.tcl
read_corner_checkpoint 4_1_cts.odb

read_tree_constraints
estimate_parasitics -placement
report_corner_slack tree

repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_slack repair
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > [file join $out 4_2_timing.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > [file join $out 4_2_timing_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out 4_2_electrical.rpt]
report_design_area
write_checkpoint 4_2_repair.odb
