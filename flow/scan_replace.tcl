source [file join [file dirname [info script]] setup.tcl]

read_stage 4_power

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# SWAP
# The scan flop has two more pins than the plain one, so each flop is
# rebuilt under its own name with the same connections.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]+x\d+)_(ASAP7_\w+)$} $master_name -> flop suffix]} {
    continue
  }
  if {![dict exists $scan_twins $flop]} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster "[dict get $scan_twins $flop]_$suffix"]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  $inst rename "${name}_plain"
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}

if {[llength $refused]} {
  error "[llength $refused] flops have no scan twin, such as [lrange $refused 0 4]"
}
global_connect
puts "Scan replace: $swapped flops"

write_stage 5_scan_replace
