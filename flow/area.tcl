# Cell area by unit and kind

source [file join [file dirname [info script]] common.tcl]
set stage $::env(STAGE)
read_physical
read_def $build/$stage.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the masters of the floorplan, if it was counted first
set reference $build/area_floorplan.tsv
set original {}
if {$stage ne "floorplan" && [file exists $reference]} {
  set handle [open $reference]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set original {*}$line
    }
  }
  close $handle
}

proc fetch {table key default} {
  expr {[dict exists $table $key] ? [dict get $table $key] : $default}
}

proc master_area {master} {
  global dbu
  expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}
}

# Find the unit of a hierarchical name, or nothing
proc unit_of_name {name} {
  if {[string first / $name] < 0} {
    return ""
  }
  regsub -all {\\} [lindex [split $name /] 0] {} unit
  regsub {^g_lane\[(\d+)\]\.} $unit {lane\1.} unit
  return $unit
}

# Walk from an added cell to the nearest unit, back along its drivers for
# data cells and forward along its loads for clock, hold and port cells.
# Trees that grow from an input port count as the ports' own.
proc unit_of_added {inst forward} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set next ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set ends [expr {$forward ? [$net getITerms] : [list [$net getFirstOutput]]}]
      foreach other $ends {
        if {$other eq "NULL" || $other eq $iterm} {
          continue
        }
        set unit [unit_of_name [[$other getInst] getName]]
        if {$unit ne ""} {
          return $unit
        }
        if {$next eq ""} {
          set next [$other getInst]
        }
      }
      if {$next eq "" && [llength [$net getBTerms]]} {
        return ports
      }
      break
    }
    if {$next eq ""} {
      return ports
    }
    set inst $next
  }
  return other
}

# Sort each instance into a kind
proc kind_of {name master} {
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isFiller]} {
    return fill
  }
  set cell [$master getName]
  set leaf [lindex [split $name /] end]
  set added [expr {![regexp {^_\d+_$} $leaf] && ([string first / $name] < 0 || [regexp {^sg13g2_(buf|inv|dlygate)} $cell])}]
  switch -regexp -- $cell {
    {^sg13g2_s?df} {return flop}
    {gcp_} {return clock_gate}
    {^sg13g2_antenna} {return antenna}
    {^sg13g2_tie} {return tie}
  }
  if {!$added} {
    return [expr {[string match sg13g2_buf_* $cell] ? "synth_buffer" : "logic"}]
  }
  switch -regexp -- $leaf {
    {^(clkbuf|clkload|cts)} {return clock_tree}
    {^hold} {return hold}
    {^scan} {return scan_buffer}
  }
  if {[string match sg13g2_dlygate* $cell]} {
    return hold
  }
  if {[regexp {^(input|output)\d} $leaf]} {
    return port_buffer
  }
  return repair_buffer
}

# Count every instance, and note the area that resizing added to the
# floorplan's cells
set kinds {flop clock_gate logic synth_buffer resized port_buffer scan_buffer repair_buffer clock_tree hold tie antenna macro fill}
set units {}
set lines {}
set count {}
set sum {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set kind [kind_of $name $master]
  set unit [unit_of_name $name]
  if {$unit eq ""} {
    if {$kind in {clock_tree hold port_buffer}} {
      set unit [unit_of_added $inst 1]
    } elseif {$kind in {repair_buffer scan_buffer antenna tie}} {
      set unit [unit_of_added $inst 0]
    } else {
      set unit top
    }
  }
  set area [master_area $master]
  lappend lines [list $name [$master getName]]
  if {[dict exists $original $name] && [dict get $original $name] ne [$master getName]} {
    set before [master_area [[ord::get_db] findMaster [dict get $original $name]]]
    dict incr count $unit,resized
    set grown [expr {$area - $before}]
    dict set sum $unit,resized [expr {[fetch $sum $unit,resized 0.0] + $grown}]
    set area $before
  }
  dict incr count $unit,$kind
  dict set sum $unit,$kind [expr {[fetch $sum $unit,$kind 0.0] + $area}]
  if {$unit ni $units} {
    lappend units $unit
  }
}

# Write the masters at the floorplan for later stages
if {$stage eq "floorplan"} {
  set handle [open $reference w]
  puts $handle [join $lines \n]
  close $handle
}

# Write the tables, area in um2 and counts
proc write_table {handle title table format} {
  global units kinds
  puts $handle $title
  puts $handle [format "%-14s %s %10s" kind [join [lmap unit $units {format %10s $unit}]] total]
  foreach kind $kinds {
    set row {}
    set total 0
    foreach unit $units {
      set value [fetch $table $unit,$kind 0]
      lappend row [format $format $value]
      set total [expr {$total + $value}]
    }
    puts $handle [format "%-14s %s $format" $kind [join $row] $total]
  }
}
set units [lsort $units]
set handle [open $build/area_$stage.rpt w]
write_table $handle "Cell area in um2 at $stage" $sum %10.0f
set row {}
set all 0.0
foreach unit $units {
  set value 0.0
  foreach kind $kinds {
    if {$kind ni {macro fill}} {
      set value [expr {$value + [fetch $sum $unit,$kind 0.0]}]
    }
  }
  lappend row [format %10.0f $value]
  set all [expr {$all + $value}]
}
puts $handle [format "%-14s %s %10.0f" cells [join $row] $all]
puts $handle ""
write_table $handle "Instances at $stage" $count %10d
close $handle
puts "area: cells [format %.0f $all] um2 at $stage, written to $build/area_$stage.rpt"
