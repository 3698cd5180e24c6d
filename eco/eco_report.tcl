source flow/common.tcl
source flow/corners.tcl
source [file join $out 7_1_cones.tcl]
source eco/eco_common.tcl
read_corner_checkpoint 6_final.odb
read_tree_constraints
foreach corner {slow fast} {
  read_spef -corner $corner [file join $out 6_final_$corner.spef]
}

# the new paths on the final extracted wires
find_new_paths
set file [file join $out 6_final_new_paths.rpt]
report_checks -path_delay max -to $::endpoints -scenes slow -format end -group_path_count 100 > $file
report_checks -path_delay min -to $::endpoints -scenes fast -format end -group_path_count 100 >> $file
report_checks -path_delay max -from $::new_flops -scenes slow -format end -group_path_count 100 >> $file
report_checks -path_delay min -from $::new_flops -scenes fast -format end -group_path_count 100 >> $file
report_checks -path_delay max -to $::endpoints -scenes slow -digits 3 >> $file
report_corner_slack eco_final
