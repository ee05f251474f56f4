# CLOCK GATE CONDITIONS
# OpenSTA passes no clock edge through a clock gate whose arc has a condition
# while its test enable is held at 1. In shift mode the registers behind the
# gates would then have no clock, go untimed and drop out of the mean clock
# arrival of the port budgets. The SEQ libraries are read from copies
# without that condition.
proc read_corner_libraries {corner folder} {
  file mkdir $folder
  foreach lib [concat [corner_libs $corner] $::macro_libs] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set copy $folder/[file tail $lib]
      exec sed {/when : "(ENA) + (!ENA \* SE)";/d} $lib > $copy
      set lib $copy
    }
    read_liberty $lib
  }
}
