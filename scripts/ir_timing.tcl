# Timing with the grid's static drop

source [file join [file dirname [info script]] .. flow spef.tcl]

foreach name {PDK_ROOT IR_LEVEL SIGNOFF_MODE CORNER} {
  if {![info exists ::env($name)]} {
    puts "ir_timing: FAIL $name is not set"
    exit 1
  }
}
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set report_dir [expr {[info exists ::env(IR_TIMING_DIR)] ? $::env(IR_TIMING_DIR) : "$build/ir_timing"}]
set step [expr {[info exists ::env(IR_STEP)] ? $::env(IR_STEP) : "check"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {256x64 256x16 64x64 256x32}
set bank l2trk_bank
set top l2trk
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}
set level $::env(IR_LEVEL)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set scene ${level}_${mode}_$corner
file mkdir $report_dir
set started [clock milliseconds]

proc seconds {} {
  format %.0f [expr {([clock milliseconds] - $::started) / 1000.0}]
}

proc fail {message} {
  puts "ir_timing: FAIL $::scene $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
}

if {$level ni [list $bank $top flat] || $mode ni {func shift} || ![dict exists {slow 1 fast 1} $corner]} {
  fail "is no level, mode and corner of the design"
}
if {$step ni {check paths}} {
  fail "IR_STEP $step is neither check nor paths"
}

# Delay sensitivity to the supply at each corner's voltage
# A drop of 1% of the supply slows a cell by this many percent.
set sensitivity [dict get {slow 2.38 fast 1.86} $corner]

# Pick the views of the level
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner] cell_corner memory_corner
set cell_library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
if {[info exists ::env(IR_CELL_LIBRARY)]} {
  set cell_library $::env(IR_CELL_LIBRARY)
}
set libraries [list $cell_library]
foreach memory $memories {
  lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${memory}_c2_bm_bist_$memory_corner.lib
}
switch $level {
  l2trk_bank {
    set design $bank
    set netlists [list $build/$bank/final.v]
    set parasitics [list {} $build/$bank/flat/$corner.spef]
  }
  l2trk {
    set design $top
    lappend libraries $build/$bank/abstract/${bank}_$corner.lib
    set netlists [list $build/$top/final.v]
    set parasitics [list {} $build/$top/flat/$corner.spef]
  }
  flat {
    set design $top
    set netlists [list $build/$bank/final.v $build/$top/final.v]
    set parasitics [list {} $build/$top/flat/$corner.spef]
    foreach instance $bank_instances {
      lappend parasitics $instance $build/$bank/flat/$corner.spef
    }
  }
}
set sdc constraints/$design.sdc
set drops_path [expr {[info exists ::env(IR_DROPS)] ? $::env(IR_DROPS) : "$build/flat/ir_drops.tsv"}]
foreach path [list {*}$libraries {*}$netlists {*}[dict values $parasitics] $sdc] {
  need_file $path
}
if {$step eq "check"} {
  need_file $drops_path
}

# Read the libraries, the netlists and the parasitics
puts "ir_timing: $scene: reading [file tail $cell_library] and the netlists"
if {![read_timing_design $libraries $netlists $design]} {
  fail "$design does not link"
}
foreach {instance spef} $parasitics {
  puts "ir_timing: $scene: reading $spef[expr {$instance eq {} ? {} : " for $instance"}]"
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Constrain as the flat checks do, and keep the derates that the constraints set
# Only global derates are read, because an instance derate set here replaces
# the global one of its instance.
puts "ir_timing: $scene: reading $sdc"
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set sdc_derates {}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  lappend ::sdc_derates $args
  sdc_set_timing_derate {*}$args
}
set sourced [catch {source $sdc} message]
rename set_timing_derate {}
rename sdc_set_timing_derate set_timing_derate
if {$sourced} {
  fail "$sdc: $message"
}
set base_derate [dict create cell_delay 1.0 cell_check 1.0]
foreach arguments $sdc_derates {
  set side [lsearch -all -inline $arguments -early]
  lappend side {*}[lsearch -all -inline $arguments -late]
  set type [lsearch -all -inline -regexp $arguments {^-(cell_delay|cell_check|net_delay)$}]
  set value [lsearch -all -inline -regexp $arguments {^[0-9.]+$}]
  if {[llength $arguments] != 3 || [llength $side] != 1 || [llength $type] != 1 || [llength $value] != 1} {
    fail "$sdc sets a derate this check does not read: set_timing_derate $arguments"
  }
  if {$side eq "-late" && $type in {-cell_delay -cell_check}} {
    dict set base_derate [string range $type 1 end] $value
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Check the annotation
# A bank input that reaches no cell has no net in the parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially} $annotation -> count names]} {
  fail "the parasitic annotation report was not understood"
}
set unannotated {}
foreach name $names {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $names] != $count} {
  fail "the parasitic annotation report lists [llength $names] of $count unannotated drivers"
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers without parasitics (first [lindex $unannotated 0])"
}

# Time without the drop
proc worst {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail "no constrained path (setup $setup, hold $hold)"
  }
  list $setup $hold
}
puts "ir_timing: $scene: timing without the drop"
lassign [worst] plain_setup plain_hold

# Write the worst paths with their stages, for the sensitivity of a library pair
# Listed paths are taken again through the same cells, so that another
# library times exactly the stages of the first.
if {$step eq "paths"} {
  set report $report_dir/paths_${scene}_[file rootname [file tail $cell_library]].rpt
  set fields {-format full_clock_expanded -fields {input_pins} -digits 4}
  set handle [open $report w]
  puts $handle "Paths of $scene with [file tail $cell_library]"
  close $handle
  proc path_point {name} {
    set point [get_pins -quiet $name]
    expr {[llength $point] ? $point : [get_ports $name]}
  }
  if {[info exists ::env(IR_PATH_LIST)]} {
    need_file $::env(IR_PATH_LIST)
    set handle [open $::env(IR_PATH_LIST)]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    foreach line $lines {
      set through [lassign $line delay from to]
      set points {}
      foreach {kind point} [list from $from to $to {*}[concat {*}[lmap pin $through { list through $pin }]]] {
        regexp {^(rise|fall):(.*)$} $point -> edge name
        lappend points -${edge}_$kind [expr {$kind eq "through" ? [get_pins $name] : [path_point $name]}]
      }
      report_checks -path_delay $delay {*}$points {*}$fields >> $report
    }
    puts "ir_timing: $scene: wrote [llength $lines] listed paths to $report"
  } else {
    set count [expr {[info exists ::env(IR_PATH_COUNT)] ? $::env(IR_PATH_COUNT) : 40}]
    foreach delay {max min} {
      report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint {*}$fields >> $report
    }
    puts "ir_timing: $scene: wrote the $count worst setup and hold paths to $report"
  }
  exit 0
}

# Keep each output's reference arrival
# A port budget counts from the late clock arrival at its reference register,
# both for an input's launch and for an output's capture. The drop would move
# an output's capture later, which no bound allows, so each output's slack is
# taken back by its reference's shift.
proc output_ends {delay} {
  set found {}
  foreach end [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_output_delay]} {
      dict set found [get_full_name [$end pin]] [list [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end target_clk_delay]]]
    }
  }
  return $found
}
set references [output_ends max]

# Read each instance's drop on both rails
# The bank alone takes each of its cells at the worst of its four placements,
# and the top takes a bank's view at the worst drop of that bank's cells.
puts "ir_timing: $scene: reading $drops_path"
set handle [open $drops_path]
set header [gets $handle]
if {$header ne "instance\tvdd_pct\tvss_pct"} {
  fail "$drops_path does not start with the instance, vdd_pct, vss_pct header"
}
set drops [dict create]
set placements [dict create]
set rows 0
while {[gets $handle line] >= 0} {
  incr rows
  set words [split $line \t]
  lassign $words name vdd vss
  if {[llength $words] != 3 || ![string is double -strict $vdd] || ![string is double -strict $vss] || $vdd < 0 || $vss < 0} {
    close $handle
    fail "$drops_path line [expr {$rows + 1}] cannot be read: [string range $line 0 120]"
  }
  set percent [expr {$vdd + $vss}]
  switch $level {
    l2trk_bank {
      if {![regexp {^(u_bank\d)/(.*)$} $name -> placement name]} continue
      dict incr placements $name
    }
    l2trk {
      regexp {^(u_bank\d)/} $name -> name
    }
  }
  if {![dict exists $drops $name] || [dict get $drops $name] < $percent} {
    dict set drops $name $percent
  }
}
close $handle
if {$rows == 0} {
  fail "$drops_path has no rows"
}

# Derate every cell that has an output by its own drop
# The late cell delays slow the data and the launch clock for setup and the
# capture clock for hold, and the late checks lengthen setup and recovery
# times. Early delays and hold times stay as they are.
set timed {}
set groups [dict create]
set missing {}
set worst_percent 0.0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  set master [get_property $instance ref_name]
  if {![dict exists $timed $master]} {
    dict set timed $master [expr {[llength [get_pins -quiet -of_objects $instance -filter "direction == output"]] > 0}]
  }
  if {![dict get $timed $master]} continue
  set name [get_full_name $instance]
  if {![dict exists $drops $name] || ($level eq $bank && [dict get $placements $name] != [llength $bank_instances])} {
    lappend missing $name
    continue
  }
  set percent [dict get $drops $name]
  set worst_percent [expr {max($worst_percent, $percent)}]
  dict lappend groups [format %.3f $percent] $instance
}
if {[llength $missing]} {
  fail "[llength $missing] cells have no drop in $drops_path (first [lindex $missing 0])"
}
if {![dict size $groups]} {
  fail "no cell of the netlist has a drop in $drops_path"
}
set cells 0
dict for {percent instances} $groups {
  set scale [expr {1.0 + $sensitivity * $percent / 100.0}]
  set_timing_derate -late -cell_delay [expr {[dict get $base_derate cell_delay] * $scale}] $instances
  set_timing_derate -late -cell_check [expr {[dict get $base_derate cell_check] * $scale}] $instances
  incr cells [llength $instances]
}
set worst_scale [expr {$sensitivity * $worst_percent}]
puts [format "ir_timing: %s: %d cells derated, worst drop %.3f %% of the supply, %.2f %% on top of the %.2f late derate" \
  $scene $cells $worst_percent $worst_scale [dict get $base_derate cell_delay]]

# Time with the drop
puts "ir_timing: $scene: timing with the drop"
lassign [worst] setup hold

# Take each output's slack back by its reference's shift
set outputs {}
set shifts {}
set failing {setup 0 hold 0}
foreach {kind delay} {setup max hold min} {
  dict for {port figures} [output_ends $delay] {
    lassign $figures slack reference
    if {$kind eq "setup"} {
      if {![dict exists $references $port]} {
        fail "output $port has no reference arrival without the drop"
      }
      dict set shifts $port [expr {$reference - [lindex [dict get $references $port] 1]}]
    }
    if {![dict exists $shifts $port]} {
      fail "output $port has a hold budget but no setup budget"
    }
    set slack [expr {$slack - [dict get $shifts $port]}]
    if {$slack < 0} {
      dict incr failing $kind
    }
    if {![dict exists $outputs $kind] || $slack < [lindex [dict get $outputs $kind] 0]} {
      dict set outputs $kind [list $slack $port [dict get $shifts $port]]
    }
    set $kind [expr {min([set $kind], $slack)}]
  }

  # Count the other failing endpoints
  foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$end is_output_delay]} {
      dict incr failing $kind
    }
  }
}
set report $report_dir/$scene.rpt
set handle [open $report w]
puts $handle "Timing with the grid's static drop, $scene"
puts $handle "Drops: $drops_path, sensitivity $sensitivity % a %"
puts $handle [format "Worst drop %.3f %% of the supply, late cell derate up to %.4f" $worst_percent \
  [expr {[dict get $base_derate cell_delay] * (1.0 + $worst_scale / 100.0)}]]
puts $handle [format "Worst setup slack: %.3f ns, %.3f ns without the drop, %d endpoints failing" $setup $plain_setup [dict get $failing setup]]
puts $handle [format "Worst hold slack: %.3f ns, %.3f ns without the drop, %d endpoints failing" $hold $plain_hold [dict get $failing hold]]
dict for {kind figures} $outputs {
  lassign $figures slack port shift
  puts $handle [format "Worst output %s slack: %.3f ns at %s, its reference %.3f ns later with the drop and taken back" \
    $kind $slack $port $shift]
}
puts $handle "Output paths below show the required time before the reference shift is taken back."
puts $handle ""
close $handle
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -fields {input_pins} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -fields {input_pins} -digits 3 >> $report

set figures [format "%s setup %.3f ns hold %.3f ns with the drop, %.3f and %.3f ns without, %d and %d endpoints failing (%s s)" \
  $scene $setup $hold $plain_setup $plain_hold [dict get $failing setup] [dict get $failing hold] [seconds]]
if {$setup < 0 || $hold < 0} {
  puts "ir_timing: FAIL $figures, see $report"
  exit 1
}
puts "ir_timing: PASS $figures"
exit 0
