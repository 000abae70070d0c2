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

# Write the mean of the sinks' early and late arrival, and each block's clock pin
set total 0.0
foreach pin $pins {
  set total [expr {$total + [get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / (2.0 * [llength $pins])}]
set handle [open $::env(CLOCK_FIGURE) w]
puts $handle [format "clk_core mean_ns %.4f sinks %d" $mean [llength $pins]]
puts [format "clock_figure: mean core clock arrival %.3f ns at %d sinks" $mean [llength $pins]]
foreach inst [expr {$blocks eq "" ? {} : [get_cells -filter "ref_name == $blocks"]}] {
  set pin [get_pins [get_full_name $inst]/clk_core]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  puts $handle [format "pin %s arrival_ns %.4f" [get_full_name $inst] $arrival]
  puts [format "clock_figure: %s/clk_core arrives at %.3f ns" [get_full_name $inst] $arrival]
}
close $handle
