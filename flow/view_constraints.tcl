# Chip-level constraints of a routed level

proc fail {message} {
  puts "view_constraints: FAIL $message"
  exit 1
}

foreach name {LEVEL SDC SIGNOFF_MODE VIEWS_DIR BUILD_ROOT PDK_ROOT VIEW_STEP} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set source_sdc [file normalize $::env(SDC)]
set views $::env(VIEWS_DIR)
set output $views/${level}_$mode.sdc
set step $::env(VIEW_STEP)
if {$step ni {write check}} {
  fail "VIEW_STEP is write or check"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}]
set corners {slow typ fast}

# Read the libraries of each corner, the netlist and its parasitics
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C fast fast_1p32V_m40C fast_1p32V_m55C} {
  set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib]
  foreach memory {256x64 256x16 64x64 256x32} {
    lappend files $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${memory}_c2_bm_bist_$macros.lib
  }
  foreach block $blocks {
    set suffix [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    lappend files $::env(BUILD_ROOT)/$block/abstract/${block}_$suffix.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      fail "missing $file"
    }
    read_liberty $file
  }
  dict set libraries $corner $files
}
foreach file [list $views/$level.v $source_sdc {*}[lmap corner $corners { string cat $views/${level}_$corner.spef }]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
read_verilog $views/$level.v
if {![link_design $level]} {
  fail "$level does not link"
}
sta::set_analysis_type_cmd on_chip_variation
puts "view_constraints: $level $mode: reading parasitics"
foreach corner $corners {
  read_spef -name $corner $views/${level}_$corner.spef
}

# Set up one mode with a scene a corner
proc define_mode {name} {
  set_mode $name
  foreach corner $::corners {
    define_scene ${name}_$corner -mode $name -liberty [dict get $::libraries $corner] -spef $corner
  }
}

# Worst setup and hold slack of each scene of a mode
proc mode_slacks {name} {
  set slacks {}
  foreach corner $::corners {
    foreach side {max min} {
      set slack [sta::worst_slack -$side -scene ${name}_$corner]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "no constrained path in ${name}_$corner ($side)"
      }
      lappend slacks [format %.4f $slack]
    }
  }
  return $slacks
}

# Check that the parasitics annotate every driven net
# Only inputs that drive nothing inside, such as unread inputs, and output
# pins on no net, such as an unused spare cell's, may stay bare.
define_mode $mode
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated} $annotation -> count names partial]} {
  fail "the parasitic annotation report was not understood"
}
set bare {}
foreach name $names {
  set port [get_ports -quiet $name]
  set net [get_nets -quiet $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [get_property $pin direction] eq "output" && [$pin net] eq "NULL"} {
    continue
  }
  if {$port eq "" || [get_property $port direction] ne "input" || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0)} {
    lappend bare $name
  }
}
if {[llength $bare] || $partial > 0} {
  fail "[llength $bare] driven nets have no parasitics, such as [lindex $bare 0], and $partial are partly annotated"
}
puts "view_constraints: $level $mode: parasitics on every driven net, $count inputs drive nothing"

# Check the written constraints in a session of their own
# The sign-off's budget procedure keeps each port with a reference pin across
# modes, so the written file cannot be read beside the source in one session.
if {$step eq "check"} {
  foreach file [list $output.new $output.slacks] {
    if {![file readable $file]} {
      fail "missing $file"
    }
  }
  puts "view_constraints: $level $mode: reading $output.new"
  if {[catch {source $output.new} message]} {
    fail "$output.new: $message"
  }
  set slacks [mode_slacks $mode]
  set handle [open $output.slacks]
  set expected [string trim [read $handle]]
  close $handle
  puts "view_constraints: $level $mode: setup and hold slack at [join $corners {, }]: $slacks"
  if {$slacks ne $expected} {
    fail "$output.new gives slacks $slacks, the source $expected"
  }
  file rename -force $output.new $output
  file delete $output.slacks
  puts "view_constraints: wrote $output"
  exit 0
}

# Record what the constraints run
# Each constraint command is written out with its arguments as evaluated, and
# each collection that they take by the command that made it. Lines that run
# mark the comments that belong to them.
namespace eval ::record {
  variable commands {}
  variable ran {}
  variable texts
  array set texts {}
}

proc ::record::from_source {frame} {
  expr {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::source_sdc}
}

proc ::record::word {value} {
  variable texts
  if {[info exists texts($value)]} {
    return $texts($value)
  }
  if {[regexp {^(_[0-9a-f]+_p_(Pin|Port|Clock|Instance|Net)\s*)+$} [string trim $value]]} {
    set kinds [lsort -unique [regexp -all -inline {_p_\w+} $value]]
    set command [dict get {_p_Pin get_pins _p_Port get_ports _p_Clock get_clocks _p_Instance get_cells _p_Net get_nets} [lindex $kinds 0]]
    if {[llength $kinds] > 1} {
      fail "mixed objects in one argument: $value"
    }
    set names [lmap object $value { expr {$command eq "get_clocks" ? [get_name $object] : [get_full_name $object]} }]
    return "\[$command [list [join $names]]\]"
  }
  list $value
}

foreach command {get_ports get_pins get_clocks get_cells get_nets all_clocks all_inputs all_outputs all_registers current_design at_mean_arrival} {
  proc ::record::install_$command {} [string map [list COMMAND $command] {
    rename ::COMMAND ::record::real_COMMAND
    proc ::COMMAND {args} {
      set result [uplevel 1 [linsert $args 0 ::record::real_COMMAND]]
      set frame [info frame -1]
      if {[::record::from_source $frame]} {
        lappend ::record::ran [dict get $frame line]
      }
      if {"COMMAND" ne "at_mean_arrival" && $result ne ""} {
        set ::record::texts($result) "\[[concat COMMAND [join [lmap word $args { list $word }]]]\]"
      }
      return $result
    }
  }]
}
foreach command [lsort -unique [lmap command [concat [info commands ::set_*] [info commands ::create_*] \
    [info commands ::remove_*] [info commands ::unset_*] [info commands ::group_path]] { string trimleft $command : }]] {
  rename ::$command ::record::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    if {[::record::from_source $frame]} {
      set line [dict get $frame line]
      lappend ::record::ran $line
      lappend ::record::commands [list $line [concat COMMAND [join [lmap word $args { ::record::word $word }]]]]
    }
    uplevel 1 [linsert $args 0 ::record::real_COMMAND]
  }]
}
foreach command {get_ports get_pins get_clocks get_cells get_nets all_clocks all_inputs all_outputs all_registers current_design} {
  ::record::install_$command
}

# Take the sign-off's budget procedure as soon as the constraints source it
rename ::source ::record::real_source
proc ::source {args} {
  set result [uplevel 1 [linsert $args 0 ::record::real_source]]
  if {[info commands ::at_mean_arrival] ne "" && [info commands ::record::real_at_mean_arrival] eq ""} {
    ::record::install_at_mean_arrival
  }
  return $result
}

# Run the level's constraints in this mode with the clock trees built
puts "view_constraints: $level $mode: running $::env(SDC)"
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
unset -nocomplain ::env(SDC_FOR_VIEWS)
if {[catch {::record::real_source $source_sdc} message]} {
  fail "$::env(SDC): $message"
}
::record::real_set_propagated_clock [::record::real_all_clocks]
if {![llength $::record::commands]} {
  fail "$::env(SDC) set no constraint"
}

# Keep a comment block where a line below it ran before the next block at its
# depth or the end of its branch
set handle [open $source_sdc]
set lines [split [read $handle] "\n"]
close $handle
set items {}
set number 0
while {$number < [llength $lines]} {
  set text [lindex $lines $number]
  if {![regexp {^( *)#} $text -> indent] || $number == 0} {
    incr number
    continue
  }
  set depth [string length $indent]
  set block {}
  while {$number < [llength $lines] && [regexp {^ *#} [lindex $lines $number]]} {
    lappend block [string trim [lindex $lines $number]]
    incr number
  }
  set start [expr {$number - [llength $block] + 1}]
  set end $number
  while {$end < [llength $lines]} {
    set next [lindex $lines $end]
    if {[string trim $next] ne "" && ([regexp {^( *)} $next -> lead] && [string length $lead] < $depth
        || [regexp {^( *)#} $next -> lead] && [string length $lead] <= $depth)} {
      break
    }
    incr end
  }
  foreach line $::record::ran {
    if {$line > $number && $line <= $end} {
      lappend items [list $start 0 [join $block "\n"] $depth]
      break
    }
  }
}
foreach command $::record::commands {
  lassign $command line text
  lappend items [list $line 1 $text 0]
}

# Write the constraints with the comments that apply to this mode
set title [string trimleft [lindex $lines 0] "# "]
set handle [open $output.new w]
puts $handle "# $title, $mode mode, for chip integration"
puts $handle "#"
puts $handle "# Generated by flow/view_constraints.tcl from $::env(SDC) on the routed level."
puts $handle "# Budgets count from the clock arrival at each reference pin, the register"
puts $handle "# whose arrival is nearest the mean of the level's registers at the slow,"
puts $handle "# typical and fast corners."
set previous 1
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $items]] {
  lassign $item line kind text depth
  if {$kind == 0 && ($previous == 1 || $depth == 0)} {
    puts $handle ""
  }
  puts $handle $text
  set previous $kind
}
puts $handle ""
puts $handle "# Clock trees are built in the routed level."
puts $handle "set_propagated_clock \[all_clocks\]"
close $handle
puts "view_constraints: $level $mode: [llength $::record::commands] constraints, [llength [lsearch -all -index 1 $items 0]] comment blocks"

# Keep the source's slacks for the check
set slacks [mode_slacks $mode]
set handle [open $output.slacks w]
puts $handle $slacks
close $handle
puts "view_constraints: $level $mode: setup and hold slack at [join $corners {, }]: $slacks"
