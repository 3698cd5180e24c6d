source flow/common.tcl
source flow/corners.tcl
source flow/routing.tcl
source [file join $out 7_1_cones.tcl]
read_corner_checkpoint 7_2_functional.odb
read_tree_constraints
set block [ord::get_db_block]

# the incremental route starts ahead of the extracted wires, as in the flow's shift ECO
record_connections
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
global_route -start_incremental
lift_fillers
read_extracted 7_2_functional

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# the new paths: into the changed and new registers, and out of the new ones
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

# new cells: not in the base's synthesized netlist by name
proc new_cell {name} {
  return [expr {[string match eco1_* $name] || [lsearch -exact $::new_flop_names $name] >= 0}]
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

# Repair runs only where a new path misses: the rest of the chip passed sign-off as it is. A net of a
# new cell over its slew or capacitance limit gets a strong buffer halfway along, and the paths that
# still miss go to the timing repair, which then finds no other endpoint to work on.
set misses {}
foreach name [electrical_miss_pins [file join $out 7_3_repair.misses.rpt]] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne "" && [new_cell [get_full_name [get_cells -of_objects $driver]]]} {
    dict set misses [get_full_name $net] $net
  }
}

# A new gate of the smallest drive loses about 2 ns on a wire of 500 um at the slow corner, and the
# timing repair could not rebuffer such nets (RSZ-0075), so a new cell's net that reaches farther
# than ECO_LONG_NET from its driver gets a strong buffer next to the driver.
set long_nets {}
foreach inst [$block getInsts] {
  if {![new_cell [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set db_net [$iterm getNet]
    if {![$iterm isOutputSignal] || $db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok driver_x driver_y
    set reach 0
    foreach other [$db_net getITerms] {
      if {$other ne $iterm} {
        lassign [$other getAvgXY] ok x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
      }
    }
    if {$reach > [dbu $::env(ECO_LONG_NET)] && ![dict exists $misses [$db_net getName]]} {
      dict set long_nets [$db_net getName] [list [microns $driver_x] [microns $driver_y] [microns $reach]]
    }
  }
}
if {[dict size $misses] > 0 || [dict size $long_nets] > 0 || $setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(HOLD_MARGIN)} {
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
  dict for {name net} $misses {
    set db_net [sta::sta_to_db_net $net]
    set x 0
    set y 0
    set pins 0
    foreach iterm [$db_net getITerms] {
      lassign [$iterm getAvgXY] ok pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      incr pins
    }
    insert_buffer -net $name -buffer_cell $::env(ECO_WIRE_BUFFER) -location [list [microns [expr {$x / $pins}]] [microns [expr {$y / $pins}]]] \
      -buffer_name eco1_wire[incr count] -net_name eco1_wire_net$count
    puts "slow new net $name: $::env(ECO_WIRE_BUFFER) halfway"
  }
  dict for {name place} $long_nets {
    lassign $place x y reach
    insert_buffer -net $name -buffer_cell $::env(ECO_WIRE_BUFFER) -location [list $x $y] \
      -buffer_name eco1_wire[incr count] -net_name eco1_wire_net$count
    puts [format "long new net %s (%.0f um): %s at its driver" $name $reach $::env(ECO_WIRE_BUFFER)]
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

  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists eco_cells([$inst getName])]
        && $eco_cells([$inst getName]) eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  restore_fillers
  route_changes 7_3_repair
  report_new_paths [file join $out 7_3_timing_repaired.rpt]
  puts [format "new paths after repair (extracted wires, new nets estimated): setup slack %.3f ns, hold slack %.3f ns" [worst_new_slack max] [worst_new_slack min]]
} else {
  restore_fillers
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_checkpoint 6_1_fill.odb
