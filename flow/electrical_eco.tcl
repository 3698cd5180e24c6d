source flow/common.tcl
source flow/corners.tcl
source flow/routing.tcl
read_corner_checkpoint 5_7_shift_eco.odb
read_tree_constraints

record_connections
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
global_route -start_incremental
lift_fillers

read_extracted 5_7_shift_eco
report_corner_slack electrical_routed

# A macro input pin over its slew limit is fed from a wire that goes round a strip, and no drive at
# the far end mends that: it gets a strong buffer beside it, so that the long wire ends on a cell
# input with a slew limit four times as wide. The read-data pins are outputs and are left alone.
set macro_pins {}
foreach name [electrical_miss_pins [file join $out 5_8_electrical.macro_pins.rpt]] {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock] && [get_property $pin direction] eq "input"} {
    lappend macro_pins $name
  }
}
foreach name $macro_pins {
  set iterm [[ord::get_db_block] findITerm $name]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -load_pins [get_pins $name] -buffer_cell $::env(ECO_WIRE_BUFFER) -location [list [microns $x] [microns $y]] \
    -buffer_name eco_pin_buffer -net_name eco_pin_net
  puts "macro pin $name: $::env(ECO_WIRE_BUFFER) beside it"
}
puts "macro pins: [llength $macro_pins] buffered"

# insert_buffer stops with EST-0104 once resized cells have left nets to estimate again, so each
# resize below is followed by a new estimate; the step times nothing after its report
rename replace_cell replace_cell_alone
proc replace_cell {cell master} {
  replace_cell_alone $cell $master
  estimate_parasitics -placement
}

# the other nets still over their slew or capacitance limit, at their drivers
size_up_slow_drivers [file join $out 5_8_electrical.slow_drivers.rpt]
detailed_placement
restore_fillers

route_changes 5_8_electrical
write_checkpoint 5_8_electrical.odb
