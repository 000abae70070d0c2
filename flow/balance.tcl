# Bank clock balance on extracted wires

source [file join [file dirname [info script]] common.tcl]
load_stage route
set_propagated_clock [all_clocks]

# Read the clock figures
# The timing views give the tree only the bank's earliest and latest sink,
# without derates, so the tree leaves the banks' sinks early against the
# top's. The bank's flow records the mean of its sinks, and the routed top's
# figures give the top's mean and the arrival at each bank's clock pin, all on
# the slow corner's extraction.
proc read_figures {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {clk_core mean_ns ([\d.]+)} $text -> mean]} {
    error "balance: no mean in $path"
  }
  set pins [dict create]
  foreach {line name arrival} [regexp -all -inline -line {^pin (\S+) arrival_ns ([\d.]+)$} $text] {
    dict set pins $name $arrival
  }
  list $mean $pins
}
lassign [read_figures $::env(TOP_CLOCK_FIGURE)] target pin_arrival
set insertion [dict create]
foreach block $blocks {
  dict set insertion $block [lindex [read_figures $::env(BUILD_ROOT)/$block/abstract/${block}_clock.txt] 0]
}
puts [format "balance: top sinks' mean arrival %.3f ns" $target]
estimate_parasitics -placement

# Buffer a bank's clock pin, or take that buffer out again
proc add_clock_buffer {name cell} {
  set pin [get_pins $name/clk_core]
  set feed [get_full_name [get_nets -of_objects $pin]]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ${name}_clock_balance -net_name ${name}_clock_balance]
  list [get_full_name $buffer] $feed [get_full_name [get_nets -of_objects $pin]]
}
proc remove_clock_buffer {name buffer feed} {
  set block [ord::get_db_block]
  set instance [$block findInst $buffer]
  set output [[$instance findITerm X] getNet]
  set pin [[$block findInst $name] findITerm clk_core]
  $pin disconnect
  $pin connect [$block findNet $feed]
  odb::dbInst_destroy $instance
  odb::dbNet_destroy $output
}
proc bank_arrival {name mean} {
  set pin [get_pins $name/clk_core]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 + $mean}
}

# Delay each bank's clock pin towards the target
# Each round tries every buffer size and keeps the one that brings the bank
# nearest the target, or none if none brings it nearer. A buffer is judged by
# the step that it adds to the arrival on estimated wires.
set cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set banks [lmap inst [get_cells -filter "ref_name == $blocks"] { get_full_name $inst }]
set start [dict create]
foreach name $banks {
  if {![dict exists $pin_arrival $name]} {
    error "balance: no clock pin arrival of $name"
  }
  dict set start $name [expr {[dict get $pin_arrival $name] + [dict get $insertion [get_property [get_cells $name] ref_name]]}]
}
global_route -start_incremental
set touched {}
foreach name $banks {
  set mean [dict get $insertion [get_property [get_cells $name] ref_name]]
  set arrival [dict get $start $name]
  set kept {}
  while {$arrival < $target} {
    set best ""
    set best_step 0.0
    set best_error [expr {$target - $arrival}]
    foreach cell $cells {
      set before [bank_arrival $name $mean]
      lassign [add_clock_buffer $name $cell] buffer feed
      set step [expr {[bank_arrival $name $mean] - $before}]
      remove_clock_buffer $name $buffer $feed
      if {abs($arrival + $step - $target) < $best_error} {
        set best $cell
        set best_step $step
        set best_error [expr {abs($arrival + $step - $target)}]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign [add_clock_buffer $name $best] buffer feed net
    lappend touched $feed $net
    lappend kept $best
    set arrival [expr {$arrival + $best_step}]
  }
  puts [format "balance: %s mean sink arrival %.3f ns, %.3f ns with {%s} (target %.3f)" $name [dict get $start $name] $arrival $kept $target]
  record balance_$name start_ns [format %.3f [dict get $start $name]] end_ns [format %.3f $arrival] buffers [llength $kept]
}

# Route the changed clock nets again
detailed_placement
check_placement
set block [ord::get_db_block]
foreach name [lsort -unique $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Route again even when no buffer was kept
# Each trial buffer takes the detailed wires off the bank's clock net, and
# removing it does not bring them back.
detailed_route {*}[detailed_route_options balance]

# Report
set routing [routing_figures balance]
estimate_parasitics -global_routing
record balance {*}[stage_figures] {*}$routing
save_stage balance
