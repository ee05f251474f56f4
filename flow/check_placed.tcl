source [file join [file dirname [info script]] setup.tcl]

set failures {}
proc fail {kind message} {
  dict incr ::failures $kind
  if {[dict get $::failures $kind] <= 20} {
    puts "FAIL $kind: $message"
  }
}

read_libraries
read_db $results/8_place.odb
set block [ord::get_db_block]

# UNMATCHED CONSTRAINTS
# The functional mode is checked, with the test controls held by the
# constraints, whatever the environment of the run says.
set SIGNOFF_MODE func
set env(FREE_TEST_CONTROLS) 0

# Every object query of the constraints must find something, for each of its
# patterns. The queries are watched while the file is read, and its messages
# are kept, because a warning that every stage repeats in its own log, or one
# that was suppressed or asked to be quiet, is easily missed.
set empty_queries {}
set watching 1
proc watch_query {command code result operation} {
  if {!$::watching || $code != 0} {
    return
  }
  if {[catch {dict get [info frame -2] cmd} text]} {
    set text $command
  }
  if {[llength $result] == 0} {
    dict lappend ::empty_queries $text ""
    return
  }
  set options {}
  set patterns {}
  for {set index 1} {$index < [llength $command]} {incr index} {
    set word [lindex $command $index]
    switch -- $word {
      -quiet {}
      -regexp - -nocase { lappend options $word }
      -filter { lappend options $word [lindex $command [incr index]] }
      -of_objects { return }
      default { set patterns $word }
    }
  }
  if {[llength $patterns] < 2} {
    return
  }
  set ::watching 0
  foreach pattern $patterns {
    if {[catch {[lindex $command 0] -quiet {*}$options [list $pattern]} found] || [llength $found] == 0} {
      dict lappend ::empty_queries $text $pattern
    }
  }
  set ::watching 1
}

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs}
foreach query $queries {
  trace add execution ::sta::$query leave watch_query
}
utl::teeStringBegin
set read_failed [catch {read_sdc $env(SDC_FILE)} read_error]
set sdc_messages [utl::teeStringEnd]
foreach query $queries {
  trace remove execution ::sta::$query leave watch_query
}

set channel [open $env(SDC_FILE)]
set sdc_lines [split [read $channel] \n]
close $channel
dict for {text patterns} $empty_queries {
  set numbers {}
  set number 0
  foreach sdc_line $sdc_lines {
    incr number
    if {[string first $text $sdc_line] >= 0} {
      lappend numbers $number
    }
  }
  set patterns [lsort -unique $patterns]
  set place [expr {[llength $numbers] ? " (line [join $numbers {, }])" : ""}]
  if {$patterns eq "{}"} {
    fail unmatched "$text matched nothing$place"
  } else {
    fail unmatched "$text matched nothing for [join $patterns { }]$place"
  }
}
set warnings [lsearch -all -inline -regexp [split $sdc_messages \n] {^\[(WARNING|ERROR|CRITICAL)}]
if {[llength $warnings]} {
  fail unmatched "read_sdc warned [llength $warnings] times, first with [lindex $warnings 0]"
}
if {$read_failed} {
  fail unmatched "read_sdc stopped: $read_error"
}
if {![dict exists $failures unmatched]} {
  puts "PASS unmatched: every object query of $env(SDC_FILE) found something, and read_sdc gave no warning"
}

# UNCONSTRAINED ENDPOINTS
source $wire_rc_tcl
estimate_parasitics -placement

# An untimed object has an infinite slack, which Tcl also reads as a number.
proc timed {object} {
  set slack [get_property $object slack_max]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

# Each gap that check_setup finds fails, except an input, an output or an
# endpoint that a path delay exception times alone (the raw reset).
utl::redirectStringBegin
check_setup -verbose
set gaps [utl::redirectStringEnd]
set unconstrained {}
set listed {}
set heading ""
foreach line [split $gaps \n] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    regsub {^There (is|are) \d+ } [string trimright $heading .] {} heading
    dict set listed $heading 0
    continue
  }
  if {![regexp {^\s+(\S.*)$} $line -> name]} {
    continue
  }
  dict incr listed $heading
  if {[regexp {unconstrained endpoint|missing set_(in|out)put_delay} $heading]} {
    set object [get_ports -quiet $name]
    if {![llength $object]} {
      set object [get_pins -quiet $name]
    }
    if {[llength $object] == 1 && [timed $object]} {
      puts [format "INFO %s is timed by an exception alone, worst slack %.1f ps (%s)" $name [get_property $object slack_max] $heading]
      continue
    }
  }
  if {![dict exists $unconstrained $name]} {
    dict set unconstrained $name $heading
  }
}
dict for {heading count} $listed {
  if {$count == 0} {
    dict set unconstrained check_setup $heading
  }
}

# Every endpoint must carry a setup check or a path delay, scan outputs
# included.
set endpoints 0
set outputs 0
set scan_outputs 0
foreach pin [sta::endpoints] {
  incr endpoints
  set name [get_full_name $pin]
  # A macro or block pin that neither drives a load nor has a check in its
  # view is a loose end, not an endpoint; check_setup does not list it either.
  if {![timed $pin] && ![dict exists $unconstrained $name]} {
    if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      puts "INFO $name is an unused macro pin (no load and no timing check)"
      continue
    }
    dict set unconstrained $name "no timing check"
  }
  if {[$pin is_top_level_port]} {
    incr outputs
    if {[string match "$scan_out_port\\\[*" $name]} {
      incr scan_outputs
    }
  }
}
if {$endpoints == 0} {
  fail unconstrained "the design has no timing endpoints"
}
dict for {name reason} $unconstrained {
  fail unconstrained "$name ($reason)"
}
if {![dict exists $failures unconstrained]} {
  puts "PASS unconstrained: $endpoints endpoints timed in the functional mode, $outputs of them output ports ($scan_outputs scan outputs)"
}

# MACROS
# The placement grid is that of the sites and rows. A macro whose pins lie
# along one side edge shows that edge to the middle of the core, as the
# floorplans place them, and no other macro is turned or mirrored.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] grid_x grid_y
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set tech [ord::get_db_tech]
set manufacturing_grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail macro "the design has no macros to check"
}

foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set origin [format "%.3f %.3f" [um [$box xMin]] [um [$box yMin]]]

  if {![$inst isFixed]} {
    fail macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "$name at $origin crosses the core edge"
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
    fail macro "$name at $origin is off the manufacturing grid"
  }
  set off_x [expr {([$box xMin] - $grid_x) % $site_width}]
  set off_y [expr {([$box yMin] - $grid_y) % $row_height}]
  if {$off_x || $off_y} {
    fail macro [format "%s at %s is off the placement grid by %.3f um in x and %.3f um in y" \
      $name $origin [um $off_x] [um $off_y]]
  }

  set pin_left  [$master getWidth]
  set pin_right 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_left  [expr {min($pin_left, [[$mterm getBBox] xMin])}]
      set pin_right [expr {max($pin_right, [[$mterm getBBox] xMax])}]
    }
  }
  set west [expr {[$box xMin] + [$box xMax] < 2 * $middle_x}]
  if {2 * $pin_right <= [$master getWidth]} {
    set allowed [expr {$west ? "MY" : "R0"}]
  } elseif {2 * $pin_left >= [$master getWidth]} {
    set allowed [expr {$west ? "R0" : "MY"}]
  } else {
    set allowed R0
  }
  if {[$inst getOrient] ne $allowed} {
    fail macro "$name is [$inst getOrient], where the floorplan allows $allowed"
  }

  foreach other [lrange $macros [lsearch $macros $inst]+1 end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macro "$name overlaps [$other getName]"
    }
  }
}
if {![dict exists $failures macro]} {
  puts "PASS macro: [llength $macros] macros fixed, on the grids, inside the core, apart and in their orientations"
}

# SUPPLY CONNECTIONS
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], which is no $type net"
    }
  }
}
if {$supply_pins == 0} {
  fail supply "the design has no supply pins"
}

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
if {![llength $supply_nets]} {
  fail supply "the design has no supply nets"
}
foreach net $supply_nets {
  if {[catch {check_power_grid -net $net -error_file $results/check_placed_$net.rpt} message]} {
    fail supply "$net has unconnected parts ($message), see $results/check_placed_$net.rpt"
  }
}
if {![dict exists $failures supply]} {
  puts "PASS supply: $supply_pins supply pins connected, grids of [join $supply_nets { and }] connected"
}

# RESULT
if {[dict size $failures]} {
  set counts [lmap {kind count} $failures {string cat "$kind $count"}]
  error "placed design refused: [join $counts {, }] (see the FAIL lines)"
}

write_stage 9_check_placed
