# SPARE FIELD OF THE TOP
# The west column takes a grid at the slice's pitch from the south strip to
# the north strip. The port strips hold buffers only, so their clusters
# stand farther apart. The channels between the slices stay plain.
set spare_pitch       24.0   ;# um, between rows, from the reach in the plan
if {[info exists spare_row_pitch]} {
  set spare_pitch $spare_row_pitch
}
set spare_column_pitch 30.0  ;# um, across the column
set spare_strip_pitch 140.0  ;# um, along the north and south strips

proc spare_areas {block} {
  set core [$block getCoreArea]
  set west [$core xMax]
  set low [$core yMax]
  set high [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      set box [$inst getBBox]
      set west [expr {min($west, [$box xMin])}]
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  set halo [expr {round($::macro_halo * [$block getDefUnits])}]
  set south [expr {([$core yMin] + $low) / 2}]
  set north [expr {($high + [$core yMax]) / 2}]
  return [list \
    [list [$core xMin] [expr {$west - $halo}] $south $north $::spare_column_pitch $::spare_pitch] \
    [list $west [$core xMax] $south $south $::spare_strip_pitch $::spare_strip_pitch] \
    [list $west [$core xMax] $north $north $::spare_strip_pitch $::spare_strip_pitch]]
}
