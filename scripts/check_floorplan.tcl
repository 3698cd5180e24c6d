source scripts/scan_trace.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}
proc judge {good message} {
  if {$good} {
    pass $message
  } else {
    fail $message
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::unit}]
}
proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
lassign [box [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
lassign [box [$block getDieArea]] die_x1 die_y1 die_x2 die_y2

# die and core
judge [expr {$die_x2 - $die_x1 == $die_y2 - $die_y1}] \
  [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [expr {$die_x2 - $die_x1}]] [um [expr {$die_y2 - $die_y1}]] \
  [um [expr {$core_x2 - $core_x1}]] [um [expr {$core_y2 - $core_y1}]]]

# Utilization is the floorplan's: the cells after scan replacement, as the floorplan stage recorded
# them, over the core that strips, halos and the keep-out leave, which is what the rows cover. The
# cells of the database itself are reported beside it by kind, fill and decap cells left out.
set below 2.0
set above 5.0
set rows 0.0
foreach row [$block getRows] {
  lassign [box [$row getBBox]] x1 y1 x2 y2
  set rows [expr {$rows + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
}
set kinds {clock_tree {clkbuf* clkload* spi_clk*} hold {hold*} repair {place* fanout* rebuffer* split* clone* wire* load_slew* max_length* input* output*} antenna_diodes {ANTENNA*}}
set cells 0.0
array set added {clock_tree 0.0 hold 0.0 repair 0.0 antenna_diodes 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cells [expr {$cells + $area}]
  set name [lindex [split [$inst getName] /] end]
  if {[string match {*$*} $name] || [string match _* $name]} {
    continue
  }
  foreach {kind patterns} $kinds {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set added($kind) [expr {$added($kind) + $area}]
        break
      }
    }
  }
}
set property [odb::dbDoubleProperty_find $block floorplan_cells]
if {$property eq "NULL" || $rows <= 0} {
  fail "the database carries no floorplan cell area (property floorplan_cells) or no rows"
} else {
  set floorplan_cells [$property getValue]
  set target [expr {100.0 * $::env(UTILIZATION)}]
  set utilization [expr {100.0 * $floorplan_cells / $rows}]
  judge [expr {$utilization >= $target - $below && $utilization <= $target + $above}] \
    [format "utilization %.1f%% (%.0f um2 of cells after scan replacement) of %.0f um2 free core, target %.0f%% (%.0f%% to %.0f%% accepted)" \
    $utilization $floorplan_cells $rows $target [expr {$target - $below}] [expr {$target + $above}]]
  set others [expr {$cells - $floorplan_cells}]
  foreach kind [dict keys $kinds] {
    set others [expr {$others - $added($kind)}]
  }
  puts [format "note this database: cells %.0f um2, %.1f%% of the free core; added since the floorplan: clock tree %.0f, hold %.0f, repair %.0f, antenna diodes %.0f, sizing, removed buffers and other %.0f um2" \
    $cells [expr {100.0 * $cells / $rows}] $added(clock_tree) $added(hold) $added(repair) $added(antenna_diodes) $others]
}

# keep-out: the northeast corner of the core, free of cells, rows and signal wiring, blocked on Metal1 to Metal5
set side [expr {round($::env(KEEPOUT) * $unit)}]
set keepout [list [expr {$core_x2 - $side}] [expr {$core_y2 - $side}] $core_x2 $core_y2]
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlap [box [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
judge [expr {[llength $intruders] == 0}] "keep-out holds no instance [lrange $intruders 0 4]"
set crossing 0
foreach row [$block getRows] {
  if {[overlap [box [$row getBBox]] $keepout]} {
    incr crossing
  }
}
judge [expr {$crossing == 0}] "keep-out holds no row ($crossing found)"
# the layer and box of every segment and via of a routed wire; a via counts on its top layer
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
proc wire_shapes {wire} {
  set shapes {}
  $::paths begin $wire
  while {[$::paths getNextPath $::path]} {
    while {[$::paths getNextShape $::step]} {
      set shape [$::step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer {*}[box $shape]]
    }
  }
  return $shapes
}

set wired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    if {[overlap [lrange $shape 1 4] $keepout]} {
      lappend wired [$net getName]
      break
    }
  }
}
judge [expr {[llength $wired] == 0}] "keep-out holds no signal wiring [lrange $wired 0 4]"
set blocked {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  lassign [box $shape] x1 y1 x2 y2
  lassign $keepout kx1 ky1 kx2 ky2
  if {$x1 <= $kx1 && $y1 <= $ky1 && $x2 >= $kx2 && $y2 >= $ky2} {
    lappend blocked [[$shape getTechLayer] getName]
  }
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
judge [expr {[llength $missing] == 0}] "keep-out is a routing blockage on Metal1 to Metal5 (missing: $missing)"

# pads: each signal on its side, the clock at the middle of the south side, supplies and reserved sites as planned
set plan {
  west  {signals {adc_sd[0] adc_sd[1] adc_sd[2] adc_sd[3] adc_sd[4] adc_sd[5] adc_sd[6] adc_sd[7] adc_bclk adc_fs} core 1 io 1 reserved 0}
  south {signals {adc_sd[8] adc_sd[9] adc_sd[10] adc_sd[11] adc_sd[12] adc_sd[13] adc_sd[14] adc_sd[15] clk rst_n} core 1 io 1 reserved 0}
  east  {signals {tach[0] tach[1] tach[2] tach[3] tach[4] tach[5] irq bist_done} core 1 io 1 reserved 2}
  north {signals {spi_sck spi_cs_n spi_mosi spi_miso bist_fail scan_en test_mode} core 2 io 1 reserved 1}
}
set die_width [expr {$die_x2 - $die_x1}]
proc side_of {inst} {
  lassign [box [$inst getBBox]] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  set candidates [list west [expr {$x - $::die_x1}] east [expr {$::die_x2 - $x}] south [expr {$y - $::die_y1}] north [expr {$::die_y2 - $y}]]
  set best west
  set least Inf
  foreach {side distance} $candidates {
    if {$distance < $least} {
      set least $distance
      set best $side
    }
  }
  return $best
}
foreach side {west south east north} {
  set count($side,pads) 0
  set count($side,core) 0
  set count($side,io) 0
  set along($side) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [string match *Filler* [$master getName]] || [string match *Corner* [$master getName]]} {
    continue
  }
  set side [side_of $inst]
  incr count($side,pads)
  lassign [box [$inst getBBox]] x1 y1 x2 y2
  lappend along($side) [expr {$side in {west east} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
  switch [$master getName] {
    sg13g2_IOPadVdd - sg13g2_IOPadVss { incr count($side,core) }
    sg13g2_IOPadIOVdd - sg13g2_IOPadIOVss { incr count($side,io) }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] eq "pad"} {
      foreach bterm [$net getBTerms] {
        set pad_side([$bterm getName]) $side
        set pad_inst([$bterm getName]) $inst
      }
    }
  }
}
set sites $::env(PAD_SITES)
set row_start [expr {$die_x1 + round(($::env(BONDPAD_SIZE) + $::env(SEALRING) + $::env(PAD_LENGTH)) * $unit)}]
set pitch [expr {($die_width - 2 * ($row_start - $die_x1)) / double($sites)}]
dict for {side want} $plan {
  set wrong {}
  foreach signal [dict get $want signals] {
    if {![info exists pad_side($signal)] || $pad_side($signal) ne $side} {
      lappend wrong $signal
    }
  }
  judge [expr {[llength $wrong] == 0}] "$side side holds [join [dict get $want signals] {, }] ([llength $wrong] misplaced: $wrong)"
  set core_pads [expr {2 * [dict get $want core]}]
  set io_pads [expr {2 * [dict get $want io]}]
  judge [expr {$count($side,core) == $core_pads && $count($side,io) == $io_pads}] \
    "$side side holds $count($side,core) core and $count($side,io) I/O supply pads (planned $core_pads and $io_pads)"
  set used [expr {[llength [dict get $want signals]] + $core_pads + $io_pads}]
  judge [expr {$used + [dict get $want reserved] == $sites && $count($side,pads) == $used}] \
    "$side side: $count($side,pads) pads and [dict get $want reserved] reserved sites of $sites"
}
# reserved sites lie at the north end of the east side and the east end of the north side
set east_top [lindex [lsort -integer $along(east)] end]
set north_right [lindex [lsort -integer $along(north)] end]
judge [expr {$east_top < $row_start + ($sites - 2) * $pitch}] "the two northernmost east sites hold no pad"
judge [expr {$north_right < $row_start + ($sites - 1) * $pitch}] "the easternmost north site holds no pad"
if {[info exists pad_inst(clk)]} {
  lassign [box [$pad_inst(clk) getBBox]] x1 y1 x2 y2
  set offset [expr {abs(($x1 + $x2) / 2.0 - ($die_x1 + $die_x2) / 2.0)}]
  judge [expr {$offset <= $pitch}] [format "clk pad %.1f um from the middle of the south side" [um $offset]]
}
set abutting 0
foreach side {west south east north} {
  set centers [lsort -integer $along($side)]
  for {set i 1} {$i < [llength $centers]} {incr i} {
    if {[lindex $centers $i] - [lindex $centers [expr {$i - 1}]] <= round(80 * $unit)} {
      incr abutting
    }
  }
}
judge [expr {$abutting == 0}] "I/O filler between every two pads ($abutting abutting)"

# strips: R0 or MX with the pin edge (the bottom in R0) facing its channel, and the partner strip across it
set channels {
  R {below {u_ring0 u_coef} above {u_ring1 u_rev0}}
  F {below {u_fft_a u_rev1} above {u_fft_b u_rev2}}
  A {below {u_avg0 u_avg1} above {u_avg2}}
}
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend strips $inst
  }
}
judge [expr {[llength $strips] == 11}] "[llength $strips] SRAM strips placed"
proc strip {wrapper} {
  foreach inst $::strips {
    if {[string match "*/$wrapper/*u_macro" [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}
set least_channel [expr {round(2 * $::env(PIN_HALO) * $unit)}]
dict for {channel faces} $channels {
  foreach {facing orient} {below MX above R0} {
    foreach wrapper [dict get $faces $facing] {
      set inst [strip $wrapper]
      if {$inst eq "NULL"} {
        fail "no strip under $wrapper"
        continue
      }
      lassign [box [$inst getBBox]] x1 y1 x2 y2
      if {$orient eq "MX"} {
        set mouth [list $x1 $y2 $x2 [expr {$y2 + $least_channel}]]
      } else {
        set mouth [list $x1 [expr {$y1 - $least_channel}] $x2 $y1]
      }
      set clear [expr {[lindex $mouth 1] >= $core_y1 && [lindex $mouth 3] <= $core_y2 && ![overlap $mouth $keepout]}]
      foreach other $strips {
        if {$other ne $inst && [overlap [box [$other getBBox]] $mouth]} {
          set clear 0
        }
      }
      judge [expr {[$inst getOrient] eq $orient && $clear}] \
        "$wrapper in [$inst getOrient] (planned $orient), pins facing channel $channel [expr {$clear ? {clear} : {blocked}}]"
    }
  }
}

# read data: every A_DOUT bit on a net of its own to one register's D pin, beside its pin, with
# no more load than the 64 fF at which the macro's delay tables end. The load is extracted where a
# SPEF is given, else estimated from the placement.
set reach 50.0
set load_limit 64.0
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set load_source "extracted"
} else {
  source flow/common.tcl
  set_wire_parasitics default
  estimate_parasitics -placement
  set load_source "placement estimate"
}
foreach inst $strips {
  set bits 0
  set loose 0
  set far 0
  set farthest 0.0
  set heavy 0
  set heaviest 0.0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    incr bits
    set load_ff [expr {1e15 * [[get_nets -of_objects [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]] capacitance [sta::cmd_scene] max]}]
    set heaviest [expr {max($heaviest, $load_ff)}]
    if {$load_ff > $load_limit} {
      incr heavy
    }
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] ne $inst} {
        lappend loads $other
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || ![[[$load getInst] getMaster] isSequential]} {
      incr loose
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$load getAvgXY] found d_x d_y
    set distance [um [expr {abs($d_x - $pin_x) + abs($d_y - $pin_y)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $reach} {
      incr far
    }
  }
  judge [expr {$bits == 64 && $loose == 0 && $far == 0 && $heavy == 0}] [format "%s read data: %d bits, %d not straight into a register, %d registers over %.0f um from the pin (farthest %.1f um), %d loads over %.0f fF (heaviest %.1f fF, %s)" \
    [lindex [split [$inst getName] /] end-1] $bits $loose $far $reach $farthest $heavy $load_limit $heaviest $load_source]
}

# routing layers: signals on Metal1 to Metal5, TopMetal1 and TopMetal2 for supplies only
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] in {TopMetal1 TopMetal2}} {
        lappend high [$net getName]
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    lappend high [$net getName]
    break
  }
}
judge [expr {[llength $high] == 0}] "no signal wiring above Metal5 [lrange $high 0 4]"
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0} {
  set name [[[ord::get_db_tech] findRoutingLayer $max_layer] getName]
  judge [expr {$name eq "Metal5"}] "top signal routing layer $name"
}

# scan chains: traced from the scan input pads through SCD to the test mux of the planned output pad
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set stitched 0
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "note scan chains not stitched yet: [llength $flops] scan flops"
} else {
  set lengths {}
  set on_chain 0
  for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
    set output [lindex $::env(SCAN_OUTPUTS) $i]
    set net NULL
    if {[info exists pad_inst(adc_sd\[$i\])]} {
      set net [[$pad_inst(adc_sd\[$i\]) findITerm p2c] getNet]
    }
    lassign [trace_chain $net [llength $flops]] chain end
    set length [llength $chain]
    judge [expr {$end eq $output && $length > 0}] "chain $i from adc_sd\[$i\]: $length flops, out on [expr {$end eq {} ? {nothing} : $end}] (planned $output)"
    lappend lengths $length
    incr on_chain $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  judge [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] "chain lengths $shortest to $longest, within 5%"
  judge [expr {$on_chain == [llength $flops]}] "$on_chain of [llength $flops] scan flops on the chains"
  set enable [[$pad_inst(scan_en) findITerm p2c] getNet]
  set loose 0
  foreach inst $flops {
    set net [[$inst findITerm SCE] getNet]
    while {$net ne "NULL" && $net ne $enable} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      incr loose
    }
  }
  judge [expr {$loose == 0}] "every scan enable driven from scan_en ($loose not)"
}

puts "[llength $failures] failed"
if {[llength $failures] > 0} {
  exit 1
}
