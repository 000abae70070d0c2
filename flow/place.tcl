# Timing-driven placement

source [file join [file dirname [info script]] common.tcl]
load_stage floorplan

# Target density of the free rows, a little over the level's utilization
set density [dict get {l2trk_bank 0.72 l2trk 0.55} $level]

# Buffer the ports
buffer_ports -inputs -outputs

# Give every tied pin a tie of its own, to be merged with its neighbours
# once placed
# Synthesis ties the flops that have no reset to one cell, which the
# repairs would otherwise drive through a tree of buffers and inverters.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Global placement, timing-driven
global_placement -timing_driven -density $density -random_seed 1

# The top's spare cells, before the stitch takes their flops
if {$level eq "l2trk"} {
  source [file join [file dirname [info script]] spares.tcl]
}

# Stitch the scan chains by where the flops stand
source [file join [file dirname [info script]] scan_stitch.tcl]
mark_spare_flops 1

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup and legalize again
estimate_parasitics -placement
repair_timing -setup
remove_unloaded_buffers
detailed_placement
optimize_mirroring
check_placement

# Report
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build/place_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 > $build/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt

# List the worst paths with their depth in cells
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set handle [open $build/place_depth.rpt w]
puts $handle [format "%-60s %-60s %5s %8s" startpoint endpoint depth slack_ns]
foreach end [find_timing_paths -path_delay max -group_path_count 40 -sort_by_slack] {
  set pins [lreverse [[$end path] pins]]
  while {[llength $pins] > 1 && [get_full_name [lindex $pins 0]] in $clock_ports} {
    set pins [lrange $pins 1 end]
  }
  set cells {}
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst ne "NULL" && [lindex $cells end] ne [get_full_name $inst]} {
      lappend cells [get_full_name $inst]
    }
  }
  puts $handle [format "%-60s %-60s %5d %8.3f" [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] \
    [expr {max(0, [llength $cells] - 2)}] [sta::time_sta_ui [$end slack]]]
}
close $handle

# Record slack and utilization, macros included
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set block [ord::get_db_block]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
record place wns_ns [format %.3f $wns] tns_ns [format %.3f $tns] utilization_pct [format %.1f $utilization] instances [llength [$block getInsts]]

save_stage place
write_verilog $build/place.v
