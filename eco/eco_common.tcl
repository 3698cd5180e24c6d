proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# the new paths: into the changed and new registers, and out of the new ones
proc find_new_paths {} {
  set ::endpoints {}
  set ::new_flops {}
  foreach entry $::eco_changed_inputs {
    lassign $entry name pin
    lappend ::endpoints [get_pins [db_name $name]/$pin]
  }
  foreach entry $::eco_flops {
    set name [db_name [lindex $entry 0]]
    lappend ::endpoints [get_pins $name/D]
    lappend ::new_flops [get_cells $name]
  }
}

# Every cell that is still where the ECO found it stays LOCKED, so that only the new and
# resized cells move in the legalization.
proc legalize_new_cells {} {
  global eco_cells
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists eco_cells([$inst getName])]
        && $eco_cells([$inst getName]) eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# The base's gap fill numbers its cells from ECO_FILL_1 and reuses a free name, which can be the
# name of a base fill cell that was lifted and not put back. The ECO's own gap fill is renamed, so
# that a name of the base never stands for a cell in another place.
proc restore_eco_fillers {} {
  global eco_fillers
  set lifted {}
  foreach filler $eco_fillers {
    dict set lifted $filler 1
  }
  restore_fillers
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match ECO_FILL_* $name]
        && ![dict exists $lifted [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]]} {
      while {[[ord::get_db_block] findInst $::env(ECO_FILL_PREFIX)[incr count]] ne "NULL"} {}
      $inst rename $::env(ECO_FILL_PREFIX)$count
    }
  }
}
