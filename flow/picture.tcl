# Layout picture of a saved stage

source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

# Read the stage's DEF on the LEF views
read_physical
read_def $build/$stage.def

# Draw cells, macros and pins; leave out the supply layers
set hidden {}
foreach layer {Metal1 Metal5 TopMetal1} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 600 {*}$hidden [file normalize $build/$level.png]
