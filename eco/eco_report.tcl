source flow/common.tcl
source flow/corners.tcl
source [file join $out 7_1_cones.tcl]
read_corner_checkpoint 6_final.odb
read_tree_constraints
foreach corner {slow fast} {
  read_spef -corner $corner [file join $out 6_final_$corner.spef]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# the new paths on the final extracted wires
set endpoints {}
set new_flops {}
foreach entry $eco_changed_inputs {
  lassign $entry name pin
  lappend endpoints [get_pins [db_name $name]/$pin]
}
foreach entry $eco_flops {
  set name [db_name [lindex $entry 0]]
  lappend endpoints [get_pins $name/D]
  lappend new_flops [get_cells $name]
}
set file [file join $out 6_final_new_paths.rpt]
report_checks -path_delay max -to $endpoints -scenes slow -format end -group_path_count 100 > $file
report_checks -path_delay min -to $endpoints -scenes fast -format end -group_path_count 100 >> $file
report_checks -path_delay max -from $new_flops -scenes slow -format end -group_path_count 100 >> $file
report_checks -path_delay min -from $new_flops -scenes fast -format end -group_path_count 100 >> $file
report_checks -path_delay max -to $endpoints -scenes slow -digits 3 >> $file
report_corner_slack eco_final
