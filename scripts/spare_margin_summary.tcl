#!/usr/bin/env tclsh

set tolerance_ps 2.0
set listed_groups 10
lassign $argv out_dir
set levels [lrange $argv 1 end]
set faults {}

proc read_rows {file} {
  set channel [open $file]
  set rows [lmap line [split [string trim [read $channel]] \n] { split $line \t }]
  close $channel
  return $rows
}

# Rounded down, so that 100.0% means every endpoint.
proc share {part whole} {
  format %.1f%% [expr {floor(1000.0 * $part / $whole) / 10}]
}

set shares {}
set others {}
set checks {}
set groups {}
foreach level $levels {
  foreach suffix {"" _check _groups} {
    set file $out_dir/$level$suffix.tsv
    if {![file exists $file]} {
      lappend faults "no result $file"
      continue
    }
    switch -- $suffix {
      ""      { foreach row [read_rows $file] { if {[lindex $row 2] eq "register"} { lappend shares $row } else { lappend others $row } } }
      _check  { lappend checks {*}[read_rows $file] }
      _groups {
        set rows [read_rows $file]
        if {![llength $rows]} { lappend groups [list $level - - "none, every register and macro input fits" 0 0 {}] }
        lappend groups {*}[lrange $rows 0 [expr {$listed_groups - 1}]]
      }
    }
  }
}

# SIGN-OFF AGREEMENT
set agreed {}
foreach row $checks {
  lassign $row level clock worst signoff_worst
  if {$signoff_worst eq "NA" || $signoff_worst eq ""} {
    lappend faults "$level $clock: no sign-off figure"
    continue
  }
  if {abs($worst - $signoff_worst) > $tolerance_ps} {
    lappend faults "$level $clock: worst setup slack $worst ps against sign-off's $signoff_worst ps"
  }
  dict set agreed [list $level $clock] [list $worst $signoff_worst]
}

# REGISTERS
puts "Register endpoints (flip-flop D pins) whose setup slack at SS exceeds one spare connection"
puts "(x2 driver, two wires, NAND2x1 spare; the x1 driver's row in brackets)"
puts ""
puts [format "%-9s %-5s %9s %8s %8s %15s %15s %9s %9s %9s" \
  level clock endpoints "cost 30" "cost 20" "share 30 um" "share 20 um" registers clock sign-off]
foreach row $shares {
  lassign $row level clock class count over30 over20 worst_over30 worst_over20 worst cost30 cost20 worst_cost30 worst_cost20
  set clock_worst [lindex [dict get $agreed [list $level $clock]] 0]
  set signoff_worst [lindex [dict get $agreed [list $level $clock]] 1]
  puts [format "%-9s %-5s %9d %8s %8s %15s %15s %9.1f %9.1f %9.1f" $level $clock $count $cost30 $cost20 \
    "[share $over30 $count] ([share $worst_over30 $count])" "[share $over20 $count] ([share $worst_over20 $count])" \
    $worst $clock_worst $signoff_worst]
}
puts ""
puts "Worst slack in ps: over the registers, over every setup check of the clock outside the"
puts "set_max_delay bounds, and of sign-off's path group of the clock."
foreach row $checks {
  lassign $row level clock worst signoff_worst
  if {$clock eq "all"} {
    puts [format "%s: worst setup slack %.1f ps, sign-off %.1f ps (func, SS)" $level $worst $signoff_worst]
  }
}

# OTHER ENDPOINTS
puts ""
puts "Other endpoints, apart"
puts ""
puts [format "%-9s %-5s %-9s %9s %15s %15s %11s" level clock class endpoints "share 30 um" "share 20 um" "worst slack"]
foreach row $others {
  lassign $row level clock class count over30 over20 worst_over30 worst_over20 worst
  puts [format "%-9s %-5s %-9s %9d %15s %15s %11.1f" $level $clock $class $count \
    "[share $over30 $count] ([share $worst_over30 $count])" "[share $over20 $count] ([share $worst_over20 $count])" $worst]
}

# GROUPS
puts ""
puts "Worst groups where a spare at 30 um does not fit (x2 driver)"
puts ""
puts [format "%-9s %-5s %-8s %-48s %7s %7s %11s" level clock class group members short "worst slack"]
foreach row $groups {
  lassign $row level clock class name members short worst
  if {$worst eq ""} {
    puts [format "%-9s %-5s %-8s %s" $level $clock $class $name]
    continue
  }
  puts [format "%-9s %-5s %-8s %-48s %7d %7d %11.1f" $level $clock $class $name $members $short $worst]
}

puts ""
if {![llength $checks]} { lappend faults "no level" }
if {[llength $faults]} {
  puts "Spare margin: FAIL, [join $faults {, }]"
  exit 1
}
puts "Spare margin: PASS, worst slack of every level and clock within $tolerance_ps ps of sign-off"
