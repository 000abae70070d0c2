# Clock tree and repair

source [file join [file dirname [info script]] common.tcl]
load_stage_scenes place
derate_for_supply_drop
file delete $build/cts_latency.rpt

# Free the top's spare flops for the tree builder, which stops on a
# do-not-touch sink
mark_spare_flops 0

# Build the trees
# The kit's fanout limit of 8 holds on clock nets too, so a leaf drives at
# most eight sinks. The tree builder judges the skew limit without the 5%
# derates and stops balancing once the tree is within it. The bank's limit is
# therefore set well under its share of the flat skew, because the derates
# set a sink's early and late arrival 0.14 to 0.20 ns apart across its 1.3 ns
# of insertion delay.
set max_skew [dict get {l2trk_bank 0.1 l2trk 0.12} $level]
# Left to choose, the tree builder can balance the bank with about 130 buffers
# of size 16 in its upper levels, about 6,000 um2, where inverter pairs and
# buffers of size 8 serve as well, so the bank's list leaves that buffer out.
if {$level eq "l2trk_bank"} {
  set tree_cells {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  clock_tree_synthesis -sink_clustering_size 8 -max_skew $max_skew -buf_list $tree_cells
} else {
  clock_tree_synthesis -sink_clustering_size 8 -max_skew $max_skew
}

# The bank's spare cells, now that its tree is built, with its chain list;
# the top's chain list as stitched, and the do-not-touch mark again on the
# top's spare flops, now leaves of the tree
if {$level eq "l2trk_bank"} {
  source [file join [file dirname [info script]] spares.tcl]
} else {
  file copy -force $build/place_chains.txt $build/scan_chains.txt
}
mark_spare_flops 1

# Time the ports against the built tree
set ::clock_tree_built 1
read_constraints
derate_for_supply_drop
estimate_parasitics -placement

# Report the tree
foreach scene {slow_func fast_func} {
  report_clock_latency -scenes $scene -include_internal_latency -digits 3 >> $build/cts_latency.rpt
  report_clock_skew -scenes $scene -digits 3 >> $build/cts_latency.rpt
}
record cts_tree {*}[stage_figures] {*}[clock_figures $build/cts_latency.rpt]

# Repair setup, then hold
repair_setup_and_hold
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $build/cts_hold.rpt
record cts {*}[stage_figures]

save_stage cts
