source flow/common.tcl
source flow/corners.tcl
source flow/routing.tcl
read_corner_checkpoint 5_5_eco.odb
read_tree_constraints

# The second round times every net that it changes on its Steiner tree, and r08 came out of its
# route 0.13 ns short on shaft 3's angle clock, through sg13g2_buf_1 left at 0.35 to 0.49 ns of
# slew. This step only resizes, on the extracted wires of that round, so it sees the wires that it
# will get: each cell on a path within the setup margin whose output slew exceeds ECO_CRITICAL_SLEW
# goes up one drive of its function.
proc size_up_critical_cells {margin slew_limit} {
  set resized {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[get_full_name $cell] in $resized || [get_property $pin slew_max] < $slew_limit} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock] || [is_flop [$inst getMaster]] || [$inst isFixed]} {
        continue
      }
      set next [next_drive $master]
      if {$next eq {}} {
        continue
      }
      puts [format "critical %s: %s to %s at %.3f ns" [get_full_name $cell] $master $next [get_property $pin slew_max]]
      replace_cell $cell $next
      lappend resized [get_full_name $cell]
    }
  }
  return [llength $resized]
}

record_connections
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
global_route -start_incremental
lift_fillers

read_extracted 5_5_eco
report_corner_slack routed

# The slew limit falls from one set of passes to the next, so that the slowest cells go up first and
# the faster ones only where a path is still short.
foreach limit $::env(ECO_CRITICAL_SLEW) {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set count [size_up_critical_cells $::env(ECO_SETUP_MARGIN) $limit]
    puts "critical cells at $limit ns: $count sized up"
    if {$count == 0} {
      break
    }
    # the resized cells leave the parasitics out of date (EST-0104); their wires are unchanged
    read_extracted 5_5_eco
    report_corner_slack resized_${limit}_$pass
  }
}

# insert_buffer stops with EST-0104 once resized cells have left nets to estimate again, as in the
# slow-driver step below when a cell with no larger drive follows a resized one. Each resize there is
# followed by a new estimate, which changes nothing that the step uses, since it times nothing after
# its report.
rename replace_cell replace_cell_alone
proc replace_cell {cell master} {
  replace_cell_alone $cell $master
  estimate_parasitics -placement
}

# Nets that the second round left over their slew or capacitance limit. A buffer added here
# splits an extracted net, so nothing is timed after it in this step.
size_up_slow_drivers [file join $out 5_6_resize.slow_drivers.rpt]
detailed_placement
restore_fillers

route_changes 5_6_resize
write_checkpoint 5_6_resize.odb
