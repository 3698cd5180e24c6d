source flow/common.tcl
source flow/corners.tcl
source flow/routing.tcl
source [file join $out 7_1_cones.tcl]
source eco/eco_common.tcl
set base $::env(ECO_BASE)

# base database and its extracted wires
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db [file join $base 6_final.odb]
set_wire_parasitics {slow fast}
read_tree_constraints
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file join $base 6_final_$corner.spef]
}
set block [ord::get_db_block]
set report [open [file join $out 7_2_functional.rpt] w]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "$name is not in the database"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc new_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# nets that carry the same signal as a net, through the repair and tree buffers after it
proc buffered_copies {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $found} {
          lappend found $output
        }
      }
    }
  }
  return $found
}

# The copy of a signal whose driver lies nearest, among those with room for one more load. Where
# every copy has its eight loads already, the nearest one gets a buffer of its own for the new load and
# the old load nearest to it.
proc connect_nearest_copy {iterm net} {
  set place [center [$iterm getInst]]
  set roomy {}
  set all {}
  foreach copy [buffered_copies $net] {
    set driver [driver_of $copy]
    set at [expr {$driver eq "NULL" ? $place : [center [$driver getInst]]}]
    set candidate [list [distance $at $place] $copy]
    lappend all $candidate
    if {[loads_of $copy] < $::env(CTS_CLUSTER_SIZE)} {
      lappend roomy $candidate
    }
  }
  if {[llength $roomy] > 0} {
    $iterm connect [lindex [lsort -real -index 0 $roomy] 0 1]
    return
  }
  set copy [lindex [lsort -real -index 0 $all] 0 1]
  set nearest {}
  foreach other [$copy getITerms] {
    if {[$other isInputSignal]} {
      lappend nearest [list [distance [center [$other getInst]] $place] $other]
    }
  }
  set moved [lindex [lsort -real -index 0 $nearest] 0 1]
  set name eco1_split[incr ::splits]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)] $name]
  lassign [center [$moved getInst]] x y
  $buffer setLocation [expr {($x + [lindex $place 0]) / 2}] [expr {($y + [lindex $place 1]) / 2}]
  $buffer setPlacementStatus PLACED
  set split [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$buffer findITerm X] connect $split
  $moved disconnect
  $moved connect $split
  $iterm connect $split
  [$buffer findITerm A] connect $copy
  puts "split [$copy getName]: $name drives [[$moved getInst] getName]/[[$moved getMTerm] getName] and [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the first cell before a clock net that is no buffer or inverter, and the number of inversions
proc clock_root {net} {
  if {[info exists ::clock_roots($net)]} {
    return $::clock_roots($net)
  }
  set inversions 0
  set at $net
  while 1 {
    set driver [driver_of $at]
    if {$driver eq "NULL"} {
      set root [list [$at getName] $inversions]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set at [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
      set at [[$inst findITerm A] getNet]
    } else {
      set root [list [$inst getName]/[[$driver getMTerm] getName] $inversions]
      break
    }
  }
  set ::clock_roots($net) $root
  return $root
}

# timing of the changed registers before the change
set before [file join $out 7_2_timing_before.rpt]
set changed_pins {}
foreach entry $eco_changed_inputs {
  lassign $entry name pin
  lappend changed_pins [get_pins [db_name $name]/$pin]
}
report_checks -path_delay max -to $changed_pins -scenes slow -group_path_count 10 -digits 3 > $before
report_checks -path_delay min -to $changed_pins -scenes fast -group_path_count 10 -digits 3 >> $before

# The antenna rounds record the connections again, so the base's are kept apart for the report.
record_connections
array set base_cells [array get eco_cells]
array set base_pins [array get eco_pins]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
global_route -start_incremental
lift_fillers
set base_fillers $eco_fillers

# new registers, as the scan flops that scan_replace gives their synthesized cells
set new_cells {}
foreach entry $eco_flops {
  lassign $entry name cell peer
  set master [[ord::get_db] findMaster [regsub {^sg13g2_} $cell sg13g2_s]]
  if {$master eq "NULL" || [$master findMTerm SCD] eq "NULL"} {
    error "$cell has no scan twin"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  set q_name [db_name [regsub {\$.*$} $name {}]]
  if {[$block findNet $q_name] ne "NULL"} {
    set q_name eco1_q_[llength $new_cells]
  }
  [$inst findITerm Q] connect [new_net $q_name]
  set peer_of($inst) [find_inst $peer]
  lappend new_cells $inst
}
set new_flops $new_cells

# cone gates
foreach entry $eco_gates {
  lassign $entry name cell
  set master [[ord::get_db] findMaster $cell]
  lappend new_cells [odb::dbInst_create $block $master $name]
}

# connections; those to existing signals wait for the placement, which picks their nearest copy
set old_nets {}
set waiting {}
set ties 0
set leaves 0
set splits 0
foreach entry $eco_connections {
  lassign $entry name pin source
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets [$old getName]
  }
  switch [lindex $source 0] {
    net {
      $iterm connect [new_net [lindex $source 1]]
    }
    leaf {
      lassign $source kind leaf_name leaf_pin
      set leaf [[find_inst $leaf_name] findITerm $leaf_pin]
      if {[$leaf getNet] eq "NULL"} {
        $leaf connect [new_net eco1_leaf_[incr leaves]]
      }
      if {[lsearch -exact $new_cells [$leaf getInst]] >= 0} {
        $iterm connect [$leaf getNet]
      } else {
        lappend waiting [list $iterm [$leaf getNet]]
      }
    }
    const {
      set tie [split [expr {[lindex $source 1] ? $::env(TIE_HIGH) : $::env(TIE_LOW)}]]
      set tie_inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie 0]] eco1_tie[incr ties]]
      set tie_net [new_net eco1_tie_net$ties]
      [$tie_inst findITerm [lindex $tie 1]] connect $tie_net
      $iterm connect $tie_net
      lappend new_cells $tie_inst
    }
    clock {
      lappend waiting [list $iterm clock]
    }
  }
}

# first places: each new cell at the mean of the cells it connects to, existing ones fixed; signals
# with a buffer tree are left out, since each load takes the nearest copy
set core [$block getCoreArea]
foreach inst $new_cells {
  set anchors($inst) {}
  set neighbours($inst) {}
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[info exists anchors($other_inst)]} {
        lappend neighbours($inst) $other_inst
      } else {
        lappend anchors($inst) [center $other_inst]
      }
    }
  }
}
foreach entry $waiting {
  lassign $entry iterm net
  if {$net ne "clock" && [llength [buffered_copies $net]] == 1 && [driver_of $net] ne "NULL"} {
    lappend anchors([$iterm getInst]) [center [[driver_of $net] getInst]]
  }
}
foreach inst $new_cells {
  set place($inst) [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  if {[llength $anchors($inst)] == 0 && [info exists peer_of($inst)]} {
    lappend anchors($inst) [center $peer_of($inst)]
  }
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_cells {
    set points $anchors($inst)
    foreach other $neighbours($inst) {
      lappend points $place($other)
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set place($inst) [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
}

# legalized into free sites next to those places, with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst $new_cells {
  lassign $place($inst) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign $place($inst) x y
  lassign [$inst getLocation] legal_x legal_y
  puts [format "placed %s (%s) at %.2f %.2f, %.2f um from its first place" [$inst getName] [[$inst getMaster] getName] \
    [microns $legal_x] [microns $legal_y] [microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]]
}

# loads of signals with a buffer tree, on the nearest copy
foreach entry $waiting {
  lassign $entry iterm net
  if {$net ne "clock"} {
    connect_nearest_copy $iterm $net
  }
}

# Each new flop takes the nearest leaf net of its clock tree that has room for one more sink, so that
# no tree buffer drives more than the cells' fanout limit. Where that leaf lies farther than a cluster's
# diameter, the new flops there get a leaf buffer of their own, driven from the net above the nearest
# leaf, so that their latency stays that of their neighbours.
set leaf_nets {}
set upper_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set flops 0
  set buffers 0
  set sinks [loads_of $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      incr flops [is_flop $master]
      incr buffers [is_buffer [$iterm getInst]]
    }
  }
  if {$flops == $sinks} {
    lappend leaf_nets $net
  } elseif {$buffers == $sinks} {
    lappend upper_nets $net
  }
}

proc nearest_net {nets root place {room 1}} {
  set best NULL
  set best_distance Inf
  foreach net $nets {
    if {($room && [loads_of $net] >= $::env(CTS_CLUSTER_SIZE)) || [clock_root $net] ne $root} {
      continue
    }
    set d [distance [center [[driver_of $net] getInst]] $place]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

set diameter [dbu $::env(CTS_CLUSTER_DIAMETER)]
set clock_groups {}
foreach entry $waiting {
  lassign $entry iterm net
  if {$net ne "clock"} {
    continue
  }
  set inst [$iterm getInst]
  set root [clock_root [[$peer_of($inst) findITerm CLK] getNet]]
  lassign [nearest_net $leaf_nets $root [center $inst]] leaf d
  if {$leaf ne "NULL" && $d <= $diameter} {
    $iterm connect $leaf
    puts [format "clock of %s: %s, %d sinks now, driver %.1f um away" [$inst getName] [$leaf getName] [loads_of $leaf] [microns $d]]
    continue
  }
  set joined 0
  for {set g 0} {$g < [llength $clock_groups]} {incr g} {
    lassign [lindex $clock_groups $g] group_root members
    if {$group_root eq $root && [llength $members] < $::env(CTS_CLUSTER_SIZE)
        && [distance [center [[lindex $members 0] getInst]] [center $inst]] <= $diameter} {
      lset clock_groups $g 1 [concat $members [list $iterm]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend clock_groups [list $root [list $iterm]]
  }
}
set clock_buffers 0
foreach group $clock_groups {
  lassign $group root members
  set x 0
  set y 0
  foreach iterm $members {
    lassign [center [$iterm getInst]] member_x member_y
    incr x $member_x
    incr y $member_y
  }
  set middle [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  set neighbour [lindex [nearest_net $leaf_nets $root $middle 0] 0]
  set upper [[[[driver_of $neighbour] getInst] findITerm A] getNet]
  if {[loads_of $upper] >= $::env(CTS_CLUSTER_SIZE)} {
    set upper [lindex [nearest_net $upper_nets $root $middle] 0]
  }
  if {$upper eq "NULL"} {
    error "no net of the clock tree at $root has room for another leaf buffer"
  }
  set name eco1_clkbuf[incr clock_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)] $name]
  $buffer setLocation {*}$middle
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block eco1_clknet$clock_buffers]
  $leaf setSigType CLOCK
  [$buffer findITerm X] connect $leaf
  foreach iterm $members {
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $upper
  puts [format "clock: %s on %s (%d loads now) drives %d new flops" $name [$upper getName] [loads_of $upper] [llength $members]]
}

# scan: each new flop enters a chain after the nearest flop on the same clock whose successor is on
# it too, so that the chains keep their edge order; it takes the scan input of that successor
set chains {}
set handle [open [file join $base 3_2_scan_chains.txt] r]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index scan_in scan_out length]} {
    lappend chains [list $scan_in $scan_out {}]
  } elseif {[string trim $line] ne ""} {
    lset chains end 2 [concat [lindex $chains end 2] [list [string trim $line]]]
  }
}
close $handle
foreach flop $new_flops {
  set root [clock_root [[$flop findITerm CLK] getNet]]
  set best {}
  set best_distance Inf
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set names [lindex $chains $c 2]
    for {set k 0} {$k < [llength $names] - 1} {incr k} {
      set host [$block findInst [lindex $names $k]]
      set next [$block findInst [lindex $names [expr {$k + 1}]]]
      set d [distance [center $host] [center $flop]]
      if {$d >= $best_distance || [clock_root [[$host findITerm CLK] getNet]] ne $root
          || [clock_root [[$next findITerm CLK] getNet]] ne $root} {
        continue
      }
      set best [list $c $k $host $next]
      set best_distance $d
    }
  }
  lassign $best c k host next
  set scan_in [$next findITerm SCD]
  set scan_net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SCD] connect $scan_net
  $scan_in connect [[$flop findITerm Q] getNet]
  # The scan enable comes from the net of the register ahead in the chain, whose shift-mode hold the
  # base has repaired. Taken from the pad's own net, it missed hold by 2.4 ns at the slow corner.
  connect_nearest_copy [$flop findITerm SCE] [[$host findITerm SCE] getNet]
  lset chains $c 2 [linsert [lindex $chains $c 2] [expr {$k + 1}] [$flop getName]]
  puts [format "scan: %s in chain %d after %s, %.1f um away" [$flop getName] $c [$host getName] [microns $best_distance]]
}
set handle [open [file join $out 3_2_scan_chains.txt] w]
set lengths {}
for {set c 0} {$c < [llength $chains]} {incr c} {
  lassign [lindex $chains $c] scan_in scan_out names
  puts $handle "chain $c $scan_in $scan_out [llength $names]"
  foreach name $names {
    puts $handle "  $name"
  }
  lappend lengths [llength $names]
}
close $handle
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains: $lengths flops"
if {$longest > 1.05 * $shortest} {
  error "scan chains differ by more than 5%: $lengths"
}

# dead logic of the old cones: a gate or buffer whose outputs no longer drive anything
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master isPad] || [$master isFiller]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
      return 0
    }
  }
  return 1
}
set removed {}
set swept_nets {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [loads_of $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![dead $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  lappend swept_nets [$net getName]
  odb::dbNet_destroy $net
}

# the buffers added since, legalized the same way
legalize_new_cells

# fill back, route the changed nets and repair their antennas
restore_eco_fillers
route_changes 7_2_functional

# what changed
set added {}
set now {}
foreach inst [$block getInsts] {
  dict set now [$inst getName] 1
  if {![info exists base_cells([$inst getName])] && ![[$inst getMaster] isFiller]} {
    lappend added [list [$inst getName] [[$inst getMaster] getName] [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
  }
}
set lifted {}
foreach filler $base_fillers {
  if {![dict exists $now [lindex $filler 0]]} {
    lappend lifted [lindex $filler 0]
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && (![info exists base_pins([$net getName])] || $base_pins([$net getName]) ne [net_pins $net])} {
    lappend changed_nets [$net getName]
  }
}
puts $report "cells added: [llength $added]"
foreach cell $added {
  puts $report [format "  %s %s at %.2f %.2f" {*}$cell]
}
puts $report "cells removed: [llength $removed]"
foreach cell $removed {
  puts $report "  [join $cell { }]"
}
puts $report "nets removed: [llength $swept_nets]"
foreach name $swept_nets {
  puts $report "  $name"
}
puts $report "nets added or with other pins: [llength $changed_nets]"
foreach name $changed_nets {
  puts $report "  $name"
}
puts $report "decap and fill cells lifted and not put back: [llength $lifted]"
foreach name $lifted {
  puts $report "  $name"
}
puts $report "scan chains: $lengths flops"
close $report
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $changed_nets] nets changed, [llength $lifted] fillers not put back"

write_checkpoint 7_2_functional.odb
