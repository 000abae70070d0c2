# Fill and final views

source [file join [file dirname [info script]] common.tcl]
load_stage_scenes [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "route"}]
file delete $build/final_latency.rpt

# Fill the rows
# Plain fillers only: the kit's decap cells break Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Save the final database, DEF and netlist
save_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v

# Time on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $build/final_hold.rpt
foreach scene {slow_func fast_func} {
  report_clock_latency -scenes $scene -include_internal_latency -digits 3 >> $build/final_latency.rpt
}
record final {*}[stage_figures] {*}[clock_figures $build/final_latency.rpt]
