# Flat skew of the core clock

set skew_limit 0.6
set window 0.25
set core_clock clk_core
if {[llength [get_clocks -quiet $core_clock]] != 1} {
  fail flat_skew "$scene: no clock $core_clock"
}

# Collect the sinks: flop clock pins and both SRAM clock pins
# Clock gates are no sinks of the tree, so they are left out.
puts "flat_skew: $scene: collecting the $core_clock sinks"
set candidates {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match *lgcp* [get_property [$pin instance] ref_name]]} {
    dict set candidates [get_full_name $pin] $pin
  }
}
foreach memory [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach name {A_CLK A_BIST_CLK} {
    set pin [get_pins -quiet [get_full_name $memory]/$name]
    if {[llength $pin] == 1} {
      dict set candidates [get_full_name $pin] $pin
    }
  }
}

# Take each sink's early and late arrival, derated
set sinks {}
set other 0
set unclocked {}
dict for {name pin} $candidates {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {$clocks eq ""} {
    lappend unclocked $name
    continue
  }
  if {$core_clock ni $clocks} {
    incr other
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    lappend unclocked $name
    continue
  }
  set level [expr {[regexp {^(u_bank\d)/} $name -> instance] ? $instance : "top"}]
  lappend sinks [list $name $level $early $late [expr {($early + $late) / 2.0}]]
}
if {[llength $sinks] == 0} {
  fail flat_skew "$scene: no $core_clock sink has an arrival"
}

# Find the root's common path
# Every pair of sinks shares the path from the port to the first branch, so
# its own early-late difference cancels. Each sink's early arrival is moved
# up and its late arrival down by half of it.
set root [get_ports $core_clock]
set root_name $core_clock
set credit 0.0
while {1} {
  set net [expr {$root_name eq $core_clock ? [get_nets -quiet $core_clock] : [get_nets -quiet -of_objects $root]}]
  if {[llength $net] != 1} break
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input" && ![get_property [$pin instance] is_hierarchical]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1} break
  set outputs [get_pins -quiet -of_objects [[lindex $loads 0] instance] -filter "direction == output"]
  if {[llength $outputs] != 1} break
  set root [lindex $outputs 0]
  set root_name [get_full_name $root]
  set credit [expr {[get_property $root arrival_max_rise] - [get_property $root arrival_min_rise]}]
}
set raw_sinks $sinks
set sinks [lmap sink $raw_sinks {
  lassign $sink name level early late mid
  list $name $level [expr {$early + $credit / 2}] [expr {$late - $credit / 2}] $mid
}]

# Compare every sink with the target
set count [llength $sinks]
set total 0.0
foreach sink $sinks {
  set total [expr {$total + [lindex $sink 4]}]
}
set target [expr {$total / $count}]
set earliest [lindex [lsort -real -index 2 $sinks] 0]
set latest [lindex [lsort -real -index 3 $sinks] end]
set by_mid [lsort -real -index 4 $sinks]
set spread [expr {[lindex $by_mid end 4] - [lindex $by_mid 0 4]}]
set skew [expr {[lindex $latest 3] - [lindex $earliest 2]}]
set offsets {}
foreach sink $sinks {
  lassign $sink name level early late
  lappend offsets [list $name $level [expr {$late - $target}] [expr {$target - $early}] $early $late]
}
set late_side [lsort -real -decreasing -index 2 $offsets]
set early_side [lsort -real -decreasing -index 3 $offsets]
set worst_late [lindex $late_side 0 2]
set worst_early [lindex $early_side 0 3]
set raw_early [tcl::mathfunc::min {*}[lmap sink $raw_sinks { lindex $sink 2 }]]
set raw_late [tcl::mathfunc::max {*}[lmap sink $raw_sinks { lindex $sink 3 }]]
set outside 0
foreach offset $offsets {
  if {[lindex $offset 2] > $window || [lindex $offset 3] > $window} {
    incr outside
  }
}

# Write the report
set report $report_dir/skew_$scene.rpt
set handle [open $report w]
puts $handle "Flat skew of $core_clock, $scene, with the SDC's derates and the credit of the root's common path"
puts $handle ""
puts $handle [format "Sinks: %d (%d on other clocks, %d without a clock)" $count $other [llength $unclocked]]
puts $handle [format "Target, mean of the sinks' midpoints: %.3f ns" $target]
puts $handle [format "Midpoint spread: %.3f ns" $spread]
puts $handle [format "Common-path credit at %s: %.3f ns" $root_name $credit]
puts $handle [format "Earliest early arrival: %.3f ns, %.3f ns with the credit, at %s" $raw_early [lindex $earliest 2] [lindex $earliest 0]]
puts $handle [format "Latest late arrival: %.3f ns, %.3f ns with the credit, at %s" $raw_late [lindex $latest 3] [lindex $latest 0]]
puts $handle [format "Skew, latest late less earliest early: %.3f ns, %.3f ns without the credit (limit %.2f)" $skew [expr {$raw_late - $raw_early}] $skew_limit]
puts $handle [format "Worst offset from the target: late +%.3f ns, early -%.3f ns (limit %.2f)" $worst_late $worst_early $window]
puts $handle [format "Worst offset without the credit: late +%.3f ns, early -%.3f ns" [expr {$raw_late - $target}] [expr {$target - $raw_early}]]
puts $handle "Sinks outside the window: $outside"
puts $handle ""
puts $handle [format "%-8s %6s %8s %8s %8s %8s" Level Sinks Early Late Mean Spread]
foreach level [list top {*}$bank_instances] {
  set group [lsearch -all -inline -index 1 -exact $sinks $level]
  if {![llength $group]} continue
  set mids [lmap sink $group { lindex $sink 4 }]
  puts $handle [format "%-8s %6d %8.3f %8.3f %8.3f %8.3f" $level [llength $group] \
    [tcl::mathfunc::min {*}[lmap sink $group { lindex $sink 2 }]] \
    [tcl::mathfunc::max {*}[lmap sink $group { lindex $sink 3 }]] \
    [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] \
    [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]]
}
foreach {title side column} {"Latest sinks" late_side 2 "Earliest sinks" early_side 3} {
  puts $handle ""
  puts $handle "$title (offset from the target, early and late with the credit):"
  foreach offset [lrange [set $side] 0 9] {
    lassign $offset name level after before early late
    puts $handle [format "  %+7.3f %7.3f %7.3f  %s" [expr {$column == 2 ? $after : -$before}] $early $late $name]
  }
}
if {[llength $unclocked]} {
  puts $handle ""
  puts $handle "Sinks without a clock:"
  foreach name [lrange $unclocked 0 19] {
    puts $handle "  $name"
  }
}
close $handle

# Judge the window and the skew
set figures [format "%s target %.3f ns, spread %.3f ns, skew %.3f ns, offsets +%.3f/-%.3f ns, %d sinks (%s s)" \
  $scene $target $spread $skew $worst_late $worst_early $count [seconds]]
if {$skew > $skew_limit || $outside > 0} {
  puts "flat_skew: FAIL $figures, $outside outside the window, see $report"
  set skew_failed 1
} else {
  puts "flat_skew: PASS $figures"
}
