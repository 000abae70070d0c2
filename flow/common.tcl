# Shared set-up of the layout stages

foreach name {LEVEL BUILD_DIR BUILD_ROOT SDC THREADS PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    error "common.tcl: $name is not set"
  }
}
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_files [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ {typ_1p20V_25C typ_1p20V_25C}
} $corner]
set memories {256x64 256x16 64x64 256x32}
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}]
set flow_dir [file dirname [file normalize [info script]]]

# Signal routing of each level; TopMetal2 is the chip's
set routing_layers [dict get {l2trk_bank Metal2-Metal5 l2trk Metal2-TopMetal1} $level]
set_thread_count $::env(THREADS)

# Steps that the layout tool may add to, in a hook file of its own
proc after_wire_values {} {}
proc repair_settings {} {}
proc layout_trials {} { return 0 }
proc trial_begin {} {}
proc trial_undo {} {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Read the technology, cells, memories and hardened blocks
proc read_physical {} {
  global platform kit memories blocks
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${memory}_c2_bm_bist.lef
  }
  foreach block $blocks {
    read_lef $::env(BUILD_ROOT)/$block/abstract/$block.lef
  }
}

proc read_timing {} {
  global kit corner corner_files memories blocks
  lassign $corner_files cells macros
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${memory}_c2_bm_bist_$macros.lib
  }
  set view [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift" ? "shift_$corner" : $corner}]
  foreach block $blocks {
    read_liberty $::env(BUILD_ROOT)/$block/abstract/${block}_$view.lib
  }
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}
}

# Read the level's synthesized netlist with its constraints
proc load_netlist {} {
  global level platform
  read_physical
  read_timing
  read_verilog $::env(NETLIST)
  link_design $level
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  after_wire_values
  repair_settings
}

# Make routing tracks on the cells' grid
proc make_level_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  set_routing_layers -signal $::routing_layers
}

# Join the supply pins of cells and memories to VDD and VSS
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Read a saved stage with its constraints
proc load_stage {stage} {
  global build platform
  read_db $build/$stage.odb
  read_timing
  set ::clock_tree_built [expr {$stage ni {floorplan place}}]
  read_sdc $::env(SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  after_wire_values
  repair_settings
  set_routing_layers -signal $::routing_layers
}

# Read a saved stage timed in both modes at the slow and the fast corner
# Setup binds at the slow corner and hold at the fast one, and shift mode adds
# the hold checks of the scan paths.
proc load_stage_scenes {stage} {
  global build platform kit memories blocks
  read_db $build/$stage.odb
  set ::clock_tree_built [expr {$stage ni {floorplan place}}]
  set libraries {}
  foreach {name cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib]
    foreach memory $memories {
      lappend files $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${memory}_c2_bm_bist_$macros.lib
    }
    foreach block $blocks {
      lappend files $::env(BUILD_ROOT)/$block/abstract/${block}_$name.lib
    }
    foreach file $files {
      read_liberty $file
    }
    dict set libraries $name $files
  }
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}
  read_constraints
  foreach mode {func shift} {
    foreach name {slow fast} {
      define_scene ${name}_$mode -mode $mode -liberty [dict get $libraries $name]
    }
  }
  set_scene slow_func
  source $platform/setRC.tcl
  after_wire_values
  repair_settings
  set_routing_layers -signal $::routing_layers
}

# Slow every cell by the worst supply drop, for the repairs
# Sign-off also times setup and hold with each cell slowed by its own static
# drop, S x drop on top of the late derate, with S = 2.38 % a % at the slow
# corner. The repairs slow every cell of the level by the worst drop of its
# cells in the last drop map, as the table of drops gives it, so that no slack
# is left to the grid. Only the functional mode is derated, since shift has
# tens of nanoseconds to spare.
proc derate_for_supply_drop {} {
  set table $::flow_dir/supply_drops.tsv
  set drop {}
  set handle [open $table]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match level\t* $line]} {
      continue
    }
    set words [split $line \t]
    if {[llength $words] != 4 || ![string is double -strict [lindex $words 1]] || [lindex $words 1] < 0} {
      close $handle
      error "derate_for_supply_drop: $table cannot be read at: $line"
    }
    if {[lindex $words 0] eq $::level} {
      set drop [lindex $words 1]
    }
  }
  close $handle
  if {$drop eq ""} {
    error "derate_for_supply_drop: $table has no drop of $::level"
  }
  set scale [expr {1.0 + 2.38 * $drop / 100.0}]
  puts "derate_for_supply_drop: $::level at $drop % of the supply, late cell delays and checks times [format %.4f $scale]"
  set_mode func
  set_timing_derate -late -cell_delay [expr {1.05 * $scale}]
  set_timing_derate -late -cell_check $scale
}

# Repair setup, then hold
# The memories' data and address inputs take a larger hold margin, since
# their hold times grow most between the estimate and extraction. The top
# keeps 0.25 ns of setup in hand, because the flat run times paths from a
# bank's outputs up to 0.21 ns worse than the top's own view does: the view
# takes an ideal edge at the bank's clock pin.
proc repair_setup_and_hold {} {
  repair_timing -setup -setup_margin [dict get {l2trk_bank 0.0 l2trk 0.25} $::level]
  repair_timing -hold -hold_margin 0.1
  remove_unloaded_buffers
}

# Remove buffers and inverters whose output drives nothing
# The setup repair can leave a rebuffered copy without loads. Its net has no
# wire and so no parasitics, which the flat timing and view checks reject.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set unloaded {}
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
          if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            lappend unloaded [list $inst $net]
          }
        }
      }
    }
    if {[llength $unloaded] == 0} {
      break
    }
    foreach cell $unloaded {
      lassign $cell inst net
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "flow: removed $removed buffers and inverters without loads"
}

# Mark the spare flops do-not-touch, or free them
proc mark_spare_flops {mark} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
      $inst setDoNotTouch $mark
    }
  }
}

# Read the constraints of both modes, the functional mode last
proc read_constraints {} {
  foreach mode {shift func} {
    set_mode $mode
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(SDC)
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
}

# Earliest and latest core clock arrival at the sinks of the slow corner, and
# their spread, from a report of report_clock_latency
proc clock_figures {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set start [string first "Clock clk_core" $text]
  set text [string range $text $start [string first " skew" $text $start]]
  if {$start < 0 || ![regexp {([-\d.]+) +([-\d.]+) latency\n *([-\d.]+)} $text -> early late spread]} {
    error "clock_figures: no core clock latency in $report"
  }
  list latency_ns $early-$late skew_ns $spread
}

# Worst setup and hold slack, total negative setup slack and utilization
proc stage_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  list wns_ns [format %.3f [sta::worst_slack -max]] tns_ns [format %.3f [sta::total_negative_slack -max]] \
    hold_ns [format %.3f [sta::worst_slack -min]] utilization_pct [format %.1f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
}

# Save a stage as a database and a DEF
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# Print a stage's figures and add them to the level's record, with the
# seconds since the stage began
set stage_start [clock milliseconds]
proc record {stage args} {
  global build stage_start
  set seconds [format %.1f [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
  set line "$stage [join $args { }] seconds $seconds"
  puts "record: $line"
  set handle [open $build/figures.txt a]
  puts $handle $line
  close $handle
}

# Detailed route options of a stage, on the level's layers
proc detailed_route_options {stage} {
  global build routing_layers
  set layers [split $routing_layers -]
  list -output_drc $build/${stage}_drc.rpt -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1]
}

# Router violations and antennas of a routed stage, for its record
proc routing_figures {stage} {
  global build
  detailed_route -check_only -output_drc $build/${stage}_check.rpt
  set handle [open $build/${stage}_check.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  list router_violations $violations antennas [check_antennas -report_file $build/${stage}_antennas.rpt]
}
