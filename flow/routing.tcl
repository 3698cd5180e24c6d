# cells and net connections before an ECO, to find what it changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc record_connections {} {
  global eco_cells eco_pins
  array unset eco_cells
  array unset eco_pins
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set eco_cells([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set eco_pins([$net getName]) [net_pins $net]
    }
  }
}

# every net on a new, moved or resized cell, or with other pins than before, loses its wires
proc unroute_changed {} {
  global eco_cells eco_pins
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![info exists eco_cells([$inst getName])] || $eco_cells([$inst getName]) ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && (![info exists eco_pins([$net getName])] || $eco_pins([$net getName]) ne [net_pins $net])} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
}

# The detailed routes differ from the global ones, and a few nets break the antenna ratio again.
# Each round puts diodes on them from the routed wires, in room made by lifting the decap and fill
# cells, and routes the changes.
proc repair_routed_antennas {report} {
  for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas]
    puts "antenna round $round: $violations nets over the ratio"
    if {$violations == 0} {
      break
    }
    record_connections
    lift_fillers
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    restore_fillers
    detailed_route -output_drc $report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  }
}

# An ECO takes the decap and fill cells out for its own cells, then puts back each one that no new,
# moved or resized cell overlaps, where the router has already seen it, and fills the rest of the
# gaps with plain fill cells. Decaps placed anew beside routed wires can break Metal1 spacing (M1.b).
proc lift_fillers {} {
  global eco_fillers
  set eco_fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend eco_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
}

proc restore_fillers {} {
  global eco_fillers eco_cells
  set block [ord::get_db_block]
  set site [core_site]
  set width [$site getWidth]
  array set taken {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[info exists eco_cells([$inst getName])] && $eco_cells([$inst getName]) eq $now} {
      continue
    }
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $width} {
      set taken($x,[$box yMin]) 1
    }
  }
  set restored 0
  foreach filler $eco_fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set free 1
    for {set site_x $x} {$site_x < $x + [$master getWidth]} {incr site_x $width} {
      if {[info exists taken($site_x,$y)]} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  puts "eco: $restored of [llength $eco_fillers] decap and fill cells put back"
  fill_gaps
  global_connect
}

# The filler placer does not see fill cells that are already placed, so the gaps that are left are
# filled here, row by row, widest fill cell first.
proc fill_gaps {} {
  set block [ord::get_db_block]
  set fills {}
  foreach name $::env(FILL_CELLS) {
    set master [[ord::get_db] findMaster $name]
    lappend fills [list [$master getWidth] $master]
  }
  set fills [lsort -integer -decreasing -index 0 $fills]
  set width [[core_site] getWidth]
  array set used {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    lappend used([$box yMin]) [list [$box xMin] [$box xMax]]
  }
  set count 0
  if {![info exists ::eco_fill_count]} {
    set ::eco_fill_count 0
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spans [expr {[info exists used($y)] ? [lsort -integer -index 0 $used($y)] : {}}]
    set x [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span start end
      set start [expr {min($start, [$box xMax])}]
      while {$x < $start} {
        foreach fill $fills {
          lassign $fill fill_width master
          if {$x + $fill_width <= $start} {
            break
          }
        }
        if {$x + $fill_width > $start} {
          break
        }
        while {[$block findInst ECO_FILL_[incr ::eco_fill_count]] ne "NULL"} {}
        set inst [odb::dbInst_create $block $master ECO_FILL_$::eco_fill_count]
        incr count
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $fill_width
      }
      set x [expr {max($x, $end)}]
    }
  }
  puts "eco: $count fill cells in the gaps left"
}

# the changed nets of an ECO, routed again with their antennas
proc route_changes {stage} {
  unroute_changed
  global_route -end_incremental -congestion_report_file [file join $::out ${stage}_congestion.rpt]

  detailed_route -output_drc [file join $::out ${stage}_drc.rpt] -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  repair_routed_antennas [file join $::out ${stage}_drc.rpt]

  check_antennas -report_file [file join $::out ${stage}_antenna.rpt]
  check_placement -verbose
  global_connect
  report_design_area
}

# The global route's estimates miss the detours of nets between channels, which must reach the
# spine to cross a strip, so the repairs after routing work from the extracted wires. The placement
# estimate comes first and the extracted wires then replace it, so that a net which a repair changes
# is timed on its Steiner tree. Without it such a net was timed as bare pins (EST-0027), and
# rebuffering a long net failed (RSZ-0075).
proc read_extracted {input} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::out ${input}_$corner.spef]
  }
}

# core pins over their slew or capacitance limit, from the checker's own report
proc electrical_miss_pins {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && $name ni $pins} {
        lappend pins $name
      }
    }
  }
  return $pins
}

# the next larger drive of a cell's function that may be used, or nothing
proc next_drive {master} {
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> function drive]} {
    return {}
  }
  set next {}
  foreach lib_cell [get_lib_cells -quiet */${function}_*] {
    set candidate [get_name $lib_cell]
    if {[regexp "^${function}_(\[0-9\]+)\$" $candidate -> size] && $size > $drive && ![get_property $lib_cell dont_use]
        && ($next eq {} || $size < [lindex $next 0])} {
      set next [list $size $candidate]
    }
  }
  return [lindex $next 1]
}

# A logic cell that drives its routed net slower than the limit is sized up to the next drive of
# its function, or gets a strong buffer beside it where it has no larger drive (sg13g2_xnor2_1). Either
# way the long wire keeps its extracted length, which a buffer halfway along would not, so the net
# cannot come out of the route longer than the repair saw it.
proc size_up_slow_drivers {report} {
  set nets {}
  foreach name [electrical_miss_pins $report] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  set resized {}
  dict for {name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set db_master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$db_master isPad] || [$db_master isBlock] || ![regexp {^sg13g2_.*_[0-9]+$} $master]} {
      continue
    }
    set next [next_drive $master]
    lappend resized [get_full_name $cell]
    if {$next ne {}} {
      replace_cell $cell $next
      puts "slow driver [get_full_name $cell]: $master to $next"
      continue
    }
    set location [[sta::sta_to_db_inst $cell] getLocation]
    insert_buffer -net $name -buffer_cell $::env(ECO_WIRE_BUFFER) \
      -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
      -buffer_name eco_driver_buffer -net_name eco_driver_net
    puts "slow driver [get_full_name $cell]: $master, the largest, gets $::env(ECO_WIRE_BUFFER) beside it"
  }
  puts "slow drivers: [llength $resized] sized up or buffered"
}
