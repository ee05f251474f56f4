#!/usr/bin/env tclsh
# Usage: cell_counts.tcl NETLIST [MAX_SLVT_PERCENT]
lassign $argv netlist max_slvt
if {$netlist eq "" || ![file readable $netlist]} {
    puts stderr "cell_counts: FAIL, cannot read netlist '$netlist'"
    exit 2
}
set channel [open $netlist]
set text [read $channel]
close $channel

# INSTANCES
# Only a flat netlist is counted, since a module's cells would count once
# however often it is placed.
set modules [regexp -all -line {^\s*module\s} $text]
if {$modules != 1} {
    puts stderr "cell_counts: FAIL, $netlist holds $modules modules, not one flat module"
    exit 2
}
set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
array set count {total 0 buffer 0 tie 0 LVT 0 RVT 0 SLVT 0 SRAM 0 physical 0}
array set other {}
foreach {match cell} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $text] {
    if {$cell in $keywords} continue
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $cell -> flavor]} {
        incr other($cell)
        continue
    }

    # Taps, decaps and fillers of a layout's netlist are not placed cells.
    if {[regexp {^(TAPCELL|DECAP|FILLER)} $cell]} {
        incr count(physical)
        continue
    }
    incr count(total)
    incr count([dict get {L LVT R RVT SL SLVT SRAM SRAM} $flavor])
    if {[string match BUF* $cell] || [string match HB* $cell]} {
        incr count(buffer)
    } elseif {[string match TIE* $cell]} {
        incr count(tie)
    }
}
if {$count(total) == 0} {
    puts stderr "cell_counts: FAIL, $netlist holds no ASAP7 standard cell"
    exit 2
}

# REPORT
proc percent {part whole} { format %.1f [expr {100.0 * $part / $whole}] }
set logic [expr {$count(total) - $count(buffer) - $count(tie)}]
puts [format "%-28s %8d" "standard cells" $count(total)]
puts [format "%-28s %8d" "  buffers" $count(buffer)]
puts [format "%-28s %8d" "  ties" $count(tie)]
puts [format "%-28s %8d" "logic cells (no buf, tie)" $logic]
if {$count(physical)} {
    puts [format "%-28s %8d" "taps, decaps, fillers" $count(physical)]
}
foreach flavor {LVT RVT SLVT SRAM} {
    puts [format "%-28s %8d %6s%%" "  $flavor" $count($flavor) [percent $count($flavor) $count(total)]]
}
foreach cell [lsort [array names other]] {
    puts [format "%-28s %8d" "macro $cell" $other($cell)]
}

# SLVT SHARE
set share [expr {100.0 * $count(SLVT) / $count(total)}]
if {$max_slvt ne ""} {
    if {$share > $max_slvt} {
        puts "cell_counts: FAIL, SLVT is [percent $count(SLVT) $count(total)]% of the standard cells (at most $max_slvt%)"
        exit 1
    }
    puts "cell_counts: PASS, SLVT is [percent $count(SLVT) $count(total)]% of the standard cells (at most $max_slvt%)"
}
