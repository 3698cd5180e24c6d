source flow/common.tcl
read_checkpoint 2_3_macros.odb
set block [ord::get_db_block]

# supply pins: cells, SRAM periphery and array, pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: ring fed by the pads, rails, straps on the two top metals
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) \
  -core_offsets $::env(RING_OFFSET)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -offset [expr {$::env(STRAP_PITCH) / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -offset [expr {$::env(STRAP_PITCH) / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM strips: Metal5 across the Metal4 supply pins, joined to the TopMetal1 straps. The array supply
# (VDDARRAY!) covers only the strip's far side from its pins, so the first stripe of each orientation
# is chosen to land a VDD stripe there.
foreach {orient first offset} {R0 GROUND 20 MX POWER 5} {
  define_pdn_grid -name strips_$orient -macro -cells $::env(MACROS) -orient $orient -grid_over_boundary -voltage_domains CORE
  add_pdn_stripe -grid strips_$orient -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) \
    -offset $offset -starts_with $first
  add_pdn_connect -grid strips_$orient -layers {Metal4 Metal5}
  add_pdn_connect -grid strips_$orient -layers {Metal5 TopMetal1}
}

pdngen

# ring outer edges on the north and south sides, which the TopMetal1 leg of a strap passes under
proc ring_edge {side} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set low Inf
  set high -Inf
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] eq "RING" && [[$box getTechLayer] getName] eq "TopMetal2"} {
          if {($side eq "south" && [$box yMax] <= [$core yMin]) || ($side eq "north" && [$box yMin] >= [$core yMax])} {
            set low [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
          }
        }
      }
    }
  }
  return [list $low $high]
}

# a net's shapes on the given layers, grown by their spacing; a via between the two top metals
# also counts as a TopVia2 shape
proc grown_shapes {net layers} {
  set block [ord::get_db_block]
  set spacing {TopMetal1 1.64 TopMetal2 2.0 TopVia2 2.0}
  set result {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set shapes [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {[lindex $shapes 1] eq "TopMetal2"} {
          lappend shapes TopVia2
        }
      } else {
        set shapes [list [[$box getTechLayer] getName]]
      }
      foreach layer $shapes {
        if {$layer in $layers} {
          set space [dbu [dict get $spacing $layer]]
          lappend result [list $layer [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
            [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
        }
      }
    }
  }
  return $result
}

proc blocked {shapes obstacles} {
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    foreach obstacle $obstacles {
      lassign $obstacle other ox1 oy1 ox2 oy2
      if {$layer eq $other && $x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        return 1
      }
    }
  }
  return 0
}

set cut_via [$block findVia via6_7_15000_15000_7_7_1960_1960]
proc top_via {width height} {
  set block [ord::get_db_block]
  set params [$::cut_via getViaParams]
  set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set enclosure [expr {max([$params getXBottomEnclosure], [$params getYTopEnclosure])}]
  set cols [expr {($width - 2 * $enclosure + [$params getXCutSpacing]) / $pitch}]
  set rows [expr {($height - 2 * $enclosure + [$params getYCutSpacing]) / $pitch}]
  set name pad_via_${cols}_${rows}
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $params setNumCutCols $cols
    $params setNumCutRows $rows
    $via setViaGenerateRule [$::cut_via getViaGenerateRule]
    $via setViaParams $params
  }
  return $via
}

# Each core supply pad gets a strap of its own to its ring, so that power enters only there. A VDD
# strap starts on the pad's TopMetal2 vdd pin, a VSS strap over the pad's inner TopMetal1 vss rail.
# On the north and south sides the strap changes to TopMetal1 in the gap to pass under the TopMetal2
# ring. It slides along the pad, within the pin, until it clears the other net's straps.
set core [$block getCoreArea]
set width [dbu $::env(PAD_STRAP_WIDTH)]
set gap [dbu 3]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    lassign {VDD VSS 38.5 7.5 72.5} net other reach low high
  } elseif {$master eq "sg13g2_IOPadVss"} {
    lassign {VSS VDD 20 0 80} net other reach low high
  } else {
    continue
  }
  set reach [dbu $reach]
  set pad [$inst getBBox]
  if {[$pad xMax] <= [$core xMin]} {
    set side west
  } elseif {[$pad xMin] >= [$core xMax]} {
    set side east
  } elseif {[$pad yMax] <= [$core yMin]} {
    set side south
  } else {
    set side north
  }

  # this net's ring segment along the side
  set segment {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      switch $side {
        west { set found [expr {$layer eq "TopMetal1" && [$box xMax] <= [$core xMin]}] }
        east { set found [expr {$layer eq "TopMetal1" && [$box xMin] >= [$core xMax]}] }
        south { set found [expr {$layer eq "TopMetal2" && [$box yMax] <= [$core yMin]}] }
        north { set found [expr {$layer eq "TopMetal2" && [$box yMin] >= [$core yMax]}] }
      }
      if {$found} {
        set segment [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$segment eq ""} {
    error "no $net ring segment on the $side side"
  }
  lassign $segment rx1 ry1 rx2 ry2

  # wires and vias for each place along the pad, nearest its middle first
  set along [expr {$side in {west east} ? [$pad yMin] : [$pad xMin]}]
  set first [expr {$along + [dbu $low]}]
  set last [expr {$along + [dbu $high] - $width}]
  set middle [expr {($first + $last) / 2}]
  set places {}
  for {set step 0} {$middle - $step >= $first} {incr step [dbu 1]} {
    lappend places [expr {$middle - $step}]
    if {$step > 0 && $middle + $step <= $last} {
      lappend places [expr {$middle + $step}]
    }
  }
  # Two overlapping TopVia2 arrays on different cut grids break TV2.a and TV2.b, so the strap's
  # array must also stay clear of its own net's arrays.
  set avoid [grown_shapes $other {TopMetal1 TopMetal2}]
  set own_vias [grown_shapes $net TopVia2]
  set chosen {}
  foreach place $places {
    set a $place
    set b [expr {$place + $width}]
    switch $side {
      west {
        set wires [list [list TopMetal2 [expr {[$pad xMax] - $reach}] $a $rx2 $b]]
        set vias [list [list $rx1 $a $rx2 $b]]
        set rail [list [expr {[$pad xMax] - [dbu 20]}] $a [expr {[$pad xMax] - [dbu 2]}] $b]
      }
      east {
        set wires [list [list TopMetal2 $rx1 $a [expr {[$pad xMin] + $reach}] $b]]
        set vias [list [list $rx1 $a $rx2 $b]]
        set rail [list [expr {[$pad xMin] + [dbu 2]}] $a [expr {[$pad xMin] + [dbu 20]}] $b]
      }
      south {
        set outer [lindex [ring_edge south] 0]
        set wires [list [list TopMetal2 $a [expr {[$pad yMax] - $reach}] $b [expr {$outer - $gap}]] \
          [list TopMetal1 $a [expr {[$pad yMax] + $gap}] $b $ry2]]
        set vias [list [list $a [expr {[$pad yMax] + $gap}] $b [expr {$outer - $gap}]] [list $a $ry1 $b $ry2]]
        set rail [list $a [expr {[$pad yMax] - [dbu 20]}] $b [expr {[$pad yMax] - [dbu 2]}]]
      }
      north {
        set outer [lindex [ring_edge north] 1]
        set wires [list [list TopMetal2 $a [expr {$outer + $gap}] $b [expr {[$pad yMin] + $reach}]] \
          [list TopMetal1 $a $ry1 $b [expr {[$pad yMin] - $gap}]]]
        set vias [list [list $a [expr {$outer + $gap}] $b [expr {[$pad yMin] - $gap}]] [list $a $ry1 $b $ry2]]
        set rail [list $a [expr {[$pad yMin] + [dbu 2]}] $b [expr {[$pad yMin] + [dbu 20]}]]
      }
    }
    if {$net eq "VSS"} {
      lappend vias $rail
    }
    if {![blocked $wires $avoid] && ![blocked [lmap rect $vias {list TopVia2 {*}$rect}] $own_vias]} {
      set chosen [list $wires $vias]
      break
    }
  }
  if {$chosen eq ""} {
    error "no clear place for the strap of [$inst getName]"
  }
  lassign $chosen wires vias
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach wire $wires {
    lassign $wire layer x1 y1 x2 y2
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
  }
  foreach rect $vias {
    lassign $rect x1 y1 x2 y2
    odb::dbSBox_create $swire [top_via [expr {$x2 - $x1}] [expr {$y2 - $y1}]] [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_checkpoint 2_4_pdn.odb
