# Tracking engine top-level floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
load_netlist

# Outline
# An L: the bounding box less the front end's notch at the southeast corner.
set width 3160.0
set height 2635.0
set notch {1896.0 0.0 3160.0 1054.0}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set die [list 0 0 $notch_x0 0 $notch_x0 $notch_y1 $width $notch_y1 $width $height 0 $height]
set inset_x 5.28
set inset_y 7.56
set core [list $inset_x $inset_y [expr {$notch_x0 - $inset_x}] $inset_y \
  [expr {$notch_x0 - $inset_x}] [expr {$notch_y1 + $inset_y}] [expr {$width - $inset_x}] [expr {$notch_y1 + $inset_y}] \
  [expr {$width - $inset_x}] [expr {$height - $inset_y}] $inset_x [expr {$height - $inset_y}]]
initialize_floorplan -die_area $die -core_area $core -site CoreSite

# Routing tracks
make_level_tracks

# Keep the notch empty of cells, wires and grid
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set notch_box [lmap value $notch {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# Spine of top logic, full width above the notch and the southern bank
set spine_y0 1240.0
set spine_y1 1395.0
set edge_x 12.5
set channel 30.0

# Find the banks and memories
set banks {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match RM_IHPSG13_* [$master getName]]} {
    dict lappend memories [lindex [split [$inst getName] /] 0] $inst
  } else {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
puts "floorplan: banks [lmap bank $banks {$bank getName}]"
puts "floorplan: memories by unit: [dict map {unit insts} $memories {llength $insts}]"
if {[llength $banks] != 4} {
  error "floorplan: expected four banks, found [llength $banks]"
}

# Place the banks
# Three face south on the spine's north side, west to east; the fourth sits in
# the west arm, mirrored about the x axis so that its interface edge faces north.
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
foreach bank [lrange $banks 0 2] column {0 1 2} {
  set x [expr {$edge_x + $column * ($bank_width + $channel)}]
  place_macro -macro_name [$bank getName] -location [list $x $spine_y1] -orientation R0 -exact
}
place_macro -macro_name [[lindex $banks 3] getName] -location [list $edge_x [expr {$spine_y0 - $bank_height}]] -orientation MX -exact
foreach bank $banks {
  $bank setPlacementStatus FIRM
}

# Place the memories in the pocket between the southern bank and the notch
# The memories block Metal1 to Metal4, so none stands along the pocket's north
# end, where the pocket's logic meets the spine: a snapshot there cut the
# pocket off from the spine and overflowed the global routes around its ends.
# One snapshot stands along the south end with its pins facing north, the
# other upright along the west side with its pins facing east, and the output
# FIFO along the notch with its pins facing west. The collection and the
# formatter sit between them, open to the spine.
set pocket_x0 [expr {$edge_x + $bank_width + $channel}]
set pocket_x1 $notch_x0
set pocket_y0 [expr {$spine_y0 - $bank_height}]
set pocket_y1 $spine_y0
set halo 15.0
set snapshots [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $memories u_obs]]
if {[llength $snapshots] != 2 || [llength [dict get $memories u_meas]] != 1 || [dict size $memories] != 2} {
  error "floorplan: expected two memories in u_obs and one in u_meas"
}
lassign $snapshots upright south
set snapshot_height [ord::dbu_to_microns [[$south getMaster] getHeight]]
place_macro -macro_name [$south getName] -orientation MX \
  -location [list [expr {$pocket_x0 + $halo}] [expr {$pocket_y0 + $halo}]]
# The upright snapshot's Metal4 supply pins run east to west and meet only
# the TopMetal1 straps. Its narrowest group, VDDARRAY along its west edge, is
# 18.9 um wide: centre the first VDD strap past the halo on it. The VDD straps
# lie 34.8 um into every bank on a 42.2 um pitch.
set strap_pitch 42.2
set vdd_strap [expr {$edge_x + 34.8}]
set array_group 18.9
set strap [expr {$vdd_strap + ceil(($pocket_x0 + $halo + $array_group / 2 - $vdd_strap) / $strap_pitch) * $strap_pitch}]
set upright_x [expr {$strap - $array_group / 2}]
place_macro -macro_name [$upright getName] -orientation R90 \
  -location [list $upright_x [expr {$pocket_y0 + 2 * $halo + $snapshot_height}]]
set fifo [lindex [dict get $memories u_meas] 0]
set fifo_across [ord::dbu_to_microns [[$fifo getMaster] getHeight]]
set fifo_along [ord::dbu_to_microns [[$fifo getMaster] getWidth]]
place_macro -macro_name [$fifo getName] -orientation R270 \
  -location [list [expr {$pocket_x1 - $halo - $fifo_across}] [expr {($pocket_y0 + $pocket_y1 - $fifo_along) / 2}]]
foreach inst [concat $snapshots $fifo] {
  $inst setPlacementStatus FIRM
}

# Keep cells out of a halo around each bank and memory
# A halo of half the channel leaves no rows between two banks or between a
# bank and the die edge, and no piece of row narrower than 50 um stays, so
# that the TopMetal1 straps (a pair every 42.2 um) reach every row.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 50

# Pins
# The samples enter across the notch's north edge near the inner corner, the
# aiding on the north edge above the channel between the first two banks, and
# everything else on the west edge at the spine.
set sample_ports [lsort -dictionary [lmap port [get_ports {smp_* clk_smp}] {get_name $port}]]
# The router takes the notch for an obstruction, so the sample pins keep the
# Metal4 spacing of 0.21 um from its edge.
set x [expr {$notch_x0 + 20.0}]
foreach port $sample_ports {
  place_pin -pin_name $port -layer Metal4 -location [list $x [expr {$notch_y1 + 0.71}]] -pin_size {0.2 1.0}
  set x [expr {$x + 1.92}]
}
set channel_x [expr {$edge_x + $bank_width + $channel / 2}]
set_io_pin_constraint -pin_names [get_ports {aid_*}] \
  -region top:[expr {$channel_x - 60}]-[expr {$channel_x + 60}]
set west_ports [lmap port [all_inputs] {get_name $port}]
lappend west_ports {*}[lmap port [all_outputs] {get_name $port}]
set west_ports [lsearch -all -inline -not -regexp $west_ports {^(smp_|clk_smp$|aid_)}]
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:[expr {$spine_y0 + 5}]-[expr {$spine_y1 - 5}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# Power grid
source [file join [file dirname [info script]] grid_top.tcl]

# Swap the flops to scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

save_stage floorplan
