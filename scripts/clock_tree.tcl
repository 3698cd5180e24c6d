source flow/common.tcl

set corner $::env(CLOCK_CORNER)
set report_file [file join $::env(CLOCK_OUT) clock_tree_$corner.txt]
file delete -force $report_file
set shown 5
set lines {}

proc say {line} {
  lappend ::lines $line
  puts $line
}

proc need_file {path kind} {
  if {$path eq "" || ![file isfile $path]} {
    error "no $kind file '$path', so the clock tree cannot be measured"
  }
}

proc ns {value} {
  return [format %.3f $value]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list $low [expr {$sum / [llength $sorted]}] $high [expr {$high - $low}]]
}

# one corner a session, so that no other corner's latency reaches the clocks
if {$corner ni {slow fast}} {
  error "CLOCK_CORNER must be slow or fast, not '$corner'"
}
foreach lib $::env([string toupper $corner]_LIBS) {
  need_file $lib Liberty
  read_liberty $lib
}
need_file $::env(CLOCK_DB) database
read_db $::env(CLOCK_DB)
need_file $::env(CLOCK_SDC) SDC
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
# The SDC's early and late derates are margins of the checks, so they are taken out to measure
# the tree's own delays.
unset_timing_derate
sta::find_timing_cmd 1

# sinks
set clock_of {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] [get_name $clock]
    }
  }
}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match */u_macro/* [get_full_name $pin]]} {
    lappend registers $pin
  }
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_core/u_*/u_macro [$inst getName]]} {
    lappend macro_pins [get_pins [$inst getName]/A_CLK] [get_pins [$inst getName]/A_BIST_CLK]
  }
}
if {[llength $macro_pins] != 22} {
  error "expected the clock pins of 11 SRAM macros, found [llength $macro_pins] pins"
}

# Each sink's clock path from the source port, with the buffers on it, those of them that were
# added after the tree builder (not named clkbuf_), the driver of its leaf net and the clock gate.
proc trace_sink {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  set start [$path start_path]
  set port [get_full_name [$start pin]]
  if {![dict exists $::clock_of $port]} {
    return {}
  }
  set buffers 0
  set added 0
  set gate none
  set leaf ""
  foreach hop [lrange [$path pins] 1 end] {
    set inst [$hop instance]
    if {$inst eq "NULL" || [sta::pin_direction $hop] ne "output"} {
      continue
    }
    set cell [get_property $inst ref_name]
    if {$leaf eq ""} {
      set leaf [get_full_name $inst]
    }
    if {[string match *lgcp* $cell] && $gate eq "none"} {
      set gate [get_full_name $inst]
    }
    if {![info exists ::is_buffer($cell)]} {
      set ::is_buffer($cell) [expr {![string match sg13g2_IOPad* $cell] && [get_property [get_lib_cells */$cell] is_buffer]}]
    }
    incr buffers $::is_buffer($cell)
    if {$::is_buffer($cell) && ![regexp {(^|/)clkbuf_} [get_full_name $inst]]} {
      incr added
    }
  }
  set latency [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]]
  return [list [dict get $::clock_of $port] $latency $buffers $leaf $gate $added]
}

set unclocked {}
set bare {}
foreach pin [concat $registers $macro_pins] {
  set name [get_full_name $pin]
  set trace [trace_sink $pin]
  if {$trace eq ""} {
    lappend unclocked $name
    continue
  }
  dict set sinks $name $trace
  if {[lindex $trace 2] == 0} {
    lappend bare $name
  }
}

# tree present
if {[llength $bare] > 0} {
  error "no clock tree in $::env(CLOCK_DB): [llength $bare] of [dict size $sinks] clock pins have no buffer\
    between the clock port and the pin, such as [lindex $bare 0]"
}
foreach name $unclocked {
  if {[string match */u_macro/A_*CLK $name]} {
    error "macro clock pin $name has no clock"
  }
}

# extracted wires of the corner
need_file $::env(CLOCK_SPEF) SPEF
read_spef $::env(CLOCK_SPEF)
sta::find_timing_cmd 1
dict for {name trace} $sinks {
  dict set sinks $name [trace_sink [get_pins $name]]
}

# Port registers capture the paths from the input ports and launch those to the output ports that
# carry a port delay. The synchronizers behind tach and rst_n are left out, because their delay
# limits ignore the clock latency.
set inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_of [get_full_name $port]]} {
    lappend inputs $port
  }
}
set port_pins {}
set outputs {}
foreach end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  if {![$end is_path_delay] && [$end is_check]} {
    lappend port_pins [get_full_name [[$end target_clk_path] pin]]
  }
}
foreach end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  if {[$end is_output_delay]} {
    lappend outputs [$end pin]
  }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  lappend port_pins [get_full_name $pin]
}
foreach pin $registers {
  set is_register([get_full_name $pin]) 1
}
set port_pins [lmap name [lsort -unique $port_pins] {
  if {![info exists is_register($name)]} continue
  set name
}]

# groups
dict for {name trace} $sinks {
  lassign $trace clock latency
  if {$latency <= 0} {
    error "$name has a clock latency of [ns $latency] ns, so the clock is not propagated through a tree"
  }
  if {[string match */u_macro/A_*CLK $name]} {
    lappend group($clock,macros) $name
  } else {
    lappend group($clock,registers) $name
  }
}
foreach name $port_pins {
  lappend group([lindex [dict get $sinks $name] 0],ports) $name
}
set expected {clk {registers macros ports} spi_sck {registers ports}}
dict for {clock kinds} $expected {
  foreach kind $kinds {
    if {![info exists group($clock,$kind)]} {
      error "no $kind sink on clock $clock, so its group cannot be measured"
    }
  }
}
foreach key [array names group] {
  lassign [split $key ,] clock kind
  if {![dict exists $expected $clock]} {
    error "clock $clock reaches [llength $group($key)] $kind sinks that this script does not measure"
  }
}

# insertion delay and skew
say "clock tree of $::env(CLOCK_DB) at the $corner corner, from the clock port to the sink clock pin (ns)"
say "SPEF $::env(CLOCK_SPEF), SDC $::env(CLOCK_SDC) without its derates"
say ""
say [format "%-6s %-8s %-10s %6s %7s %7s %7s %7s" corner clock group sinks min mean max skew]
dict for {clock kinds} $expected {
  foreach kind $kinds {
    set values [lmap name $group($clock,$kind) {lindex [dict get $sinks $name] 1}]
    lassign [spread $values] low mean high skew
    set mean_of($clock,$kind) $mean
    say [format "%-6s %-8s %-10s %6d %7.3f %7.3f %7.3f %7.3f" $corner $clock $kind [llength $values] $low $mean $high $skew]
  }
}
if {[llength [get_clocks -quiet adc_bclk]] > 0} {
  set count [llength [all_registers -clock adc_bclk]]
  if {$count > 0} {
    error "adc_bclk clocks $count registers, which this script does not measure"
  }
  set arrival [get_property [sta::get_port_pin [get_ports adc_bclk]] arrival_max_rise]
  say [format "%-6s %-8s %-10s %6d   forwarded clock at port adc_bclk (clk arrives there at %s), clocks no register" \
    $corner adc_bclk none 0 [ns $arrival]]
}
if {[llength $unclocked] > 0} {
  say "[llength $unclocked] registers take no clock in this mode: [lrange $unclocked 0 4]"
}

# earliest and latest sinks
dict for {clock kinds} $expected {
  foreach kind $kinds {
    set rows {}
    foreach name $group($clock,$kind) {
      lappend rows [concat [list $name] [dict get $sinks $name]]
    }
    set rows [lsort -real -index 2 $rows]
    set count [llength $rows]
    say ""
    say "$clock $kind, earliest and latest (arrival, buffers from the port/added after the tree builder, leaf driver, clock gate)"
    set first [lrange $rows 0 [expr {$shown - 1}]]
    set last [lrange $rows [expr {max($shown, $count - $shown)}] end]
    foreach row [concat $first $last] {
      lassign $row name clock_name latency buffers leaf gate added
      say [format "  %7.3f %5s  %-60s %-40s %s" $latency $buffers/$added $name $leaf $gate]
    }
  }
}

# registers by unit, tree depth, clock gate and leaf driver
proc register_table {column field {limit 0}} {
  set rows {}
  dict for {clock kinds} $::expected {
    set by_key {}
    foreach name $::group($clock,registers) {
      set trace [dict get $::sinks $name]
      if {$field eq "unit"} {
        set key [join [lrange [split $name /] 0 1] /]
      } else {
        set key [lindex $trace $field]
      }
      dict lappend by_key $key [lindex $trace 1]
    }
    set own {}
    dict for {key values} $by_key {
      lappend own [concat [list $clock $key [llength $values]] [spread $values]]
    }
    set own [lsort -real -index 4 $own]
    if {$limit > 0 && [llength $own] > 2 * $limit} {
      set own [concat [lrange $own 0 [expr {$limit - 1}]] [lrange $own end-[expr {$limit - 1}] end]]
    }
    lappend rows {*}$own
  }
  say ""
  say "registers by $column, earliest mean first"
  say [format "  %-8s %-40s %6s %7s %7s %7s %7s" clock $column sinks min mean max skew]
  foreach row $rows {
    say [format "  %-8s %-40s %6d %7.3f %7.3f %7.3f %7.3f" {*}$row]
  }
}
register_table unit unit
register_table "buffers from the port" 2
register_table "buffers added after the tree builder" 5
register_table "clock gate" 4
register_table "leaf driver" 3 $shown

# memory clocks against the registers of their own wrapper
say ""
say "memory clocks against the mean clock of the registers in their wrapper"
say [format "  %-16s %7s %7s %9s %6s" wrapper A_CLK A_BIST_CLK registers lead]
foreach name [lsort $group(clk,macros)] {
  if {![string match */A_CLK $name]} {
    continue
  }
  set wrapper [join [lrange [split $name /] 0 1] /]
  set own [lmap register $group(clk,registers) {
    if {![string match $wrapper/* $register]} continue
    lindex [dict get $sinks $register] 1
  }]
  set clock_pin [lindex [dict get $sinks $name] 1]
  set bist_pin [lindex [dict get $sinks $wrapper/u_macro/A_BIST_CLK] 1]
  if {[llength $own] == 0} {
    say [format "  %-16s %7.3f %7.3f %9s %6s" [lindex [split $wrapper /] 1] $clock_pin $bist_pin none -]
  } else {
    set mean [lindex [spread $own] 1]
    say [format "  %-16s %7.3f %7.3f %9.3f %6.3f" [lindex [split $wrapper /] 1] $clock_pin $bist_pin $mean [expr {$mean - $clock_pin}]]
  }
}

# port registers against the mean of their clock
say ""
say "port registers furthest from the mean register clock of their clock (arrival, offset)"
set rows {}
foreach clock [dict keys $expected] {
  foreach name $group($clock,ports) {
    set latency [lindex [dict get $sinks $name] 1]
    set offset [expr {$latency - $mean_of($clock,registers)}]
    lappend rows [list [expr {abs($offset)}] $clock $latency $offset $name]
  }
}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {2 * $shown - 1}]] {
  lassign $row size clock latency offset name
  say [format "  %-8s %7.3f %+7.3f  %s" $clock $latency $offset $name]
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts "written $report_file"
