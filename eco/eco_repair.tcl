source flow/common.tcl
source flow/corners.tcl
source flow/routing.tcl
source [file join $out 7_1_cones.tcl]
source eco/eco_common.tcl
read_corner_checkpoint 7_2_functional.odb
read_tree_constraints
set block [ord::get_db_block]

# the incremental route starts ahead of the extracted wires, as in the flow's shift ECO
record_connections
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
global_route -start_incremental
lift_fillers
read_extracted 7_2_functional

find_new_paths

proc report_new_paths {file} {
  report_checks -path_delay max -to $::endpoints -scenes slow -format end -group_path_count 100 > $file
  report_checks -path_delay min -to $::endpoints -scenes fast -format end -group_path_count 100 >> $file
  report_checks -path_delay max -from $::new_flops -scenes slow -format end -group_path_count 100 >> $file
  report_checks -path_delay min -from $::new_flops -scenes fast -format end -group_path_count 100 >> $file
  report_checks -path_delay max -to $::endpoints -scenes slow -digits 3 >> $file
  report_checks -path_delay min -to $::endpoints -scenes fast -digits 3 >> $file
}

# worst slack through the new paths' ends and the new flops' outputs
proc worst_new_slack {kind} {
  set worst 1e30
  foreach pin [concat $::endpoints [get_pins -of_objects $::new_flops -filter "direction == output"]] {
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# New cells are not in the base's synthesized netlist by name. insert_buffer puts its buffer in the
# net's module and appends a number, so a wire buffer on a register's net is u_core/u_host/eco1_wire12345.
proc new_cell {name} {
  return [expr {[string match eco1_* [lindex [split $name /] end]] || [lsearch -exact $::new_flop_names $name] >= 0}]
}
set new_flop_names {}
foreach entry $eco_flops {
  lappend new_flop_names [lindex $entry 0]
}

report_new_paths [file join $out 7_3_timing_after.rpt]
report_corner_slack eco_routed
set setup [worst_new_slack max]
set hold [worst_new_slack min]
puts [format "new paths: setup slack %.3f ns, hold slack %.3f ns" $setup $hold]

# Repair runs only where a new path misses: the rest of the chip passed sign-off as it is. Every new
# gate has the smallest drive, and one loses about 2 ns on a wire of 500 um at the slow corner, so a
# new cell's net over its slew or capacitance limit, or reaching farther than ECO_LONG_NET from its
# driver, gets a strong buffer next to the driver. A buffer halfway along left an o21ai_1 driving
# 275 um at a slew of 2.98 ns, and the timing repair could not rebuffer such nets (RSZ-0075).
proc reach_of {iterm} {
  lassign [$iterm getAvgXY] ok driver_x driver_y
  set reach 0
  foreach other [[$iterm getNet] getITerms] {
    if {$other ne $iterm} {
      lassign [$other getAvgXY] ok x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }
  return $reach
}

set slow_nets {}
foreach name [electrical_miss_pins [file join $out 7_3_repair.misses.rpt]] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne "" && [new_cell [get_full_name [get_cells -of_objects $driver]]]} {
    dict set slow_nets [get_full_name $net] "over its limit"
  }
}
foreach inst [$block getInsts] {
  if {![new_cell [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set db_net [$iterm getNet]
    if {![$iterm isOutputSignal] || $db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set reach [reach_of $iterm]
    if {$reach > [dbu $::env(ECO_LONG_NET)]} {
      dict set slow_nets [$db_net getName] [format "%.0f um" [microns $reach]]
    }
  }
}
if {[dict size $slow_nets] > 0 || $setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(HOLD_MARGIN)} {
  # The base's cells and the nets among them are held, so that the repair can only size the new
  # cells and buffer nets that reach one. Base paths near the margin would otherwise be repaired too,
  # and each resized cell of the base could move in the legalization after.
  set touchable {}
  foreach inst [$block getInsts] {
    if {[new_cell [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set touchable [[$iterm getNet] getName] 1
        }
      }
    } elseif {![[$inst getMaster] isFiller]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $touchable [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "repair may touch [dict size $touchable] nets of the new cells"

  set count 0
  dict for {name why} $slow_nets {
    set driver [get_pins -of_objects [get_nets [db_name $name]] -filter "direction == output"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
    insert_buffer -net [db_name $name] -buffer_cell $::env(ECO_WIRE_BUFFER) -location [list [microns $x] [microns $y]] \
      -buffer_name eco1_wire[incr count] -net_name eco1_wire_net$count
    puts "new net $name ($why): $::env(ECO_WIRE_BUFFER) at its driver [get_full_name $driver]"
  }
  set setup [worst_new_slack max]
  set hold [worst_new_slack min]
  puts [format "new paths after the wire buffers: setup slack %.3f ns, hold slack %.3f ns" $setup $hold]
  if {$setup < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  if {$hold < $::env(HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }

  legalize_new_cells
  restore_eco_fillers
  route_changes 7_3_repair
  report_new_paths [file join $out 7_3_timing_repaired.rpt]
  puts [format "new paths after repair (extracted wires, new nets estimated): setup slack %.3f ns, hold slack %.3f ns" [worst_new_slack max] [worst_new_slack min]]
} else {
  restore_eco_fillers
}

check_placement -verbose
global_connect
write_checkpoint 7_3_repair.odb
