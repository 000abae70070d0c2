# Core clock balance on extracted wires

source [file join [file dirname [info script]] common.tcl]
load_stage route
set_propagated_clock [all_clocks]

# Read the bank's clock figures
# The tree builder sees each bank as one sink with the views' insertion, taken
# with an ideal edge at the bank's port, so it leaves the banks' sinks apart
# from each other and from the top's. The bank's figures give its sinks'
# arrivals with an ideal and a 0.1 ns edge at the port, on the slow corner's
# extraction and derated as the flat skew check takes them.
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}
set figure_line {^clk_core input_slew_ns ([\d.]+) mean_ns ([\d.]+) early_ns ([\d.]+) late_ns ([\d.]+)$}
set insertion [dict create]
foreach block $blocks {
  set path $::env(BUILD_ROOT)/$block/abstract/${block}_clock.txt
  set text [read_text $path]
  set edges [regexp -all -inline -line $figure_line $text]
  if {[llength $edges] != 10 || ![regexp -line {^clk_core mean_ns [\d.]+ sinks (\d+)$} $text -> count]} {
    error "balance: $path does not give the sinks at two edges"
  }
  dict set insertion $block [list $count {*}[lrange $edges 1 4] {*}[lrange $edges 6 9]]
}
set banks [lmap inst [get_cells -filter "ref_name == $blocks"] { get_full_name $inst }]

# Read the figures of a routed top
# They give each bank's clock pin with its edge and each of the top's own
# sinks, on the same extraction.
proc read_top_figure {path} {
  set text [read_text $path]
  set pins [dict create]
  foreach {line name mid early late slew} [regexp -all -inline -line {^pin (\S+) arrival_ns ([\d.]+) early_ns ([\d.]+) late_ns ([\d.]+) slew_ns ([\d.]+)$} $text] {
    dict set pins $name [list $mid $early $late $slew]
  }
  set sinks [dict create]
  foreach {line name early late slew} [regexp -all -inline -line {^sink (\S+) early_ns ([-\d.]+) late_ns ([-\d.]+) slew_ns ([\d.]+)$} $text] {
    if {![regexp {^(u_bank\d+)/clk_core$} $name -> bank] || ![dict exists $pins $bank]} {
      dict set sinks $name [list $early $late $slew]
    }
  }
  foreach name $::banks {
    if {![dict exists $pins $name]} {
      error "balance: no clock pin figures of $name in $path"
    }
  }
  if {[dict size $sinks] == 0} {
    error "balance: no sink figures in $path"
  }
  dict create pins $pins sinks $sinks
}

# A bank's sinks for an edge at its port, between the two edges timed
proc bank_sinks {name slew} {
  lassign [dict get $::insertion [get_property [get_cells $name] ref_name]] count slew0 mean0 early0 late0 slew1 mean1 early1 late1
  set f [expr {($slew - $slew0) / ($slew1 - $slew0)}]
  list $count [expr {$mean0 + $f * ($mean1 - $mean0)}] [expr {$early0 + $f * ($early1 - $early0)}] [expr {$late0 + $f * ($late1 - $late0)}]
}

# Worst offset from the sinks' mean, as the flat skew check measures it
# Returns the offset, the groups nearest to it on either side (a top sink or a
# bank each), the target and the slowest clock edge.
proc worst_offset {figure} {
  set total 0.0
  set count 0
  set groups {}
  set edge 0.0
  dict for {name figures} [dict get $figure sinks] {
    lassign $figures early late slew
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
    lappend groups [list $name $early $late]
    set edge [expr {max($edge, $slew)}]
  }
  foreach name $::banks {
    lassign [dict get $figure pins $name] mid early late slew
    lassign [bank_sinks $name $slew] sinks mean first last
    set total [expr {$total + $sinks * ($mid + $mean)}]
    incr count $sinks
    lappend groups [list $name [expr {$early + $first}] [expr {$late + $last}]]
    set edge [expr {max($edge, $slew)}]
  }
  set target [expr {$total / $count}]
  set offsets {}
  foreach group $groups {
    lassign $group name early late
    lappend offsets [list $name early [expr {$target - $early}]] [list $name late [expr {$late - $target}]]
  }
  set offsets [lsort -real -decreasing -index 2 $offsets]
  set nearest [concat [lrange [lsearch -all -inline -index 1 $offsets early] 0 7] [lrange [lsearch -all -inline -index 1 $offsets late] 0 7]]
  list [lindex $offsets 0 2] $nearest $target $edge
}

# Extract and time trial layouts side by side
# Each trial's DEF is extracted and timed as the routed top was, one session
# each, and its figures are read back.
set trial_dir $build/balance_trials
file delete -force $trial_dir
file mkdir $trial_dir
proc measure_layouts {names} {
  global trial_dir flow_dir
  set sessions [expr {max(1, $::env(THREADS))}]
  set figures [dict create]
  for {set first 0} {$first < [llength $names]} {incr first $sessions} {
    set script ""
    foreach name [lrange $names $first [expr {$first + $sessions - 1}]] {
      set base $trial_dir/$name
      append script "( env -u LAYOUT_HOOKS THREADS=1 DEF=$base.def SLOW_SPEF=$base.spef NETLIST=$base.v" \
        " openroad -no_init -exit -threads 1 $flow_dir/slow_parasitics.tcl > $base.log 2>&1 &&" \
        " env -u LAYOUT_HOOKS NETLIST=$base.v SLOW_SPEF=$base.spef CLOCK_FIGURE=$base.txt" \
        " sta -no_init -exit $flow_dir/clock_figure.tcl >> $base.log 2>&1 ) &\n"
    }
    append script "wait\n"
    exec bash -c $script
    foreach name [lrange $names $first [expr {$first + $sessions - 1}]] {
      if {![file exists $trial_dir/$name.txt]} {
        error "balance: trial $name was not timed, see $trial_dir/$name.log"
      }
      dict set figures $name [read_top_figure $trial_dir/$name.txt]
      file delete $trial_dir/$name.spef $trial_dir/$name.v $trial_dir/$name.def
    }
  }
  return $figures
}

# Clock buffers and inverters near the banks
proc clock_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1 || ![regexp {^sg13g2_(buf|inv)_\d+$} [get_property [$driver instance] ref_name]]} {
    return ""
  }
  return [$driver instance]
}
proc input_pin {inst} {
  get_pins -of_objects $inst -filter "direction == input"
}
proc output_loads {inst} {
  get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] -filter "direction == input"
}

# Resizes of a clock cell one step up or down
set sizes {1 2 4 8 16}
proc resizes {inst directions} {
  regexp {^sg13g2_(buf|inv)_(\d+)$} [get_property $inst ref_name] -> kind size
  set index [lsearch $::sizes $size]
  set changes {}
  foreach direction $directions {
    set next [expr {$index + $direction}]
    if {$next >= 1 && $next < [llength $::sizes]} {
      lappend changes [list resize [get_full_name $inst] sg13g2_${kind}_[lindex $::sizes $next]]
    }
  }
  return $changes
}

# Changes worth a trial
# The banks' leaf buffers, the buffers that feed them and the other branches
# of those are resized a step, and the feeding buffers moved along the
# banks' row, since a long wire into one leaf makes its banks late. Leaves
# of the top's sinks nearest the window are resized towards the target.
proc candidates {nearest} {
  set changes {}
  set leaves {}
  foreach name $::banks {
    set leaf [clock_driver [get_pins $name/clk_core]]
    if {$leaf ne ""} {
      lappend leaves [get_full_name $leaf]
    }
  }
  set leaves [lsort -unique $leaves]
  set parents {}
  foreach name $leaves {
    lappend changes {*}[resizes [get_cells $name] {-1 1}]
    set parent [clock_driver [input_pin [get_cells $name]]]
    if {$parent ne ""} {
      lappend parents [get_full_name $parent]
    }
  }
  foreach name [lsort -unique $parents] {
    set parent [get_cells $name]
    lappend changes {*}[resizes $parent {-1 1}]
    foreach dx {-400 -200 200 400} {
      lappend changes [list move $name $dx]
    }
    foreach load [output_loads $parent] {
      set branch [$load instance]
      if {[get_full_name $branch] ni $leaves && [regexp {^sg13g2_(buf|inv)_\d+$} [get_property $branch ref_name]]} {
        lappend changes {*}[resizes $branch {-1 1}]
      }
    }
  }
  set top_leaves 0
  foreach group $nearest {
    lassign $group name side
    if {$name in $::banks || $top_leaves >= 4} continue
    set leaf [clock_driver [get_pins $name]]
    if {$leaf ne ""} {
      set before [llength $changes]
      lappend changes {*}[resizes $leaf [expr {$side eq "early" ? -1 : 1}]]
      if {[llength $changes] > $before} {
        incr top_leaves
      }
    }
  }
  lsort -unique $changes
}

# Make a change and route the nets that it touched
proc make_change {change} {
  lassign $change kind name value
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set places [dict create]
  foreach other [$block getInsts] {
    dict set places [$other getName] [$other getLocation]
  }
  global_route -start_incremental
  if {$kind eq "resize"} {
    replace_cell [get_cells $name] $value
  } else {
    lassign [$inst getLocation] x y
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x + round($value * [$block getDbUnitsPerMicron])))}]
    $inst setLocation $x $y
  }
  detailed_placement
  set nets {}
  foreach other [$block getInsts] {
    set other_name [$other getName]
    if {$other_name eq $name || ![dict exists $places $other_name] || [dict get $places $other_name] ne [$other getLocation]} {
      foreach iterm [$other getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}[detailed_route_options balance]
}

# Take the change that narrows the window most, until none does
# Each change is tried on the routed top and taken back, and every trial is
# extracted and timed. A change that gives a clock edge over 0.15 ns is
# refused, since sign-off allows 150 ps at the typical corner.
set figure [read_top_figure $::env(TOP_CLOCK_FIGURE)]
lassign [worst_offset $figure] offset nearest target
set start_offset $offset
puts [format "balance: worst offset %.3f ns from the target %.3f ns" $offset $target]
set made {}
if {![layout_trials]} {
  puts "balance: the layout tool takes no trials back, so the tree stays as built"
}
for {set round 1} {$round <= 6 && [layout_trials]} {incr round} {
  set changes [candidates $nearest]
  set names {}
  set index 0
  foreach change $changes {
    set name round${round}_[incr index]
    trial_begin
    make_change $change
    write_def $trial_dir/$name.def
    trial_undo
    lappend names $name
  }
  set figures [measure_layouts $names]
  set best ""
  set best_offset [expr {$offset - 0.002}]
  foreach name $names change $changes {
    lassign [worst_offset [dict get $figures $name]] trial_offset - - edge
    puts [format "balance: round %d trial %s: worst offset %.3f ns, slowest edge %.3f ns" $round $change $trial_offset $edge]
    if {$edge <= 0.15 && $trial_offset < $best_offset} {
      set best $change
      set best_offset $trial_offset
      set best_name $name
    }
  }
  if {$best eq ""} {
    break
  }
  make_change $best
  lappend made $best
  set figure [dict get $figures $best_name]
  lassign [worst_offset $figure] offset nearest target
  puts [format "balance: round %d takes %s: worst offset %.3f ns from the target %.3f ns" $round $best $offset $target]
  record balance_round$round change [join $best :] offset_ns [format %.3f $offset]
}
foreach name $banks {
  lassign [dict get $figure pins $name] mid early late slew
  lassign [bank_sinks $name $slew] sinks mean
  record balance_$name pin_ns [format %.3f $mid] sinks_ns [format %.3f [expr {$mid + $mean}]]
}
record balance_offset start_ns [format %.3f $start_offset] end_ns [format %.3f $offset] changes [llength $made]

# Report
set routing [routing_figures balance]
estimate_parasitics -global_routing
record balance {*}[stage_figures] {*}$routing
save_stage balance
