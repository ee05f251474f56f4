read_db $env(PLACED_ODB)

# Moves the upper SRAM of a column onto the lower one, both in the same
# orientation, and fixes it there again, so that their overlap is the only
# new fault.
set column {}
set moved ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set key "[[$inst getBBox] xMin] [$inst getOrient]"
  if {[dict exists $column $key]} {
    set moved $inst
    set other [dict get $column $key]
    break
  }
  dict set column $key $inst
}
if {$moved eq ""} {
  error "no two macros share a column"
}

set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$other getLocation]
$moved setPlacementStatus $status
puts "Moved [$moved getName] onto [$other getName]"

write_db $env(EDITED_ODB)
