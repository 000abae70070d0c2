# Floorplan and scan check of a placed level
#
# Run from the project's root with LEVEL (l2trk_bank or l2trk) and DEF (the
# placed DEF) in the environment. Exits 1 on the first failed rule set.

source [file join [file dirname [info script]] .. flow common.tcl]
read_physical
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc check {rule ok detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass  $rule: $detail"
  } else {
    puts "check_floorplan: FAIL  $rule: $detail"
    incr failures
  }
}

proc box_text {box} {
  format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Sort the instances
set macros {}
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend macros $inst
  } elseif {[$master isBlock]} {
    lappend blocks $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
puts "check_floorplan: $level: [llength $cells] cells, [llength $macros] memories, [llength $blocks] blocks"

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
if {$level eq "l2trk_bank"} {
  check outline [expr {abs([um [$die dx]] - 1025.0) < 0.01 && abs([um [$die dy]] - 1220.0) < 0.01}] \
    "die [format %.2f [um [$die dx]]] by [format %.2f [um [$die dy]]] um, planned 1025 by 1220"
  set area 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
  check utilization [expr {$utilization <= 62.0 && $utilization >= 59.0}] \
    "[format %.2f $utilization]% of the core, planned 62% at most and 3 points below it at least"
} else {
  set corners [[$block getDieAreaPolygon] getPoints]
  set points {}
  for {set index 0} {$index < [$corners size]} {incr index} {
    set point [$corners get $index]
    lappend points [list [um [$point getX]] [um [$point getY]]]
  }
  set expected {{0.0 0.0} {1896.0 0.0} {1896.0 1054.0} {3160.0 1054.0} {3160.0 2635.0} {0.0 2635.0}}
  check outline [expr {[lsort -unique $points] eq [lsort -unique $expected]}] "die corners $points"
}

# Keep-outs around macros and blocks
set halo [expr {$level eq "l2trk_bank" ? 10.0 : 15.0}]
set intruders 0
foreach macro [concat $macros $blocks] {
  set keepout [odb::Rect]
  set box [$macro getBBox]
  set grow [expr {round(($halo - 0.01) * $dbu)}]
  $keepout init [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$keepout xMin] && [$cell xMin] < [$keepout xMax] && [$cell yMax] > [$keepout yMin] && [$cell yMin] < [$keepout yMax]} {
      incr intruders
      if {$intruders <= 5} {
        puts "check_floorplan:   [$inst getName] at [box_text $cell] lies within $halo um of [$macro getName]"
      }
    }
  }
}
check keep-outs [expr {$intruders == 0}] "$intruders cells within $halo um of a macro or block"

# Memory orientation: the pin edge faces the memory's own unit
foreach macro $macros {
  set box [$macro getBBox]
  set xs {}
  set ys {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      lappend xs [$pin xMin] [$pin xMax]
      lappend ys [$pin yMin] [$pin yMax]
    }
  }
  set pins [odb::Rect]
  $pins init [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
  if {[$pins dx] < [$pins dy]} {
    set side [expr {[$pins xMin] + [$pins xMax] > [$box xMin] + [$box xMax] ? "E" : "W"}]
  } else {
    set side [expr {[$pins yMin] + [$pins yMax] > [$box yMin] + [$box yMax] ? "N" : "S"}]
  }
  set unit [lindex [split [$macro getName] /] 0]
  set x 0.0
  set y 0.0
  set count 0
  foreach inst $cells {
    if {[string match $unit/* [$inst getName]]} {
      set cell [$inst getBBox]
      set x [expr {$x + ([$cell xMin] + [$cell xMax]) / 2.0}]
      set y [expr {$y + ([$cell yMin] + [$cell yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    check orientation 0 "[$macro getName]: no cells of $unit to face"
    continue
  }
  set dx [expr {$x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  set facing [dict get {S {0 -1} N {0 1} W {-1 0} E {1 0}} $side]
  set toward [expr {[lindex $facing 0] * $dx + [lindex $facing 1] * $dy > 0}]
  check orientation $toward "[$macro getName] ([$macro getOrient]) has its pins on its $side edge, toward the cells of $unit"
}

# Pin sides and layers
set wrong 0
set top_layer [expr {$level eq "l2trk_bank" ? "Metal5" : "TopMetal1"}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layers [lsort -unique [lmap pin [$bterm getBPins] {
    lmap shape [$pin getBoxes] {[$shape getTechLayer] getName}
  }]]
  set high 0
  foreach layer [join $layers] {
    set high [expr {max($high, [[$tech findLayer $layer] getRoutingLevel])}]
  }
  if {$level eq "l2trk_bank"} {
    set ok [expr {$y < 1.0}]
    set where "south edge"
  } elseif {[regexp {^(smp_|clk_smp$)} $name]} {
    set ok [expr {abs($y - 1054.0) < 2.0 && $x >= 1896.0 && $x <= 2096.0}]
    set where "notch's north edge within 200 um of the inner corner"
  } elseif {[string match aid_* $name]} {
    set ok [expr {$y > 2633.0 && abs($x - 1052.5) <= 150.0}]
    set where "north edge over the channel between the first two banks"
  } else {
    set ok [expr {$x < 1.0 && $y >= 1240.0 && $y <= 1395.0}]
    set where "west edge at the spine"
  }
  if {!$ok || $high > $top_level} {
    incr wrong
    if {$wrong <= 5} {
      puts "check_floorplan:   pin $name at ([format %.2f $x] [format %.2f $y]) on [join $layers], wanted on the $where, at most $top_layer"
    }
  }
}
check pins [expr {$wrong == 0}] "$wrong pins off their edge or above $top_layer"

# Routing layers in the flow's settings
lassign [split $routing_layers -] low high
check routing [expr {$high eq $top_layer}] "signal routing $low to $high, top layer $top_layer"

# Supply pins and grid layers
set wrong {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {Metal1 Metal5 TopMetal1}} {
        lappend wrong $layer
      }
    }
  }
}
check grid [expr {[llength $wrong] == 0}] "supply wires on Metal1, Metal5 and TopMetal1 only[expr {[llength $wrong] ? ", found [lsort -unique $wrong]" : ""}]"

# Scan flops
set plain {}
set enable [[$block findBTerm scan_en] getNet]
set unbuffered 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
    lappend plain [$inst getName]
  }
}
check scan [expr {[llength $plain] == 0}] "[llength $plain] flops or latches without scan[expr {[llength $plain] ? ", such as [lindex $plain 0]" : ""}]"
set loads [llength [lmap iterm [$enable getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
check scan_enable [expr {$loads <= 8}] "scan_en drives $loads pins before its buffer tree"

# Scan chains
# Follow each chain from its scan input, through buffers, scan flops and the
# banks' own chains, to a scan output, and trace each flop's clock to its port.
proc loads_through_buffers {net} {
  set loads {}
  set front [list [list $net 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend loads [list port [$bterm getName] $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend next [list [[$inst findITerm X] getNet] $inverted]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } else {
          lappend loads [list pin $iterm $inverted]
        }
      }
    }
    set front [lmap item $next {expr {[lindex $item 0] eq "NULL" ? [continue] : $item}}]
  }
  return $loads
}
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return "none"
    }
    set net [$input getNet]
  }
  return "none"
}
set chain_faults {}
set stitched 0
set listed {}
set handle [open $::env(BUILD_DIR)/scan_chains.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) } $line -> number]} {
    dict set listed $number {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend listed $number $name
  }
}
close $handle
set scan_flops [llength [lmap inst $cells {expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
set chain_count [expr {$level eq "l2trk" ? 40 : 8}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set blocks_passed {}
  set inversions 0
  set order {}
  set end ""
  while {$end eq ""} {
    set loads [loads_through_buffers $net]
    set scan_loads {}
    foreach load $loads {
      lassign $load kind object
      if {$kind eq "port"} {
        if {[string match scan_out* $object]} {
          lappend scan_loads $load
        }
      } elseif {[[$object getMTerm] getName] eq "SCD" || ([[[$object getInst] getMaster] isBlock] && [string match scan_in* [[$object getMTerm] getName]])} {
        lappend scan_loads $load
      }
    }
    if {[llength $scan_loads] != 1} {
      set end "a branch or a dead end after $length flops ([join [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : "[[[lindex $load 1] getInst] getName]/[[[lindex $load 1] getMTerm] getName]"}}] {, }])"
      break
    }
    lassign [lindex $scan_loads 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set end $object
    } elseif {[[$object getMTerm] getName] eq "SCD"} {
      set inst [$object getInst]
      incr length
      lappend order [string map {\\ {}} [$inst getName]]
      lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
      set net [[$inst findITerm Q] getNet]
    } else {
      set inst [$object getInst]
      set bit [string map {scan_in scan_out} [[$object getMTerm] getName]]
      lappend blocks_passed "[$inst getName]/[[$object getMTerm] getName]"
      set net [[$inst findITerm $bit] getNet]
    }
    if {$length > $scan_flops} {
      set end "a loop"
    }
  }
  set clocks [lsort -unique $clocks]
  incr stitched $length
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at $end"
  } elseif {$chain < 8 && ($length == 0 || [llength $blocks_passed] || [llength $clocks] != 1)} {
    lappend chain_faults "chain $chain has $length flops, clocks [join $clocks], blocks [join $blocks_passed]"
  } elseif {$chain < 8 && (![dict exists $listed $chain] || [dict get $listed $chain] ne $order)} {
    lappend chain_faults "chain $chain differs from scan_chains.txt"
  } elseif {$chain >= 8 && ($length || $blocks_passed ne [list "u_bank[expr {($chain - 8) / 8}]/scan_in\[[expr {($chain - 8) % 8}]\]"])} {
    lappend chain_faults "chain $chain passes $length flops and [join $blocks_passed]"
  } else {
    puts "check_floorplan:   chain $chain: $length flops on [join $clocks][join $blocks_passed], $inversions inversions"
  }
}
if {$stitched != $scan_flops} {
  lappend chain_faults "$stitched of $scan_flops scan flops are on a chain"
}
check chains [expr {[llength $chain_faults] == 0}] "$chain_count chains, $stitched scan flops[expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 4] {; }]" : ""}]"

# Level rules
if {$level eq "l2trk"} {
  # Empty notch
  set notch [odb::Rect]
  $notch init [expr {1896 * $dbu}] 0 [expr {3160 * $dbu}] [expr {1054 * $dbu}]
  set inside 0
  proc in_notch {x0 y0 x1 y1} {
    global notch
    expr {$x1 > [$notch xMin] && $x0 < [$notch xMax] && $y1 > [$notch yMin] && $y0 < [$notch yMax]}
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    incr inside [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        incr inside [in_notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  check notch [expr {$inside == 0}] "$inside cells or supply shapes inside the notch"

  # Banks on the spine
  set spine {1240.0 1395.0}
  set problems {}
  set north {}
  foreach bank $blocks {
    set box [$bank getBBox]
    set orient [$bank getOrient]
    if {abs([um [$box yMin]] - 1395.0) < 0.01 && $orient eq "R0"} {
      lappend north [um [$box xMin]] [um [$box xMax]]
    } elseif {abs([um [$box yMax]] - 1240.0) < 0.01 && $orient eq "MX"} {
    } else {
      lappend problems "[$bank getName] ($orient) does not face the spine"
    }
    if {[um [$box xMin]] < 10.0 || [um [$box yMin]] < 10.0 || [um [$box xMax]] > 3150.0 || [um [$box yMax]] > 2625.0} {
      lappend problems "[$bank getName] is within 10 um of the die edge"
    }
  }
  set north [lsort -real $north]
  for {set index 1} {$index < [llength $north] - 1} {incr index 2} {
    set channel [expr {[lindex $north [expr {$index + 1}]] - [lindex $north $index]}]
    if {$channel > 30.01 || $channel < 0} {
      lappend problems "channel of [format %.1f $channel] um between northern banks"
    }
  }
  check banks [expr {[llength $blocks] == 4 && [llength $north] == 6 && [llength $problems] == 0}] \
    "[llength $blocks] banks, [expr {[llength $north] / 2}] north of the spine[expr {[llength $problems] ? "; [join $problems {; }]" : ""}]"

  # Supply taps on their straps and off the notch
  set handle [open [file join [file dirname [info script]] .. flow l2trk_taps.toml]]
  set text [read $handle]
  close $handle
  set missing {}
  set count 0
  set taps {}
  foreach line [split $text \n] {
    if {[regexp {^sources\.(\w+) = \[} $line match name]} {
      set net [$block findNet $name]
    } elseif {[regexp {^\s*\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $line match layer x y]} {
      lappend taps $net $name $layer $x $y
    }
  }
  foreach {net name layer x y} $taps {
    incr count
    set found 0
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer
            && $x * $dbu >= [$shape xMin] && $x * $dbu <= [$shape xMax] && $y * $dbu >= [$shape yMin] && $y * $dbu <= [$shape yMax]} {
          set found 1
        }
      }
    }
    if {!$found || ($x >= 1896.0 && $y <= 1054.0)} {
      lappend missing "$name ($x $y)"
    }
  }
  check taps [expr {$count == 12 && [llength $missing] == 0}] "$count taps[expr {[llength $missing] ? ", off their straps: [join $missing {, }]" : " on their straps"}]"
}

# Spare cells: the plan's clusters, each with its mix, tied inputs and
# unloaded gate outputs, its flop on the core clock's tree, and every cell
# within the plan's reach of a cluster. A used spare (an output with a load)
# is listed and exempt from the tie and load rules; a flop's scan path
# through buffers and lockup latches is not a load. A spare flop's scan
# enable must come from scan_en on a net of eight loads at most.
set spare_plan [dict get {l2trk_bank {9 375.0} l2trk {24 300.0}} $level]
lassign $spare_plan spare_clusters spare_reach
set spare_mix {sg13g2_inv_1 2 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_nand2b_1 1 sg13g2_nor2b_1 1 sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 1 sg13g2_slgcp_1 1}
set clusters {}
foreach inst $cells {
  if {[regexp {^spare_(c\d+)_} [$inst getName] -> cluster] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    dict lappend clusters $cluster $inst
  }
}
set spare_faults {}
set used {}
set centres {}
set spare_area 0.0
dict for {cluster insts} $clusters {
  set count {}
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    dict incr count [$master getName]
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        foreach load [loads_through_buffers $net] {
          lassign $load kind load_pin
          if {$kind eq "port" ? ![string match scan_out* $load_pin]
              : [[$load_pin getMTerm] getName] ne "SCD" && ![string match sg13g2_dllrq* [[[$load_pin getInst] getMaster] getName]]} {
            incr loads
          }
        }
      }
    }
    if {$loads > 0} {
      lappend used [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE} || ($pin eq "CLK" && ![string match *sdf* [$master getName]])} {
        if {$net eq "NULL"} {
          lappend spare_faults "[$inst getName]/$pin is open"
        } elseif {[lsearch -glob [lmap t [$net getITerms] {[[$t getInst] getMaster] getName}] sg13g2_tie*] < 0} {
          lappend spare_faults "[$inst getName]/$pin is not tied"
        }
      }
    }
    if {[string match *sdf* [$master getName]]} {
      if {[clock_port [[$inst findITerm CLK] getNet]] ne "clk_core"} {
        lappend spare_faults "[$inst getName] is not clocked from clk_core"
      }
      set enable [[$inst findITerm SCE] getNet]
      if {$enable eq "NULL" || [clock_port $enable] ne "scan_en"} {
        lappend spare_faults "[$inst getName]/SCE does not come from scan_en"
      } elseif {[llength [lmap iterm [$enable getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] > 8} {
        lappend spare_faults "[$inst getName]/SCE is on a net of more than 8 loads"
      }
    }
  }
  foreach {master wanted} $spare_mix {
    if {![dict exists $count $master] || [dict get $count $master] != $wanted} {
      lappend spare_faults "cluster $cluster has [expr {[dict exists $count $master] ? [dict get $count $master] : 0}] $master, wanted $wanted"
    }
  }
  lappend centres [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set reach 0.0
set farthest ""
foreach inst $cells {
  if {[string match spare_* [$inst getName]] || [llength $centres] == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $reach} {
    set reach $nearest
    set farthest [$inst getName]
  }
}
set reach [um $reach]
foreach fault [lrange $spare_faults 0 4] {
  puts "check_floorplan:   $fault"
}
set share [expr {100.0 * $spare_area / ([um [$core dx]] * [um [$core dy]])}]
check spares [expr {[dict size $clusters] == $spare_clusters && [llength $spare_faults] == 0 && $reach <= $spare_reach}] \
  "[dict size $clusters] clusters (planned $spare_clusters), [format %.0f $spare_area] um2 ([format %.2f $share] points of the core's box), [llength $spare_faults] faults, used [llength $used][expr {[llength $used] ? " ([join $used {, }])" : ""}], every cell within [format %.1f $reach] um of a cluster (planned $spare_reach at most; farthest $farthest)"

if {$failures} {
  puts "check_floorplan: $level FAILED ($failures rules)"
  exit 1
}
puts "check_floorplan: $level PASSED"
