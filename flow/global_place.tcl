source flow/common.tcl
read_checkpoint 2_4_pdn.odb
read_constraints
set block [ord::get_db_block]

# The butterfly is held in channel F, between u_fft_a and u_fft_b, during global
# placement. Left free, the placer spread it over channels F and A, which lie 300 um apart across
# u_fft_b and u_avg0, so that its multiplier nets went round through the spine. The whole FFT with the
# F-side wrappers held there did not route. The region is removed once the cells lie there, so that
# legalization and later buffers are free.
set group {}
if {[llength $::env(CHANNEL_F_REGION)]} {
  set below [[find_macro u_fft_a] getBBox]
  set above [[find_macro u_fft_b] getBBox]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block channel_f]
  odb::dbBox_create $region [$core xMin] [expr {[$below yMax] + [dbu $::env(PIN_HALO)]}] \
    [$core xMax] [expr {[$above yMin] - [dbu $::env(PIN_HALO)]}]
  set group [odb::dbGroup_create $region channel_f]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    foreach pattern $::env(CHANNEL_F_REGION) {
      if {[string match $pattern/* [$inst getName]]} {
        $group addInst $inst
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  set box [lindex [$region getBoundaries] 0]
  puts [format "channel F region: %d cells, %.0f um2 in %.0f um2" [llength [$group getInsts]] $area \
    [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]]
}

# Each macro's read data lands in registers in the rows just beyond its pin halo, each register
# below or above its own pin. The pins stand 11.2 to 12.1 um apart and a scan flop is 16.8 um wide, so
# the bits are dealt over READ_REGISTER_ROWS rows in pin order. Left to the placer, a third of them
# drifted toward their loads, some across a strip, and their nets then needed buffers and broke the
# macro's 64 fF. The registers stay FIRM for the rest of the flow and their D nets are dont_touch.
# They are placed after global placement, which the legalizer then mends around them. Held in place
# during global placement, they crowded the pin edges so that the global route's hold repair stalled.
proc place_read_registers {rows_per_macro} {
  set block [ord::get_db_block]
  set halo [dbu $::env(PIN_HALO)]
  set site_width [[core_site] getWidth]
  set placed 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set bits {}
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      set loads {}
      foreach load [$net getITerms] {
        if {[$load getInst] ne $macro} {
          lappend loads $load
        }
      }
      set register [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || ![is_flop [$register getMaster]] || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        error "[$macro getName] [[$iterm getMTerm] getName] does not end on a single register D pin"
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend bits [list $pin_x $register $net]
      set below [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2}]
    }

    # rows beyond the pin halo, nearest first
    set levels {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
        continue
      }
      if {$below && [$row_box yMax] <= [$box yMin] - $halo} {
        dict lappend levels [expr {[$box yMin] - [$row_box yMax]}] $row
      } elseif {!$below && [$row_box yMin] >= [$box yMax] + $halo} {
        dict lappend levels [expr {[$row_box yMin] - [$box yMax]}] $row
      }
    }
    set distances [lrange [lsort -integer [dict keys $levels]] 0 [expr {$rows_per_macro - 1}]]
    if {[llength $distances] != $rows_per_macro} {
      error "[$macro getName]: only [llength $distances] rows beyond the pin halo"
    }

    set bits [lsort -integer -index 0 $bits]
    set index 0
    array unset row_end
    foreach bit $bits {
      lassign $bit pin_x register net
      set level [lindex $distances [expr {$index % $rows_per_macro}]]
      set width [[$register getMaster] getWidth]
      set x [expr {$pin_x - $width / 2}]
      set row {}
      foreach segment [dict get $levels $level] {
        set row_box [$segment getBBox]
        if {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax]} {
          set row $segment
        }
      }
      if {$row eq {}} {
        error "[$macro getName]: no row segment under the pin at [microns $pin_x] um"
      }
      set row_box [$row getBBox]
      set x [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site_width) * $site_width}]
      if {[info exists row_end($level)]} {
        set x [expr {max($x, $row_end($level))}]
      }
      if {$x + $width > [$row_box xMax]} {
        error "[$macro getName]: read-data registers overrun the row at [microns $x] um"
      }
      set row_end($level) [expr {$x + $width}]
      $register setOrient [$row getOrient]
      $register setLocation $x [$row_box yMin]
      $register setPlacementStatus FIRM
      $net setDoNotTouch 1
      incr placed
      incr index
    }
  }
  puts "read-data registers: $placed placed at their pins"
}
set mode -routability_driven
if {$::env(TIMING_DRIVEN)} {
  lappend mode -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$mode

if {$group ne {}} {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  $region removeGroup $group
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
place_read_registers $::env(READ_REGISTER_ROWS)
global_connect

estimate_parasitics -placement
report_design_area
write_checkpoint 3_1_global_place.odb
