# Synthesis of one level
#
# Words: TOP OUTDIR. The environment gives the sources and libraries:
# SYNTH_RTL (files, package first), SYNTH_SDC, SYNTH_LIBS (standard cells
# first, macros last), SYNTH_LEFS, SYNTH_BLACKBOX (modules hardened apart),
# SYNTH_DEFINES (macros as NAME=VALUE), SYNTH_THREADS.

lassign $argv top out
foreach name {SYNTH_RTL SYNTH_SDC SYNTH_LIBS SYNTH_LEFS SYNTH_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
}
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries and wire estimate
read_liberty -dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_dlygate*} {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Register and polarity rules for the equivalence and reset checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep every unit that the level's own module instantiates, so that cells
# can be counted per unit
set units {}
set defined {}
foreach file $::env(SYNTH_RTL) {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match module} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
    lappend defined $module
  }
  if {[regexp [format {(?s)\mmodule\s+%s\M(.*?)\mendmodule\M} $top] $text match body]} {
    foreach {match module} [regexp -all -inline -line {^\s*(\w+)\s*(?:#\s*\(.*?\))?\s+u_\w+\s*\(} $body] {
      lappend units $module
    }
  }
}
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  set boxes $::env(SYNTH_BLACKBOX)
}
set units [lsort -unique [lmap module $units {
  expr {$module in $defined && $module ni $boxes ? $module : [continue]}
}]]
puts "synth.tcl: units of $top: $units"

# Sources
set options {}
foreach box $boxes {
  lappend options -blackbox $box
}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend options -define $define
  }
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)
if {[llength $units]} {
  set_keep_hierarchy {*}$units
}

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates, also those held open
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth.tcl: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build timed fanout trees
# By default a level of over 30,000 cells gets plain buffer trees, which
# placement takes out and builds again by its own repairs. The trees that
# synthesis times itself cost the routed bank less.
set_layout_estimate -figures {hand_over 0}

# Build at the level's effort
# The default effort's result hangs on the order in which gates are met, by
# up to 2% of the bank's area. High effort also builds at medium and keeps
# the better of the two.
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort $::env(SYNTH_EFFORT)
}
puts "synth.tcl: effort $effort"
synthesize -effort $effort -stages $out/stages
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cells.rpt

# Count cells, flops, macros and area per unit instance
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string first / $name] >= 0} {
    set unit [lindex [split $name /] 0]
  } elseif {$master in $boxes} {
    set unit $name
  } else {
    set unit -
  }
  if {![info exists count($unit)]} {
    set count($unit) {0 0 0 0.0}
  }
  lassign $count($unit) cells flops macros area
  set count($unit) [list [incr cells] [expr {$flops + [string match sg13g2_*df* $master]}] \
    [expr {$macros + [string match RM_IHPSG13_* $master]}] [expr {$area + [get_property $cell area]}]]
}
set handle [open $out/units.rpt w]
puts $handle [format "%-28s %8s %8s %7s %12s" unit cells flops macros area_um2]
foreach unit [lsort [array names count]] {
  puts $handle [format "%-28s %8d %8d %7d %12.1f" $unit {*}$count($unit)]
}
close $handle
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
