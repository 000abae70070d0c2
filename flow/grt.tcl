# Global route and repair

source [file join [file dirname [info script]] common.tcl]
load_stage_scenes cts

# Routing capacity
# Leave most of Metal2 and half of Metal3 to pin access, which is what slows
# detailed routing, and take a little off the upper layers.
set upper [dict get {l2trk_bank Metal4-Metal5 l2trk Metal4-TopMetal1} $level]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment $upper 0.15

# Route
global_route -congestion_report_file $build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
record grt_route {*}[stage_figures]

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# Repair antennas with diodes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $build/grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $build/grt_hold.rpt
record grt {*}[stage_figures]

save_stage grt
