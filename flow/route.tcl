# Detailed route

source [file join [file dirname [info script]] common.tcl]
load_stage_scenes grt

# Route, curing antennas at the end
set route_options [list {*}[detailed_route_options route] -verbose 1]
detailed_route {*}$route_options

# Add diodes where the route left antennas, and route those nets again
# Long inputs on the top layer have no higher layer to bridge to.
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
  detailed_placement
  detailed_route {*}$route_options
}

# Report
set routing [routing_figures route]
estimate_parasitics -global_routing
record route {*}[stage_figures] {*}$routing

save_stage route
