# Correlator bank floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
load_netlist

# Outline
# Three banks side by side across the north arm set the width, the spine and
# the edge margins the height.
set width 1025.0
set height 1220.0
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 5.28 7.56 [expr {$width - 5.28}] [expr {$height - 7.56}]] -site CoreSite

# Routing tracks
make_level_tracks

# Group the memories by unit
set block [ord::get_db_block]
set units {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    dict lappend units [lindex [split [$inst getName] /] 0] $inst
  }
}
puts "floorplan: memories by unit: [dict map {unit insts} $units {llength $insts}]"
foreach unit [dict keys $units] {
  if {$unit ni {u_wring u_loop}} {
    error "floorplan: memory of $unit has no place in the bank's strips"
  }
}
foreach unit {u_wring u_loop} {
  if {![dict exists $units $unit]} {
    error "floorplan: the bank has no memory in $unit"
  }
}

# Place the strips
# The window ring stands along the west edge and the loop unit's memories along
# the east edge, each turned so that its pins (the bottom edge of the macro)
# face the lanes in between. Both strips hang from the north edge, which leaves
# the south edge free for the bank controller and the interface pins.
set core [$block getCoreArea]
set macro_gap 20.0
proc place_strip {insts side} {
  global core macro_gap
  set top [ord::dbu_to_microns [$core yMax]]
  set sorted [lsort -decreasing -command {apply {{a b} {
    expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
  }}} $insts]
  foreach inst $sorted {
    set master [$inst getMaster]
    set across [ord::dbu_to_microns [$master getHeight]]
    set along [ord::dbu_to_microns [$master getWidth]]
    if {$side eq "west"} {
      set x [ord::dbu_to_microns [$core xMin]]
      set orientation R90
    } else {
      set x [expr {[ord::dbu_to_microns [$core xMax]] - $across}]
      set orientation R270
    }
    set y [expr {$top - $along}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at $x $y $orientation"
    set top [expr {$y - $macro_gap}]
  }
}
place_strip [dict get $units u_wring] west
place_strip [dict get $units u_loop] east

# Keep cells out of a halo round each memory
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Interface pins on the south edge, which touches the spine
place_pins -hor_layers Metal3 -ver_layers Metal4 \
  -exclude left:* -exclude right:* -exclude top:* -corner_avoidance 20 -min_distance 2

# Power grid
source [file join [file dirname [info script]] grid_bank.tcl]

# Swap the flops to scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

save_stage floorplan
