source flow/common.tcl
source flow/corners.tcl
source flow/parasitics.tcl
set name $::env(EXTRACT)
read_corner_checkpoint $name.odb
read_tree_constraints

# in a session of its own, since extraction rewrites the wires of the database it reads
read_routed_parasitics $name
report_corner_slack routed
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out ${name}_electrical.rpt]
