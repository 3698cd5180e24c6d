source flow/common.tcl

set db_file $::env(EM_DB)
set ir_dir $::env(IR_DIR)
set power_report [file join $::env(POWER_DIR) instances.tsv]
set em_dir $::env(EM_OUT)
set scale $::env(EM_SCALE)
set supply 1.2
set pad_nets {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}

proc number {text} {
  return [expr {[string is double -strict $text] && ![catch {expr {abs($text) < Inf}} finite] && $finite}]
}

if {![number $scale] || $scale <= 0} {
  error "EM_SCALE must be a number above zero, not '$scale'"
}
if {$db_file eq "" || ![file isfile $db_file]} {
  error "no database to check (EM_DB '$db_file')"
}
set own_run [expr {![file isdirectory $ir_dir]}]
set use_report [expr {$own_run && [file isfile $power_report]}]

# database, with the timer's libraries only when the power is estimated here
if {$own_run && !$use_report} {
  read_libraries
}
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

# resistance and DC current limit of each layer, from the technology LEF
set handle [open $::env(TECH_LEF) r]
set layer ""
while {[gets $handle line] >= 0} {
  set line [lindex [split $line #] 0]
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne ""} {
    if {[regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> sheet value]} {
      set resistance($layer) $value
    } elseif {[regexp {DCCURRENTDENSITY} $line]} {
      if {![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value] || ![number $value]} {
        error "cannot read the DCCURRENTDENSITY of $layer in $::env(TECH_LEF): '[string trim $line]'"
      }
      set density($layer) $value
    }
  }
}
close $handle
if {[array size density] == 0} {
  error "no DCCURRENTDENSITY in $::env(TECH_LEF)"
}
proc density_of {layer} {
  if {![info exists ::density($layer)]} {
    error "the technology LEF gives no DCCURRENTDENSITY for $layer"
  }
  return $::density($layer)
}

# supply pads and their sides
set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $pad_nets $master]} {
    continue
  }
  set net [dict get $pad_nets $master]
  set box [$inst getBBox]
  if {[$box xMax] <= [$core xMin]} {
    set side west
  } elseif {[$box xMin] >= [$core xMax]} {
    set side east
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
  } elseif {[$box yMin] >= [$core yMax]} {
    set side north
  } else {
    error "[$inst getName] lies over the core"
  }
  lappend pads [list $inst $net $side]
}
set pads [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pads]
foreach net {VDD VSS} {
  set count [llength [lsearch -all -index 1 $pads $net]]
  if {$count == 0} {
    error "no supply pad of $net in $db_file"
  }
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}]
}
proc corners {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# Every pad has a strap of its own, a special wire with no ring shape that lies between the pad and
# the core. Each of its wires is limited by its width across the strap, each via array by its cuts.
proc strap_limits {inst net side} {
  set block [ord::get_db_block]
  set core [corners [$block getCoreArea]]
  set pad [corners [$inst getBBox]]
  lassign $pad px1 py1 px2 py2
  lassign $core cx1 cy1 cx2 cy2
  switch $side {
    west { set corridor [list $px1 $py1 $cx1 $py2] }
    east { set corridor [list $cx2 $py1 $px2 $py2] }
    south { set corridor [list $px1 $py1 $px2 $cy1] }
    north { set corridor [list $px1 $cy2 $px2 $py2] }
  }
  set rings {}
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    set shapes [$swire getWires]
    set within 1
    set touches 0
    foreach shape $shapes {
      if {[$shape getWireShapeType] eq "RING"} {
        lappend rings [corners $shape]
        set within 0
      } elseif {![inside [corners $shape] $corridor]} {
        set within 0
      } elseif {[overlap [corners $shape] $pad]} {
        set touches 1
      }
    }
    if {$within && $touches} {
      lappend straps $swire
    }
  }
  if {[llength $straps] != 1} {
    error "[$inst getName]: expected one $net strap between the pad and the core, found [llength $straps]"
  }

  set limits {}
  set shapes [[lindex $straps 0] getWires]
  set reaches 0
  foreach shape $shapes {
    foreach ring $rings {
      if {[overlap [corners $shape] $ring]} {
        set reaches 1
      }
    }
    if {[$shape isVia]} {
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      set cuts 0
      set cut_layer ""
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        }
      }
      if {$cuts == 0} {
        error "[$inst getName]: via [$via getName] of the $net strap has no cut"
      }
      lappend limits [list [expr {$cuts * [density_of $cut_layer]}] "$cut_layer array [$via getName], $cuts cuts"]
    } else {
      set layer [[$shape getTechLayer] getName]
      set width [microns [expr {$side in {west east} ? [$shape getDY] : [$shape getDX]}]]
      lappend limits [list [expr {$width * [density_of $layer]}] [format "%s strap, %.2f um" $layer $width]]
    }
  }
  if {!$reaches} {
    error "[$inst getName]: the $net strap does not reach the core ring"
  }

  # The kit rates no supply pad, so the pin that the strap lands on counts as a wire whose width is
  # its narrow side, as if the whole current ran along the pad's rail to reach the strap.
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      continue
    }
    foreach item [$iterm getGeometries] {
      lassign $item pin_layer rect
      set pin [corners $rect]
      set name [$pin_layer getName]
      foreach shape $shapes {
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {$name in $layers && [overlap [corners $shape] $pin]} {
          set width [microns [expr {min([$rect dx], [$rect dy])}]]
          lappend pins [list [expr {$width * [density_of $name]}] \
            [format "pad pin %s %s, %.2f x %.2f um" [[$iterm getMTerm] getName] $name [microns [$rect dx]] [microns [$rect dy]]]]
          break
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "[$inst getName]: the $net strap lands on no $net pin of the pad"
  }
  return [list [lindex [lsort -real -index 0 $limits] 0] [lindex [lsort -real -index 0 $pins] 0]]
}

puts "narrowest part of each strap, and the pad pin it lands on:"
foreach entry $pads {
  lassign $entry inst net side
  set name [$inst getName]
  lassign [strap_limits $inst $net $side] narrowest pin
  puts [format "  %-12s %8.2f mA  %-42s %8.2f mA  %s" $name {*}$narrowest {*}$pin]
  set limit($name) [lindex [lsort -real -index 0 [list $narrowest $pin]] 0]
}

# currents from the sign-off analysis, or from a run of the solver here
if {!$own_run} {
  foreach net {VDD VSS} {
    set current_file($net) [file join $ir_dir $net.current.csv]
    if {![file isfile $current_file($net)]} {
      error "$ir_dir holds no $net.current.csv"
    }
  }
  puts "currents: the sign-off analysis in $ir_dir, at the workload's power"
} else {
  file mkdir $em_dir

  # power of each instance
  if {$use_report} {
    set handle [open $power_report r]
    set header [gets $handle]
    if {[lrange [split $header \t] 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
      error "$power_report: unexpected header '$header'"
    }
    foreach inst [$block getInsts] {
      set by_name([string map {\\ {}} [$inst getName]]) $inst
    }
    set total_power 0.0
    set rows 0
    while {[gets $handle line] >= 0} {
      set fields [split $line \t]
      lassign $fields name cell internal switching leakage watts
      if {![number $watts]} {
        error "$power_report: no power for '$name'"
      }
      if {![info exists by_name($name)]} {
        error "$power_report names $name, which is not in $db_file"
      }
      psm::set_inst_power $by_name($name) [sta::cmd_scene] $watts
      set total_power [expr {$total_power + $watts}]
      incr rows
    }
    close $handle
    if {$rows != [llength [$block getInsts]]} {
      error "$power_report gives $rows instances, $db_file holds [llength [$block getInsts]]"
    }
    puts [format "power: %.1f mW from the sign-off power report %s, the pads' own power included" [expr {$total_power * 1e3}] $power_report]
  } else {
    read_constraints 0
    estimate_parasitics -placement
    set total_power [lindex [sta::design_power [sta::cmd_scene]] 3]
    if {![number $total_power] || $total_power <= 0} {
      error "the timer gives no power for the design"
    }
    puts [format "power: %.1f mW, an estimate: slow-corner Liberty, the timer's default activity (0.1 at the inputs, propagated), placement parasitics, the pads' own power included" \
      [expr {$total_power * 1e3}]]
    puts "ESTIMATE: no sign-off power report at $power_report, so the currents below are estimates"
  }

  # The wire estimate above sets its own layer resistance, and the database's differs from the
  # technology LEF, so both are put back to the LEF's values.
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {![info exists resistance($name)] || [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    $layer setResistance $resistance($name)
    if {!$use_report} {
      if {[$layer getType] eq "ROUTING"} {
        set_layer_rc -layer $name -resistance [expr {$resistance($name) / [microns [$layer getWidth]] / 1000.0}]
      } else {
        set_layer_rc -via $name -resistance [expr {$resistance($name) / 1000.0}]
      }
    }
  }

  # one source on each pad's strap, over the pad
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0
  foreach net {VDD VSS} {
    set sources [file join $em_dir $net.sources.loc]
    set handle [open $sources w]
    foreach entry $pads {
      lassign $entry inst pad_net side
      if {$pad_net ne $net} {
        continue
      }
      set pad [corners [$inst getBBox]]
      set best ""
      foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [$shape getWireShapeType] eq "RING" || ![overlap [corners $shape] $pad]} {
            continue
          }
          set level [[$shape getTechLayer] getRoutingLevel]
          if {$best eq "" || $level > [lindex $best 0]} {
            lassign [corners $shape] x1 y1 x2 y2
            lassign $pad px1 py1 px2 py2
            set best [list $level [expr {(max($x1, $px1) + min($x2, $px2)) / 2.0}] [expr {(max($y1, $py1) + min($y2, $py2)) / 2.0}]]
          }
        }
      }
      if {$best eq ""} {
        error "[$inst getName]: no $net wire over the pad to place a source on"
      }
      puts $handle [format "%.3f,%.3f,10,%s" [microns [lindex $best 1]] [microns [lindex $best 2]] [expr {$net eq "VDD" ? $supply : 0}]]
    }
    close $handle
    set current_file($net) [file join $em_dir $net.current.csv]
    file delete -force $current_file($net)
    analyze_power_grid -net $net -vsrc $sources -voltage_file [file join $em_dir $net.voltage.csv] \
      -enable_em -em_outfile $current_file($net)
  }
}

# Current of each pad: what leaves its outline toward the core or along the pad row, the row's share
# being what crosses the outline's two sides. The csv gives each branch's current without its
# direction, so a line that current crosses twice, as through a via array, counts it twice; the
# sign-off run holds every node of a feed square at the supply, so all current leaving those nodes
# runs one way, and there a pad's current is what leaves its feed squares.
foreach entry $pads {
  lassign $entry inst net side
  set name [$inst getName]
  set fed($name) 0.0
  set toward_core($name) 0.0
  set row($name) 0.0
  set held($name) 0.0
  lassign [corners [$inst getBBox]] x1 y1 x2 y2
  set outline($name) [list [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}

# feed squares of the sign-off run, from the script it ran
proc feed_squares {file net} {
  if {![file isfile $file]} {
    error "no $file to tell where the sign-off run fed $net"
  }
  set parser [interp create -safe]
  $parser eval {namespace eval ::so {}}
  set handle [open $file r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^set ::so::(net|sources) } $line] && [catch {$parser eval $line} message]} {
      close $handle
      interp delete $parser
      error "$file: cannot read '[string range $line 0 60]': $message"
    }
  }
  close $handle
  set fed [$parser eval {if {[info exists ::so::net]} {set ::so::net}}]
  set sources [$parser eval {if {[info exists ::so::sources]} {set ::so::sources}}]
  interp delete $parser
  if {$fed ne $net} {
    error "$file feeds '$fed', not $net"
  }
  set squares {}
  foreach source $sources {
    lassign $source layer box
    if {[llength $source] != 2 || [[ord::get_db_tech] findLayer $layer] eq "NULL" || [llength $box] != 4} {
      error "$file: cannot read the feed '$source'"
    }
    foreach value $box {
      if {![string is integer -strict $value]} {
        error "$file: cannot read the feed '$source'"
      }
    }
    lappend squares [list $layer [lmap value $box {microns $value}]]
  }
  if {[llength $squares] == 0} {
    error "$file gives no feed for $net"
  }
  return $squares
}

if {!$own_run} {
  foreach net {VDD VSS} {
    set feeds($net) {}
    set feed_layers($net) {}
    foreach square [feed_squares [file join $ir_dir $net.tcl] $net] {
      lassign $square layer box
      set owners {}
      foreach entry $pads {
        if {[lindex $entry 1] eq $net && [overlap $box $outline([[lindex $entry 0] getName])]} {
          lappend owners [[lindex $entry 0] getName]
        }
      }
      if {[llength $owners] != 1} {
        error [format "the %s feed square on %s at %.2f %.2f %.2f %.2f lies on %d %s pads, not one" \
          $net $layer {*}$box [llength $owners] $net]
      }
      lappend feeds($net) [list [lindex $owners 0] $layer {*}$box]
      lappend feed_layers($net) $layer
    }
  }
}

lassign $core_box cx1 cy1 cx2 cy2
foreach net {VDD VSS} {
  set handle [open $current_file($net) r]
  set header [gets $handle]
  if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
    error "$current_file($net): unexpected header '$header'"
  }
  set mine {}
  foreach entry $pads {
    if {[lindex $entry 1] eq $net} {
      lappend mine [lindex $entry 0] [lindex $entry 2]
    }
  }
  set rows 0
  while {[gets $handle line] >= 0} {
    incr rows
    lassign [split $line ,] layer0 ax ay layer1 bx by amperes
    if {![number $amperes] || ![number $ax] || ![number $ay] || ![number $bx] || ![number $by]} {
      error "$current_file($net), row $rows: cannot read '$line'"
    }
    # the csv rounds node positions to 0.1 nm
    if {!$own_run && ($layer0 in $feed_layers($net) || $layer1 in $feed_layers($net))} {
      foreach feed $feeds($net) {
        lassign $feed name layer fx1 fy1 fx2 fy2
        set a_in [expr {$layer0 eq $layer && $ax > $fx1 - 1e-4 && $ax < $fx2 + 1e-4 && $ay > $fy1 - 1e-4 && $ay < $fy2 + 1e-4}]
        set b_in [expr {$layer1 eq $layer && $bx > $fx1 - 1e-4 && $bx < $fx2 + 1e-4 && $by > $fy1 - 1e-4 && $by < $fy2 + 1e-4}]
        if {$a_in && $b_in} {
          set held($name) [expr {max($held($name), $amperes)}]
        } elseif {$a_in || $b_in} {
          set fed($name) [expr {$fed($name) + $amperes}]
        }
      }
    }
    if {$ax > $cx1 && $ax < $cx2 && $ay > $cy1 && $ay < $cy2 && $bx > $cx1 && $bx < $cx2 && $by > $cy1 && $by < $cy2} {
      continue
    }
    foreach {inst side} $mine {
      set name [$inst getName]
      lassign $outline($name) px1 py1 px2 py2
      set a_in [expr {$ax > $px1 && $ax < $px2 && $ay > $py1 && $ay < $py2}]
      set b_in [expr {$bx > $px1 && $bx < $px2 && $by > $py1 && $by < $py2}]
      if {$a_in == $b_in} {
        continue
      }
      lassign [expr {$a_in ? [list $bx $by] : [list $ax $ay]}] ox oy
      switch $side {
        west { set outward [expr {$ox <= $px1}]; set coreward [expr {$ox >= $px2}] }
        east { set outward [expr {$ox >= $px2}]; set coreward [expr {$ox <= $px1}] }
        south { set outward [expr {$oy <= $py1}]; set coreward [expr {$oy >= $py2}] }
        north { set outward [expr {$oy >= $py2}]; set coreward [expr {$oy <= $py1}] }
      }
      if {$outward} {
        continue
      }
      if {$coreward} {
        set toward_core($name) [expr {$toward_core($name) + $amperes}]
      } else {
        set row($name) [expr {$row($name) + $amperes}]
      }
    }
  }
  close $handle
  if {$rows == 0} {
    error "$current_file($net) holds no segment"
  }
}

foreach entry $pads {
  set name [[lindex $entry 0] getName]
  set total($name) [expr {$own_run ? $toward_core($name) + $row($name) : $fed($name)}]
  set strap($name) [expr {$total($name) - $row($name)}]
  # current between two nodes of a feed square means the square read is not the one the analysis held
  if {$held($name) > 1e-3 * $total($name)} {
    error [format "%s: %.3g A flows inside its feed square, which the analysis did not hold at the supply" $name $held($name)]
  }
}

# Every pad delivers current, and the supply and the ground pads carry the same total.
foreach net {VDD VSS} {
  set delivered($net) 0.0
  foreach entry $pads {
    if {[lindex $entry 1] eq $net} {
      set pad_current $total([[lindex $entry 0] getName])
      if {$pad_current <= 0.0} {
        error "[[lindex $entry 0] getName]: no $net current leaves the pad; its feed point may lie off the pad"
      }
      set delivered($net) [expr {$delivered($net) + $pad_current}]
    }
  }
}
puts [format "the VDD pads deliver %.2f mA and the VSS pads %.2f mA" [expr {$delivered(VDD) * 1e3}] [expr {$delivered(VSS) * 1e3}]]
if {abs($delivered(VDD) - $delivered(VSS)) > 0.05 * max($delivered(VDD), $delivered(VSS))} {
  error [format "the VDD pads deliver %.2f mA and the VSS pads %.2f mA" [expr {$delivered(VDD) * 1e3}] [expr {$delivered(VSS) * 1e3}]]
}

# The solver's total, less what the supply pads draw themselves, has to leave through the pads.
if {$own_run} {
  foreach net {VDD VSS} {
    set delivered 0.0
    foreach entry $pads {
      if {[lindex $entry 1] eq $net} {
        set delivered [expr {$delivered + $total([[lindex $entry 0] getName])}]
      }
    }
    set drawn [expr {$total_power / $supply}]
    puts [format "%s: %.2f mA leave the pads, %.2f mA drawn" $net [expr {$delivered * 1e3}] [expr {$drawn * 1e3}]]
    if {abs($delivered - $drawn) > 0.02 * $drawn} {
      error "$net: the pads deliver [format %.2f [expr {$delivered * 1e3}]] mA of the [format %.2f [expr {$drawn * 1e3}]] mA drawn"
    }
  }
}
if {$scale != 1} {
  puts "currents scaled by $scale"
}

set passed 0
set failed 0
foreach entry $pads {
  lassign $entry inst net side
  set name [$inst getName]
  if {$total($name) <= 0} {
    error "$name: no current leaves the pad in $current_file($net)"
  }
  set milliamperes [expr {$total($name) * 1e3 * $scale}]
  lassign $limit($name) allowed shape
  set good [expr {$milliamperes <= $allowed}]
  puts [format "%-12s %-3s %-5s %8.2f mA (strap %.2f mA)  limit %8.2f mA  %-42s %s" $name $net $side $milliamperes \
    [expr {$strap($name) * 1e3 * $scale}] $allowed $shape [expr {$good ? "pass" : "FAIL"}]]
  if {$good} {
    incr passed
  } else {
    incr failed
  }
}
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
