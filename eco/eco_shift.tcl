source flow/common.tcl
source flow/corners.tcl
source flow/routing.tcl
source [file join $out 7_1_cones.tcl]
source eco/eco_common.tcl
read_corner_checkpoint 7_3_repair.odb

# shift-mode hold of the new registers on the extracted wires, as the base's shift ECO judges it
set ::clock_tree_built 1
set ::env(SDC) $::env(SHIFT_SDC)
read_constraints 0
set_propagated_clock [all_clocks]

record_connections
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
global_route -start_incremental
lift_fillers
read_extracted 7_3_repair
report_corner_slack eco_shift

# The new paths in shift mode: into the new registers (D, SCD, SCE), into the changed inputs, and
# from the new registers to the pins that they drive. In shift mode the spi domain runs on clk
# through the test clock mux, so host_rdata[40] from u_spi missed hold there by 7 ps.
proc shift_hold_pins {} {
  set pins {}
  foreach entry $::eco_flops {
    set flop [db_name [lindex $entry 0]]
    foreach pin {D SCD SCE} {
      lappend pins [get_pins $flop/$pin]
    }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $flop/Q]] -filter "direction == input"] {
      lappend pins $load
    }
  }
  foreach entry $::eco_changed_inputs {
    lassign $entry name pin
    lappend pins [get_pins [db_name $name]/$pin]
  }
  return [lsort -unique $pins]
}

proc report_shift_hold {file} {
  report_checks -path_delay min -to [shift_hold_pins] -scenes {slow fast} -format end -group_path_count 100 > $file
  report_checks -path_delay min -to [shift_hold_pins] -scenes {slow fast} -digits 3 >> $file
}

# The base's cells and nets are held, so each new register's pin that misses gets a delay cell of its
# own ahead of it, at most four in a row, and nothing else changes.
report_shift_hold [file join $out 7_4_shift_before.rpt]
set count 0
for {set round 1} {$round <= 4} {incr round} {
  set late {}
  foreach pin [shift_hold_pins] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $::env(HOLD_MARGIN)} {
      lappend late $pin
      puts [format "shift hold round %d: %s %.3f ns" $round [get_full_name $pin] $slack]
    }
  }
  if {[llength $late] == 0} {
    break
  }
  foreach pin $late {
    set db_pin [sta::sta_to_db_pin $pin]
    lassign [$db_pin getAvgXY] ok x y
    insert_buffer -load_pins [list $pin] -buffer_cell $::env(ECO_HOLD_CELL) -location [list [microns $x] [microns $y]] \
      -buffer_name eco1_hold[incr count] -net_name eco1_hold_net$count
  }
  estimate_parasitics -placement
  read_extracted 7_3_repair
}
puts "shift hold: $count delay cells"

if {$count > 0} {
  legalize_new_cells
  restore_eco_fillers
  route_changes 7_4_shift
  report_shift_hold [file join $out 7_4_shift_after.rpt]
} else {
  restore_eco_fillers
}

filler_placement -prefix $::env(ECO_FILL_PREFIX)placed_ $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_checkpoint 6_1_fill.odb
