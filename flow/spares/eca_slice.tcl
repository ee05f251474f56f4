# SPARE FIELD OF THE SLICE
# Rows run from the south strip to the north strip, so that both strips and
# the band between the SRAM columns get a row of clusters. A point on an
# SRAM moves along its row to the nearest free place, up to half a pitch.
set spare_pitch 24.0   ;# um, from the reach in the plan

proc spare_areas {block} {
  set core [$block getCoreArea]
  set low [$core yMax]
  set high [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  set south [expr {([$core yMin] + $low) / 2}]
  set north [expr {($high + [$core yMax]) / 2}]
  return [list [list [$core xMin] [$core xMax] $south $north $::spare_pitch $::spare_pitch]]
}
