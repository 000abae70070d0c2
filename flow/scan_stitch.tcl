# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 8

# Find the output pin that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a net back through buffers, inverters and clock gates to its source
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_.*gcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_tie} $master]} {
      return [list tie [$inst getName]]
    } else {
      return [list cell [$inst getName]]
    }
    if {$net eq "NULL"} {
      return [list none $master]
    }
  }
  error "scan_stitch: no source found within 64 cells"
}

# Follow a net forward through single buffers to an output port
proc port_after {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "scan_stitch: [$net getName] does not lead straight to a port"
    }
    set net [[[lindex $loads 0] getInst] findITerm X]
    set net [$net getNet]
  }
  error "scan_stitch: no port found within 16 cells"
}

# Collect the scan flops with their clock domains and places
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port"} {
    error "scan_stitch: the clock of [$inst getName] does not come from a clock port ($kind $clock)"
  }
  set box [$inst getBBox]
  dict set flops [$inst getName] [list $inst $clock [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set domains {}
dict for {name flop} $flops {
  dict lappend domains [lindex $flop 1] $name
}
puts "scan_stitch: [dict size $flops] scan flops in [dict size $domains] clock domains: [dict map {clock names} $domains {llength $names}]"

# Find the clock domains in a flop's data cone, through up to ten cells
proc cone_domains {net} {
  global flops
  set found {}
  set seen {}
  set front [list $net]
  for {set depth 0} {$depth < 10 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      set driver [driver_of $net]
      if {$driver eq "" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set inst [$driver getInst]
      if {[dict exists $flops [$inst getName]]} {
        dict set found [lindex [dict get $flops [$inst getName]] 1] 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# Find the first stages of synchronizers
# A first stage samples data from another clock domain, or, in a reset
# synchronizer, a tie while its reset comes from a port. Flops that sample
# other domains through logic count too, so that no chain ends on one.
set first_stages {}
dict for {name flop} $flops {
  lassign $flop inst clock
  set data [[$inst findITerm D] getNet]
  if {[llength [lsearch -all -inline -not -exact [cone_domains $data] $clock]]} {
    lappend first_stages $name
  } elseif {[lindex [source_of $data] 0] eq "tie" && [lindex [source_of [[$inst findITerm RESET_B] getNet]] 0] eq "port"} {
    lappend first_stages $name
  }
}
puts "scan_stitch: [llength $first_stages] flops that sample another domain"

# Share the chains out among the domains
# Every domain gets its own chains, in proportion to its flops, so that no
# chain changes clock and no lockup latch is needed.
if {[dict size $domains] > $chain_count} {
  error "scan_stitch: [dict size $domains] clock domains for $chain_count chains"
}
set total [dict size $flops]
set shares {}
set given 0
dict for {clock names} $domains {
  set exact [expr {double($chain_count) * [llength $names] / $total}]
  set whole [expr {max(1, int($exact))}]
  dict set shares $clock $whole
  dict set remainders $clock [expr {$exact - $whole}]
  incr given $whole
}
foreach clock [lsort -real -decreasing -stride 2 -index 1 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  if {[dict exists $shares $clock]} {
    dict incr shares $clock
    incr given
  }
}
while {$given > $chain_count} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
  dict incr shares $largest -1
  incr given -1
}

# Split a list of flop names into equal parts along x
proc split_by_x {names parts} {
  global flops
  set sorted [lsort -integer -command {apply {{a b} {
    global flops
    expr {[lindex [dict get $flops $a] 2] - [lindex [dict get $flops $b] 2]}
  }}} $names]
  set groups {}
  set count [llength $sorted]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# Order each chain in columns about 40 um wide, up one and down the next
# An even number of columns brings every chain back to the edge it started
# from, where the scan ports are.
set chains {}
set column_um 40.0
foreach clock [lsort [dict keys $shares]] {
  foreach stripe [split_by_x [dict get $domains $clock] [dict get $shares $clock]] {
    set xs [lmap name $stripe {lindex [dict get $flops $name] 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set columns [expr {max(2, 2 * round($width / $column_um / 2.0))}]
    set order {}
    set upward 1
    foreach column [split_by_x $stripe $columns] {
      set sorted [lsort -integer -index 1 [lmap name $column {list $name [lindex [dict get $flops $name] 3]}]]
      if {!$upward} {
        set sorted [lreverse $sorted]
      }
      lappend order {*}[lmap item $sorted {lindex $item 0}]
      set upward [expr {!$upward}]
    }

    # Never end a chain on a synchronizer's first stage, nor on a spare flop,
    # which stands in its cluster away from the chain's other flops and
    # would drive the scan output from there (a top spare flop that ended
    # chain 5 missed the output budget by 0.141 ns in flat timing)
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && ([lindex $order $end] in $first_stages || [string match spare_* [lindex $order $end]])} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]
    }
    if {[lindex $order end] in $first_stages} {
      error "scan_stitch: every flop of a chain in $clock is a synchronizer's first stage"
    }
    lappend chains [list $clock $order]
  }
}

# Find the port net of a scan input, and the tie that stands for a scan output
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [$bterm getNet]
}
proc tied_input {net} {
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
    error "scan_stitch: [$net getName] is not driven through a buffer"
  }
  set input [[$driver getInst] findITerm A]
  if {[lindex [source_of [$input getNet]] 0] ne "tie"} {
    error "scan_stitch: [$net getName] is not tied through buffers"
  }
  return $input
}

# Remove the buffers and tie left without loads
proc remove_unloaded {net} {
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$next eq "NULL"} {
      return
    }
    set net $next
  }
}

# Stitch the chains
set scan_flops {}
set index 0
foreach chain $chains {
  lassign $chain clock order
  set previous [port_net scan_in\[$index\]]
  foreach name $order {
    set inst [lindex [dict get $flops $name] 0]
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Replace the tie behind the scan output with the chain's last flop
  set input [tied_input [port_net scan_out\[$index\]]]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  remove_unloaded $tie_net

  # Buffer the scan input at its port
  # Keep the buffer from the repairs, which took one out where the first flop
  # stood near the port.
  set_dont_touch [insert_buffer -net scan_in\[$index\] -buffer_cell sg13g2_buf_2 -buffer_name scan_in_buffer]

  puts "scan_stitch: chain $index in $clock, [llength $order] flops"
  incr index
}

# Write the chains, scan input first, one flop a line
# The tree stage writes scan_chains.txt from this list, with the bank's
# spare flops added.
set handle [open $build/place_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock order
  puts $handle "chain $index scan_in\[$index\] scan_out\[$index\] $clock [llength $order]"
  foreach name $order {
    puts $handle "  [string map {\\ {}} $name]"
  }
  incr index
}

# Chains that pass through hardened blocks
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  for {set bit 0} {$bit < $chain_count} {incr bit} {
    lassign [source_of [[$inst findITerm scan_in\[$bit\]] getNet]] kind input
    if {$kind ne "port"} {
      error "scan_stitch: [$inst getName]/scan_in\[$bit\] does not come from a port"
    }
    set output [port_after [[$inst findITerm scan_out\[$bit\]] getNet]]
    regexp {\[(\d+)\]} $input -> number
    puts $handle "chain $number $input $output block [$inst getName] $bit"
  }
}
close $handle
