# Timing view read as the chip would

foreach name {VIEW_LIB VIEW_CELLS VIEW_SDC VIEW_NETLIST VIEW_LEVEL WORK} {
  if {![info exists ::env($name)]} {
    puts "check_views: FAIL $name is not set"
    exit 1
  }
}
set level $::env(VIEW_LEVEL)
set library $::env(VIEW_LIB)
set tag [file rootname [file tail $library]]

proc fail {message} {
  puts "check_views: FAIL $::tag: $message"
  exit 1
}

foreach file [list $library $::env(VIEW_CELLS) $::env(VIEW_SDC) $::env(VIEW_NETLIST)] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}

# Read the view beside the kit's cells, which drive the ports
read_liberty $::env(VIEW_CELLS)
if {[catch {read_liberty $library} message]} {
  fail "read_liberty: $message"
}
set cells [get_lib_cells -quiet */$level]
if {[llength $cells] != 1} {
  fail "$library holds no cell $level"
}
set handle [open $library]
set text [read $handle]
close $handle

# Take the level's ports from its netlist
set handle [open $::env(VIEW_NETLIST)]
set netlist [read $handle]
close $handle
if {![regexp "(^|\n)module $level \\(" $netlist]} {
  fail "no module $level in $::env(VIEW_NETLIST)"
}
set ports {}
set bits {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $netlist] {
  if {$name in {VDD VSS}} {
    continue
  }
  lappend ports [list $direction [string trim $range] $name]
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  } else {
    lappend bits $name
  }
}
if {![llength $ports]} {
  fail "no ports in $::env(VIEW_NETLIST)"
}

# Compare the view's pins with the ports
set pins {}
foreach pin [get_lib_pins -quiet [get_name $cells]/*] {
  if {![$pin is_bus] && [get_property $pin direction] ni {power ground}} {
    lappend pins [get_name $pin]
  }
}
foreach pin [get_lib_pins -quiet [get_name $cells]/*\[*\]] {
  lappend pins [get_name $pin]
}
set pins [lsort -unique $pins]
set missing [lmap bit $bits { expr {$bit in $pins ? [continue] : $bit} }]
set extra [lmap pin $pins { expr {$pin in $bits ? [continue] : $pin} }]
if {[llength $missing] || [llength $extra]} {
  fail "pins differ from the netlist's ports: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
}
puts "check_views: $tag: [llength $pins] pins, the netlist's [llength $bits] port bits"

# Check the view's contents: supplies, area, pin loads, checks and clock insertion
foreach {pattern what} {
  {pg_pin\s*\(\s*"?VDD"?\s*\)[^\}]*pg_type\s*:\s*primary_power} "the VDD supply pin"
  {pg_pin\s*\(\s*"?VSS"?\s*\)[^\}]*pg_type\s*:\s*primary_ground} "the VSS supply pin"
  {\n\s*area\s*:\s*[1-9]} "an area"
} {
  if {![regexp $pattern $text]} {
    fail "no $what"
  }
}
set counts {}
foreach kind {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} {
  dict set counts $kind [regexp -all "timing_type : $kind;" $text]
}
set unloaded [regexp -all {\n\s*pin\s*\("[^"]+"\)\s*\{\s*\n\s*direction\s*:\s*input;\s*\n(?!\s*(clock\s*:\s*true;\s*\n\s*)?capacitance)} $text]
if {$unloaded} {
  fail "$unloaded inputs have no capacitance"
}
regexp {\n\s*area\s*:\s*([\d.]+)} $text -> area
puts "check_views: $tag: area $area, arcs [join [lmap {kind count} $counts { string cat "$kind $count" }] {, }]"
foreach kind {setup_rising hold_rising rising_edge} {
  if {[dict get $counts $kind] == 0} {
    fail "no $kind arc"
  }
}

# Instantiate the level in a wrapper, as the chip does
set wrapper $::env(WORK)/${tag}_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${level}_chip ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $handle "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
}
puts $handle "  $level u_$level ([join [lmap port $ports { string cat "." [lindex $port 2] "(" [lindex $port 2] ")" }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
if {![link_design ${level}_chip]} {
  fail "the wrapper does not link"
}

# Constrain the ports by the level's own constraints
# Port budgets there count from a register inside the level. The chip times the
# view from the clock pins, whose insertion delay the view holds, so the
# reference pins are left out.
set handle [open $::env(VIEW_SDC)]
set sdc [read $handle]
close $handle
set sdc [regsub -all {\s+-reference_pin \[get_pins (\{[^\}]*\}|[^\s\]]+)\]} $sdc ""]
set sdc [regsub -all {\nset_propagated_clock [^\n]*} $sdc ""]
if {[catch {eval $sdc} message]} {
  fail "constraints: $message"
}
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} {
  fail "the constraints create no clock"
}
foreach clock $clocks {
  if {![regexp "pin\\s*\\(\"$clock\"\\)\\s*\\{\[^\\}\]*clock\\s*:\\s*true" $text]} {
    fail "clock pin $clock is no clock in the view"
  }
}
if {[dict get $counts min_clock_tree_path] < [llength $clocks] || [dict get $counts max_clock_tree_path] < [llength $clocks]} {
  fail "[llength $clocks] clocks, but the view holds [dict get $counts min_clock_tree_path] early and [dict get $counts max_clock_tree_path] late insertion delays"
}

# Report the worst paths through the view
report_checks -path_delay min_max -digits 3 > $::env(WORK)/$tag.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
foreach slack [list $setup $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no timed path through the view (setup $setup, hold $hold)"
  }
}
puts [format "check_views: PASS %s: clocks %s, worst setup %.3f ns, hold %.3f ns at the ports" $tag [join $clocks " "] $setup $hold]
