# Global route and repair

source [file join [file dirname [info script]] common.tcl]
load_stage_scenes cts
derate_for_supply_drop

# Routing capacity
# Leave most of Metal2 and half of Metal3 to pin access in the bank, which is
# what slows detailed routing. The top has sparse pins but about 600 nets
# along the spine past the western banks, which only its Metal3 and Metal5
# can carry, so it keeps most of those layers for wires.
set adjustments [dict get {
  l2trk_bank {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
  l2trk {Metal2 0.4 Metal3 0.0 Metal4 0.1 Metal5 0.0 TopMetal1 0.1}
} $level]
foreach {layers adjustment} $adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Route
global_route -congestion_report_file $build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
record grt_route {*}[stage_figures]

# Repair on the routes
global_route -start_incremental
repair_design
repair_setup_and_hold
detailed_placement
global_route -end_incremental

# Repair antennas with diodes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $build/grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $build/grt_hold.rpt
set handle [open $build/grt_congestion.rpt]
set overflow [regexp -all -line {^violation type} [read $handle]]
close $handle
record grt {*}[stage_figures] overflow_edges $overflow

save_stage grt
