# OpenSTA passes no clock edge through a clock gate whose arc has a
# condition and whose enable is held at 1, so the conditions are dropped
# from a copy of each SEQ library, as sign-off does.
proc read_timing_libraries {libraries copy_dir} {
  file mkdir $copy_dir
  foreach lib $libraries {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set copy $copy_dir/[file tail $lib]
      set channel [open $lib]
      set text [read $channel]
      close $channel
      set channel [open $copy w]
      puts -nonewline $channel [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {}]
      close $channel
      set lib $copy
    }
    read_liberty $lib
  }
}

# Nets that drive loads and carry no extracted parasitics. Every one means
# that the SPEF is not this netlist's.
proc unannotated_loaded_nets {} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set unannotated 0
  foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $driver]] -filter "direction == input"]
      incr unannotated [expr {[llength $loads] > 0}]
    }
  }
  return $unannotated
}
