source flow/common.tcl
read_checkpoint 3_2_scan_stitch.odb
read_constraints

estimate_parasitics -placement
repair_electrical

# Global placement leaves a few flops of u_avg1 inside the keep-out, further from a row than the
# default search reaches.
detailed_placement -max_displacement {500 500}

# setup only: hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_electrical
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_design_area
write_checkpoint 3_3_place.odb
