# Flat timing across the hierarchy

foreach name {PDK_ROOT FLOW_HOME FLAT_STEP} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: FAIL $name is not set"
    exit 1
  }
}
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {256x64 256x16 64x64 256x32}
set bank l2trk_bank
set top l2trk
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}
set report_dir $build/flat
file mkdir $report_dir
set started [clock milliseconds]

proc seconds {} {
  format %.0f [expr {([clock milliseconds] - $::started) / 1000.0}]
}

proc fail {check message} {
  puts "$check: FAIL $message"
  exit 1
}

proc need_file {check path} {
  if {![file readable $path]} {
    fail $check "missing $path"
  }
}

# SPEF conversion, shared with the flow
source [file join [file dirname [info script]] .. flow spef.tcl]

# Extract one level, or take a newer sign-off run's parasitics
# The rules are nominal. Sign-off scales their capacitance by 1.12 for the slow
# corner and 0.88 for the fast one, and so does this copy.
if {$::env(FLAT_STEP) eq "extract"} {
  set level $::env(FLAT_LEVEL)
  set folder $build/$level/flat
  file mkdir $folder
  set def $build/$level/final.def
  need_file flat_extract $def
  set signoff $build/signoff/$level/parasitics
  set reuse 1
  foreach corner {slow fast} {
    if {![file readable $signoff/$corner.spef] || [file mtime $signoff/$corner.spef] < [file mtime $def]} {
      set reuse 0
    }
  }
  if {$reuse} {
    foreach corner {slow fast} {
      puts "flat_extract: taking $signoff/$corner.spef"
      if {[catch {convert_spef $signoff/$corner.spef $folder/$corner.spef 1.0} message]} {
        fail flat_extract $message
      }
    }
    puts "flat_extract: wrote $folder/slow.spef and fast.spef in [seconds] s"
    exit 0
  }

  set lefs [list $platform/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
  foreach memory $memories {
    lappend lefs $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${memory}_c2_bm_bist.lef
  }
  if {$level eq $top} {
    lappend lefs $build/$bank/abstract/$bank.lef
  }
  set rules $platform/rcx_patterns.rules
  foreach path [list {*}$lefs $rules] {
    need_file flat_extract $path
  }

  puts "flat_extract: reading $level"
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def

  puts "flat_extract: extracting $level"
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rules
  write_spef $folder/nominal.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[catch {convert_spef $folder/nominal.spef $folder/$corner.spef $scale} message]} {
      fail flat_extract $message
    }
  }
  file delete $folder/nominal.spef
  puts "flat_extract: wrote $folder/slow.spef and fast.spef in [seconds] s"
  exit 0
}

# Pick the mode, corner and views
foreach name {SIGNOFF_MODE CORNER} {
  if {![info exists ::env($name)]} {
    fail flat_timing "$name is not set"
  }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set checks [expr {[info exists ::env(FLAT_CHECKS)] ? $::env(FLAT_CHECKS) : "timing skew"}]
set scene ${mode}_$corner
if {![dict exists {slow 1 fast 1} $corner] || $mode ni {func shift}} {
  fail flat_timing "$scene is no mode and corner of the design"
}
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner] cell_corner memory_corner
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach memory $memories {
  lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${memory}_c2_bm_bist_$memory_corner.lib
}
set netlists [list $build/$bank/final.v $build/$top/final.v]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/$top.sdc"}]

set top_spef $build/$top/flat/$corner.spef
set bank_spef $build/$bank/flat/$corner.spef
foreach path [list {*}$libraries {*}$netlists $sdc $top_spef $bank_spef] {
  need_file flat_timing $path
}

# Read the libraries and both netlists
puts "flat_timing: $scene: reading libraries and netlists"
if {![read_timing_design $libraries $netlists $top]} {
  fail flat_timing "$scene: $top does not link"
}

# Read the parasitics, the top's and then each bank's under its instance
puts "flat_timing: $scene: reading $top_spef"
read_spef $top_spef
foreach instance $bank_instances {
  puts "flat_timing: $scene: reading $bank_spef for $instance"
  read_spef -path $instance $bank_spef
}

# Constrain as sign-off does
puts "flat_timing: $scene: reading $sdc"
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  fail flat_timing "$scene: $sdc: $message"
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
# An output pin on no net, such as an unused spare cell's, has no wire to
# annotate, so it is counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
  fail flat_timing "$scene: the parasitic annotation report was not understood"
}
set open_outputs 0
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] == 1 && [get_property $pin direction] eq "output" && [$pin net] eq "NULL"} {
    incr open_outputs
  }
}
set unannotated [expr {$unannotated - $open_outputs}]
puts "flat_timing: $scene: $unannotated drivers without parasitics, $open_outputs outputs on no net"

# Report the worst paths
if {"timing" in $checks} {
  puts "flat_timing: $scene: timing"
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail flat_timing "$scene: no constrained path (setup $setup, hold $hold)"
  }
  set report $report_dir/timing_$scene.rpt
  set handle [open $report w]
  puts $handle "Flat timing, $scene"
  puts $handle "Parasitics: $top_spef, $bank_spef under [join $bank_instances {, }]"
  puts $handle "Drivers without parasitics: $unannotated"
  puts $handle [format "Worst setup slack: %.3f ns" $setup]
  puts $handle [format "Worst hold slack: %.3f ns" $hold]
  puts $handle ""

  # Sort the worst endpoints by level
  # Each level's own sign-off times a path across a bank's edge only against
  # the port budgets, so these classes show what only a flat run sees.
  foreach {delay name} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst [dict create]
    foreach path $paths {
      set from [get_full_name [[[$path path] start_path] pin]]
      set to [get_full_name [$path pin]]
      set class [expr {[regexp {^u_bank\d/} $from] ? "bank" : "top"}]-to-[expr {[regexp {^u_bank\d/} $to] ? "bank" : "top"}]
      set slack [$path slack]
      if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $from $to]
      }
    }
    puts $handle "Worst $name slack by level, from the [llength $paths] worst endpoints:"
    foreach class [lsort [dict keys $worst]] {
      lassign [dict get $worst $class] slack from to
      puts $handle [format "  %-12s %7.3f ns  %s -> %s" $class [sta::time_sta_ui $slack] $from $to]
    }
    puts $handle ""
  }
  close $handle
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report

  set figures [format "%s setup %.3f ns hold %.3f ns (%s s)" $scene $setup $hold [seconds]]
  if {$unannotated > 0} {
    puts "flat_timing: FAIL $figures, $unannotated drivers without parasitics"
    set timing_failed 1
  } elseif {$setup < 0 || $hold < 0} {
    puts "flat_timing: FAIL $figures, see $report"
    set timing_failed 1
  } else {
    puts "flat_timing: PASS $figures"
  }
}

# Measure the skew in the same session
if {"skew" in $checks} {
  source [file join [file dirname [info script]] flat_skew.tcl]
}

if {[info exists timing_failed] || [info exists skew_failed]} {
  exit 1
}
exit 0
