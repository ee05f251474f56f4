source [file join [file dirname [info script]] setup.tcl]

read_stage 7_scan_stitch

# SCAN OUTPUT BUFFERS
# Where the last flop of a chain also drives logic, its scan output gets a
# buffer of its own, so that the long wire to the scan pin loads no
# functional path.
set scan_buffers 0
foreach port [get_ports $scan_out_port*] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads]} {
    insert_buffer -buffer_cell [get_lib_cells */$port_buffer] -load_pins $port -buffer_name scan_out -net_name scan_out
    incr scan_buffers
  }
}
puts "Scan outputs: $scan_buffers buffered apart from logic"

# GLOBAL PLACEMENT
global_placement -timing_driven -virtual_cts -incremental -density $place_density

# REPAIR AND LEGALIZATION
# Repair also builds the buffer tree of the scan enable.
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Hold waits for the clock tree, since ideal clocks give it nothing to go by.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box getDX]] * [um [$box getDY]]}]
}
puts [format "Utilization over the placeable area: %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" \
  [expr {100 * $cell_area / $row_area}] $cell_area $row_area]

# Scan enable tree: buffers between the port and the scan flops, and the
# largest fanout of any of its nets.
set pending [list [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]]
set buffers 0
set sinks 0
set widest 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    } else {
      incr sinks
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "Scan enable tree: $buffers buffers, $sinks sinks, largest fanout $widest"

write_stage 8_place

# ROUTING ESTIMATE
# Global routes are taken after the database is written, only for their
# congestion figures.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $results/8_place_congestion.rpt
