# Buffer trees by region on high-fanout nets

# Split placed pins, each given as {x y pin}, into the fewest groups of at
# most size pins, halving each time across the wider side of the group
proc split_by_region {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }

  # Cut across the wider side
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]

  # Share the groups out between the halves
  set groups [expr {($count + $size - 1) / $size}]
  set lower [expr {$groups / 2}]
  set cut [expr {int(round($count * double($lower) / $groups))}]
  concat [split_by_region [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_by_region [lrange $sorted $cut end] $size]
}

# Place of a pin's cell, in microns
proc pin_place {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Nets that drive the asynchronous resets of more than least flops, found
# back from each reset pin through buffers up to a port's own buffer
proc reset_nets {least} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[[$driver getInst] findITerm A] getNet]
      if {[llength [$input getBTerms]]} {
        break
      }
      set net $input
    }
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict incr counts [$net getName]
  }
  set found {}
  dict for {name count} $counts {
    if {$count > $least} {
      lappend found $name
    }
  }
  return $found
}

# Buffers that hang below a net, however deep
proc buffers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend found $cell
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $found
}

# Build a tree on a net, level by level from the loads up
# The buffers that earlier repairs hung on the net are taken out first. Each
# new buffer drives the loads of one region, at most size of them, and stands
# at their centre. The net's driver is left with at most size loads.
proc buffer_by_region {name cells size} {
  set net [get_nets $name]
  set old [buffers_below $net]
  if {[llength $old]} {
    remove_buffers {*}$old
  }
  puts "fanout_tree: $name: took out [llength $old] buffers, [llength [get_pins -of_objects $net -filter {direction == input}]] loads"
  set built {}
  set levels 0
  while 1 {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $size} {
      break
    }
    set cell [lindex $cells [expr {min($levels, [llength $cells] - 1)}]]
    incr levels
    set points [lmap pin $loads {list {*}[pin_place $pin] $pin}]
    foreach group [split_by_region $points $size] {
      set x [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
      set y [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      lappend built [insert_buffer -buffer_cell $cell -load_pins [lmap point $group {lindex $point 2}] \
        -location [list $x $y] -buffer_name reset_tree -net_name reset_tree]
    }
  }

  # Keep the tree as built through the repairs
  foreach buffer $built {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == output"]]
  }
  puts "fanout_tree: $name: [llength $built] buffers in $levels levels"
}
