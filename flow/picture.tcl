# Layout picture of a saved stage

source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

# Read the stage's DEF on the LEF views
read_physical
read_def $build/$stage.def

# Draw cells, macros, pins and Metal4, without fillers
# The routed bank drawn whole fills a PNG of 0.8 MB at 600 pixels, so the
# picture keeps one signal layer and is 400 pixels wide.
set hidden [list -display_option [list {Instances/Physical/Fill cell} false]]
foreach layer {Metal1 Metal2 Metal3 Metal5 TopMetal1} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 400 {*}$hidden [file normalize $build/$level.png]
