# Core clock arrival figures at the slow corner

foreach name {LEVEL NETLIST SLOW_SPEF SDC CLOCK_FIGURE PDK_ROOT} {
  if {![info exists ::env($name)]} {
    error "clock_figure: $name is not set"
  }
}
set level $::env(LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}]

# Read the routed level from its netlist
# Names in the flat layout keep their slashes, and only a session linked from
# the netlist matches all of them to the converted parasitics, as the flat
# checks do.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {256x64 256x16 64x64 256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${memory}_c2_bm_bist_slow_1p08V_125C.lib
}
foreach block $blocks {
  read_liberty $::env(BUILD_ROOT)/$block/abstract/${block}_slow.lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SLOW_SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Collect the core clock sinks
# Sinks are the flops, less the clock gates, and the memories' clock pins, as
# the flat skew check takes them.
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"clk_core" in $clocks && ![string match *lgcp* [get_property [$pin instance] ref_name]]} {
    lappend pins $pin
  }
}
foreach memory [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set pin [get_pins [get_full_name $memory]/A_CLK]
  if {"clk_core" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  error "clock_figure: no core clock sink"
}

# Sum up the sinks' arrivals, derated as the flat skew check takes them
proc sink_figures {pins} {
  set total 0.0
  set early 1e9
  set late -1e9
  foreach pin $pins {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    set total [expr {$total + $min + $max}]
    set early [expr {min($early, $min)}]
    set late [expr {max($late, $max)}]
  }
  list [expr {$total / (2.0 * [llength $pins])}] $early $late
}

# Write the sinks' mean, earliest and latest arrival
lassign [sink_figures $pins] mean early late
set handle [open $::env(CLOCK_FIGURE) w]
puts $handle [format "clk_core mean_ns %.4f sinks %d" $mean [llength $pins]]
puts $handle [format "clk_core input_slew_ns 0.000 mean_ns %.4f early_ns %.4f late_ns %.4f" $mean $early $late]
puts [format "clock_figure: mean core clock arrival %.3f ns at %d sinks" $mean [llength $pins]]

# Time a block again with a slow edge at its clock port
# The views are timed with an ideal edge at the port, but at the top a leaf
# buffer drives the port with a transition of about 0.1 ns, which delays every
# sink of the block by about half of that. The top's balance interpolates.
if {$blocks eq ""} {
  set_input_transition 0.1 [get_ports clk_core]
  lassign [sink_figures $pins] mean early late
  puts $handle [format "clk_core input_slew_ns 0.100 mean_ns %.4f early_ns %.4f late_ns %.4f" $mean $early $late]
  puts [format "clock_figure: mean core clock arrival %.3f ns with a 0.1 ns edge at the port" $mean]
}

# Write each block's clock pin and each of the level's own sinks
foreach inst [expr {$blocks eq "" ? {} : [get_cells -filter "ref_name == $blocks"]}] {
  set pin [get_pins [get_full_name $inst]/clk_core]
  set min [get_property $pin arrival_min_rise]
  set max [get_property $pin arrival_max_rise]
  puts $handle [format "pin %s arrival_ns %.4f early_ns %.4f late_ns %.4f slew_ns %.4f" [get_full_name $inst] \
    [expr {($min + $max) / 2.0}] $min $max [get_property $pin slew_max_rise]]
  puts [format "clock_figure: %s/clk_core arrives at %.3f ns" [get_full_name $inst] [expr {($min + $max) / 2.0}]]
}
if {$blocks ne ""} {
  foreach pin $pins {
    puts $handle [format "sink %s early_ns %.4f late_ns %.4f slew_ns %.4f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}
close $handle
