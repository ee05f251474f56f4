set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/platform.tcl
suppress_msg 1212

set views $::env(HANDOFF_DIR)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set level $::env(READBACK_LEVEL)
set block eca_slice
if {$level ni {eca_slice eca_top}} {
  error "READBACK_LEVEL is eca_slice or eca_top, not $level"
}

proc need {file} {
  if {![file exists $file]} {
    error "no hand-off file $file"
  }
  return $file
}

# ABSTRACTS
# The kit's own views, with the SRAM, and the hand-off abstracts of the
# slice and, for the top, of the top.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef [need $views/$block/$block.lef]
if {$level eq "eca_top"} {
  read_lef [need $views/$level/$level.lef]
}
set abstract [[ord::get_db] findMaster $level]
if {$abstract eq "NULL"} {
  error "$views/$level/$level.lef has no macro $level"
}

# LIBERTY
# One corner a session, as sign-off times them, with the SRAM's typical
# view. In the top the slices take the views that the top was signed off
# with, because their hand-off views are functional only.
source $script_dir/../flow/gate_conditions.tcl
read_corner_libraries $corner $::env(READBACK_DIR)/liberty_${level}_${mode}_$corner
if {$level eq "eca_top"} {
  read_liberty [need $::env(SLICE_VIEW_DIR)/${block}_$corner.lib]
}

# NETLIST, PARASITICS AND CONSTRAINTS
read_verilog [need $views/$level/$level.v]
link_design $level
read_spef [need $views/$level/$level.spef]
read_sdc [need $views/$level/${level}_${mode}_$corner.sdc]

# PORTS
# The abstract and the timing view must carry every port of the netlist,
# and nothing else but the supply pins.
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set lef_pins [lsort [lmap term [$abstract getMTerms] { $term getName }]]
set lef_signals [lsort [lsearch -all -inline -not -regexp $lef_pins {^(VDD|VSS)$}]]
if {$lef_signals ne $ports} {
  error "the abstract's pins differ from the netlist's [llength $ports] ports ([llength $lef_signals] signal pins)"
}
if {[llength $lef_pins] != [llength $ports] + 2} {
  error "the abstract lacks a supply pin"
}
read_liberty [need $views/$level/${level}_$corner.lib]
set model [get_lib_cells ${level}_$corner/$level]
set model_pins [lsort -unique [lmap pin [get_lib_pins -of_objects $model] { regsub {\[\d+\]$} [get_name $pin] {} }]]
set buses [lsort -unique [lmap port $ports { regsub {\[\d+\]$} $port {} }]]
if {$model_pins ne $buses} {
  error "the timing view's pins differ from the netlist's ports"
}

# SLACK AGAINST SIGN-OFF
# Setup is compared at SS and hold at FF, each with the figure that the last
# sign-off run of the level gives for this mode and corner.
set channel [open $::env(SIGNOFF_REPORT)]
set report [read $channel]
close $channel
set tolerance $::env(READBACK_TOLERANCE_NS)
set side [expr {$corner eq "SS" ? "setup" : "hold"}]
set slack [expr {[sta::worst_slack_cmd [expr {$side eq "setup" ? "max" : "min"}]] * 1e9}]
set key ${side}_slack_${mode}_${corner}_ns
set pattern "\"$key\": (\[-0-9.e\]+)"
if {![regexp $pattern $report - signoff]} {
  error "the sign-off report has no figure $key"
}
set verdict [expr {abs($slack - $signoff) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "Read-back %s %s %s %s: %.6f ns, sign-off %.6f ns, difference %.6f ns, %s" \
  $level $mode $corner $side $slack $signoff [expr {$slack - $signoff}] $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
