# Detailed route

source [file join [file dirname [info script]] common.tcl]
load_stage_scenes grt

# Route, curing antennas at the end
set layers [split $routing_layers -]
set route_options [list -output_drc $build/route_drc.rpt -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1]
detailed_route {*}$route_options

# Add diodes where the route left antennas, and route those nets again
# Long inputs on the top layer have no higher layer to bridge to.
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
  detailed_placement
  detailed_route {*}$route_options
}

# Report
detailed_route -check_only -output_drc $build/route_check.rpt
set handle [open $build/route_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $build/route_antennas.rpt]
estimate_parasitics -global_routing
record route {*}[stage_figures] router_violations $violations antennas $antennas

save_stage route
