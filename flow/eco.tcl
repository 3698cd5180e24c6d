source flow/common.tcl
source flow/corners.tcl
source flow/routing.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_corner_checkpoint $input.odb
read_tree_constraints
set block [ord::get_db_block]

# Slew and capacitance misses that repair_design leaves, mostly on nets that go round a strip, get a
# strong buffer halfway along the net, or beside the driver where halfway lies in a strip. Pads and
# the A_DOUT nets are left alone: the board loads are judged at the package pins, and a macro's read
# data must land in its register.
proc buffer_electrical_misses {buffer} {
  set block [ord::get_db_block]
  set blocked {}
  set halo [dbu $::env(PIN_HALO)]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  set nets {}
  foreach name [electrical_miss_pins [file join $::out $::output.misses.rpt]] {
    set sta_net [get_nets -of_objects [get_pins $name]]
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set nets [get_full_name $sta_net] $net
  }

  set inserted 0
  dict for {name net} $nets {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isPad] || [[[$iterm getInst] getMaster] isBlock]} {
        set driver {}
        set loads {}
        break
      }
      if {[$iterm isOutputSignal]} {
        set driver [lrange [$iterm getAvgXY] 1 2]
      } else {
        lappend loads [lrange [$iterm getAvgXY] 1 2]
      }
    }
    if {$driver eq {} || $loads eq {}} {
      continue
    }
    set load_x 0.0
    set load_y 0.0
    foreach load $loads {
      set load_x [expr {$load_x + [lindex $load 0] / double([llength $loads])}]
      set load_y [expr {$load_y + [lindex $load 1] / double([llength $loads])}]
    }
    lassign $driver x y
    set middle_x [expr {round(($x + $load_x) / 2)}]
    set middle_y [expr {round(($y + $load_y) / 2)}]
    set inside 0
    foreach rect $blocked {
      lassign $rect x1 y1 x2 y2
      if {$middle_x > $x1 && $middle_x < $x2 && $middle_y > $y1 && $middle_y < $y2} {
        set inside 1
      }
    }
    if {!$inside} {
      set x $middle_x
      set y $middle_y
    }
    insert_buffer -net $name -buffer_cell $buffer \
      -location [list [microns $x] [microns $y]] -buffer_name eco_buffer -net_name eco_net
    incr inserted
  }
  puts "electrical misses: $inserted nets buffered"
}

# A leaf clock net that must go round a strip is longer than the tree builder measured it. On the
# extracted wires, the buffer that drives a sink slower than the limit is sized up to the next buffer.
# Where it is the largest already, each slow register gets a leaf buffer of its own beside it; the tree
# builder had left a few registers on trunk nets that cross a strip.
proc repair_clock_slew {limit} {
  set sizes $::env(CTS_BUFFERS)
  set resized 0
  set inserted 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*"] {
    set master [get_property $cell ref_name]
    set next [lindex $sizes [expr {[lsearch $sizes $master] + 1}]]
    if {$master ni $sizes} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -quiet -of_objects $output]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    set slow_sinks {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit && [get_property [get_cells -of_objects $load] ref_name] ni $sizes} {
        lappend slow_sinks $load
      }
    }
    if {$worst <= $limit} {
      continue
    }
    if {$next ne ""} {
      replace_cell $cell $next
      incr resized
      puts [format "clock slew %.3f ns on %s: %s to %s" $worst [get_full_name $net] $master $next]
      continue
    }
    foreach sink $slow_sinks {
      puts [format "clock slew %.3f ns at %s: own %s" [get_property $sink slew_max] [get_full_name $sink] $::env(CTS_LEAF_BUFFER)]
      set location [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getLocation]
      insert_buffer -load_pins $sink -buffer_cell $::env(CTS_LEAF_BUFFER) -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
        -buffer_name eco_clock_buffer -net_name eco_clock_net
      incr inserted
    }
  }
  puts "clock slew: $resized buffers sized up, $inserted leaf buffers added"
}

# Placement and repair left sg13g2_buf_1 and sg13g2_buf_2 on nets that route round a strip, at up to
# 1.25 ns of slew on 0.24 pF. The timing repair times a net again on its Steiner tree as soon as it
# resizes a cell on it, so it took such paths as met. A weak buffer whose extracted slew exceeds the
# limit is therefore sized up first; a resize outside the repair keeps the extracted wires.
proc size_up_weak_buffers {limit} {
  set resized 0
  foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_buf_1 || ref_name == sg13g2_buf_2"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set slew [get_property $output slew_max]
    if {$slew <= $limit} {
      continue
    }
    replace_cell $cell [expr {$slew > 2 * $limit ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    incr resized
  }
  puts "weak buffers: $resized sized up"
}

record_connections

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
global_route -start_incremental
lift_fillers

# A net is estimated again as soon as a cell on it is resized, and the tree of a net round a strip
# is a third to a half of its routed length, so a second round judges the first.
read_extracted $input
report_corner_slack routed

# A new net is timed on its Steiner tree, which misses the detour round a strip, and the repair took
# sg13g2_buf_1 or a delay cell for fanout buffers that then drove 0.18 to 0.26 pF of routed wire at
# 1.1 to 1.7 ns. Both are kept out of the electrical and setup repair.
set eco_dont_use [get_lib_cells $::env(ECO_DONT_USE)]
set_dont_use $eco_dont_use
size_up_weak_buffers $::env(ECO_WEAK_SLEW)
# the resized buffers leave the repair's parasitics out of date (EST-0104); their wires are unchanged
read_extracted $input
report_corner_slack weak_buffers
repair_electrical -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
buffer_electrical_misses $::env(ECO_WIRE_BUFFER)
repair_clock_slew $::env(CLOCK_SLEW_LIMIT)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
unset_dont_use $eco_dont_use
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
detailed_placement
restore_fillers

route_changes $output
write_checkpoint $output.odb
