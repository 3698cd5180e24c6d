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
# Each round puts diodes on them from the routed wires and routes the changes.
proc repair_routed_antennas {report} {
  for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas]
    puts "antenna round $round: $violations nets over the ratio"
    if {$violations == 0} {
      break
    }
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  }
}
