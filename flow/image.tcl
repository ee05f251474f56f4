source [file join [file dirname [info script]] setup.tcl]

set stage $::env(IMAGE_STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results/$stage.def

# PICTURE
# The display settings take effect only inside the layout viewer, so the
# picture is drawn there. A close-up takes an area in um (IMAGE_AREA) and
# shows the routing blockages, which mark the NoC tracks.
proc draw_picture {} {
  set layers {M5 M6 M7 M8 M9}
  if {[info exists ::env(IMAGE_LAYERS)]} {
    set layers $::env(IMAGE_LAYERS)
  }
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  if {[info exists ::env(IMAGE_SUPPLY)] && !$::env(IMAGE_SUPPLY)} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  }

  # Cells named by a pattern stand out, for an ECO's close-up.
  if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
    select -type Inst -name $::env(IMAGE_HIGHLIGHT) -highlight 3
  }

  # Nets listed in a file, one a line, for the wires that an ECO drew.
  if {[info exists ::env(IMAGE_NETS)]} {
    set channel [open $::env(IMAGE_NETS)]
    foreach name [split [read $channel] \n] {
      if {$name ne ""} {
        select -type Net -name $name -highlight 4
      }
    }
    close $channel
  }

  # Small pictures for the run records take a coarser resolution.
  set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
  set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$::results/$::stage.png"}]
  if {[info exists ::env(IMAGE_AREA)]} {
    gui::set_display_controls "Blockages/*" visible true
    save_image -resolution $resolution -area $::env(IMAGE_AREA) $image
  } else {
    save_image -resolution $resolution $image
  }
}
gui::show draw_picture false
