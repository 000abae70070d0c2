# Layout picture of a saved stage

source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

# Read the stage's DEF on the LEF views
read_physical
read_def $build/$stage.def

# Draw cells, macros and pins without the supply nets
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 800 [file normalize $build/$level.png]
