# Metal-only revision of the routed top

source [file join [file dirname [info script]] common.tcl]
load_stage_scenes base
set block [ord::get_db_block]
set eco_nets {}
set eco_spares {}
set eco_endpoints {}

# Fail the stage with a plain message
proc eco_fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

# Instance and pin of the base, which must exist
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name in the base"
  }
  return $inst
}
proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $pin on $name"
  }
  return $iterm
}

# Net on an instance's pin, or on a port
proc eco_pin_net {name pin} {
  set net [[eco_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    eco_fail "$name/$pin has no net"
  }
  return $net
}
proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    eco_fail "no port $name with a net"
  }
  return [$bterm getNet]
}

# Net after the cell that a port's net enters first, such as its input buffer
proc eco_after_input {name} {
  set loads [lmap iterm [[eco_port_net $name] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    eco_fail "port $name drives [llength $loads] pins, not one buffer"
  }
  set inst [[lindex $loads 0] getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  eco_fail "port $name's first cell [$inst getName] has no output net"
}

# The copy of a net, through non-inverting buffers, whose driver lies
# nearest an instance
proc eco_nearest_copy {net near} {
  set b [[eco_inst $near] getBBox]
  set best $net
  set best_distance ""
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach candidate $front {
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set a [$inst getBBox]
          set distance [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
          }
        } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set front [lmap candidate $next {expr {$candidate eq "NULL" ? [continue] : $candidate}}]
  }
  return $best
}

# A spare of the base, unused, within reach of a cell it serves
# A spare flop's output that reaches only the next flop's scan input is free.
proc eco_spare {name near reach_um} {
  set inst [eco_inst $name]
  if {![string match spare_* $name]} {
    eco_fail "$name is not a spare cell"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
        eco_fail "spare $name is used already"
      }
    }
  }
  set a [$inst getBBox]
  set b [[eco_inst $near] getBBox]
  set distance [ord::dbu_to_microns [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]]
  if {$distance > $reach_um} {
    eco_fail "spare $name lies [format %.0f $distance] um from $near, over $reach_um um"
  }
  puts [format "eco: spare %s (%s) at (%.1f, %.1f) um, %.0f um from %s" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$a xMin]] [ord::dbu_to_microns [$a yMin]] $distance $near]
  lappend ::eco_spares $name
  return $inst
}

# Take a pin off its net and put it on another
# A spare's tie net and the spare itself are do-not-touch in the base; the
# mark is lifted for the edit and put back after it.
proc eco_connect {name pin net} {
  set inst [eco_inst $name]
  set iterm [eco_iterm $name $pin]
  set old [$iterm getNet]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
    dict set ::eco_nets [$old getName] $old
  }
  $iterm connect $net
  $inst setDoNotTouch $touch
  dict set ::eco_nets [$net getName] $net
  puts "eco: $name/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
}

# A new net for a spare's output
proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    eco_fail "net $name exists in the base"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::eco_nets $name $net
  return $net
}

# Endpoints whose paths the patch changes, timed before and after
proc eco_endpoint {pin} {
  lappend ::eco_endpoints $pin
}

# Slack of the endpoints at both corners in both directions, on extracted wires
proc eco_slacks {when} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  foreach pin $::eco_endpoints {
    foreach {scene direction} {slow_func max fast_func min} {
      set path [find_timing_paths -to $pin -path_delay $direction -scenes $scene]
      set slack [expr {[llength $path] ? [format %.3f [sta::time_sta_ui [[lindex $path 0] slack]]] : "none"}]
      puts "eco: slack $when [get_full_name $pin] [expr {$direction eq "max" ? "setup" : "hold"}] $slack ns"
      dict set ::eco_slack $when $pin $direction $slack
    }
  }
}

# Wire length of the touched nets, in um
proc eco_wire_length {} {
  set length 0
  dict for {name net} $::eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  ord::dbu_to_microns $length
}

# Time the endpoints, then apply the patch
# The patch script names its endpoints and defines eco_patch, which takes
# its spares and connects them.
source $::env(ECO_NETLIST_PATCH)
if {[llength $eco_endpoints] == 0 || [info procs eco_patch] eq ""} {
  eco_fail "$::env(ECO_NETLIST_PATCH) names no endpoint or has no eco_patch"
}
eco_slacks before
global_route -start_incremental
eco_patch
if {[dict size $eco_nets] == 0} {
  eco_fail "the patch touched no net"
}
set length_before [eco_wire_length]

# Placement and cells, to compare after routing
set cells_before {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

# Reroute only the touched nets
dict for {name net} $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_options [list {*}[detailed_route_options eco] -verbose 1]
detailed_route {*}$route_options

# No cell added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $now} {
    incr changed
  }
}
incr changed [expr {[dict size $cells_before] - [llength [$block getInsts]]}]
if {$changed} {
  eco_fail "$changed cells were added, removed, resized or moved"
}

# Report
set routing [routing_figures eco]
if {[lindex $routing 1] != 0 || [lindex $routing 3] != 0} {
  eco_fail "routing left [lindex $routing 1] violations and [lindex $routing 3] antennas"
}
eco_slacks after
record eco spares [llength $eco_spares] nets [dict size $eco_nets] \
  wire_um [format %.1f [expr {[eco_wire_length] - $length_before}]] {*}[stage_figures] {*}$routing

# Save the revised database, DEF and netlist
save_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v
set handle [open $build/eco_nets.txt w]
puts $handle [join [dict keys $eco_nets] \n]
close $handle
