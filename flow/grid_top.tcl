# Tracking engine top-level power grid

# Supply nets
connect_supplies

# Rails and straps
# The TopMetal1 straps repeat the banks' own (4 um on a 42.2 um pitch, VSS at
# 13.7 um and VDD at 34.8 um in the bank's frame), shifted by the banks' x of
# 12.5 um plus whole bank pitches, so that they lie on every bank's straps.
# Metal5 spreads the supply sideways in the spine, the band and the pocket,
# where the banks block it. Its straps run along the spine, where Metal3 and
# Metal5 carry the western banks' buses, about 600 nets past x = 1,030 um in
# 155 um. One pair every 60.48 um leaves those layers to the buses.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 60.48 -spacing 6.36 -offset 1.29
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 42.2 -offset 20.92
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Upright memories
# Their Metal4 supply pins run north to south and Metal5 straps of their own
# cross them. The straps' pitch of 15.12 um puts a strap of each net within
# every pin group of at least 17 um, the narrowest being VDDARRAY (19 um).
define_pdn_grid -name upright_memory -macro -cells {RM_IHPSG13_.*} -orient {R0 MX MY R180} -halo 5.0 -grid_over_boundary
add_pdn_stripe -grid upright_memory -layer Metal5 -width 1.2 -pitch 15.12 -spacing 6.36 -offset 1.29
add_pdn_connect -grid upright_memory -layers {Metal4 Metal5}
add_pdn_connect -grid upright_memory -layers {Metal5 TopMetal1}

# Turned memories
# Their pins run east to west under the TopMetal1 straps.
define_pdn_grid -name turned_memory -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} -halo 5.0 -grid_over_boundary
add_pdn_connect -grid turned_memory -layers {Metal4 TopMetal1}

pdngen

# Banks
# The top's straps stop at each bank. Lay a strap of the same width over each
# of the bank's TopMetal1 supply pins, from edge to edge, where it meets the
# top's straps on both sides. Carry it on across the margin between the bank
# and the core's north or south edge, where the taps sit and no row holds the
# top's own straps.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {round(30.0 * $dbu)}]

# Read the taps
set taps {}
set stream [open [file join [file dirname [info script]] l2trk_taps.toml]]
foreach {match x y} [regexp -all -inline {\["TopMetal1", *([0-9.]+), *([0-9.]+)\]} [read $stream]] {
  lappend taps [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $stream

# Lay the straps
# A tap's whole current runs along the one strap under it to the middle of
# the bank, so that strap is laid 16 um wide instead of 4. Two adjacent feed
# straps of opposite nets still stand 5.1 um apart.
set feed_width [expr {round(16.0 * $dbu)}]
set laid 0
set fed 0
foreach bank [$block getInsts] {
  set master [$bank getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set outline [$bank getBBox]
  set strap_y0 [expr {[$outline yMin] - [$core yMin] < $margin ? [$core yMin] : [$outline yMin]}]
  set strap_y1 [expr {[$core yMax] - [$outline yMax] < $margin ? [$core yMax] : [$outline yMax]}]
  set transform [$bank getTransform]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      continue
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        set layer [$shape getTechLayer]
        if {[$layer getName] ne "TopMetal1"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        set strap_x0 [$rect xMin]
        set strap_x1 [$rect xMax]
        foreach tap $taps {
          lassign $tap x y
          if {$x >= $strap_x0 && $x <= $strap_x1 && $y >= $strap_y0 && $y <= $strap_y1} {
            set middle [expr {($strap_x0 + $strap_x1) / 2}]
            set strap_x0 [expr {$middle - $feed_width / 2}]
            set strap_x1 [expr {$middle + $feed_width / 2}]
            incr fed
            break
          }
        }
        odb::dbSBox_create $wire $layer $strap_x0 $strap_y0 $strap_x1 $strap_y1 STRIPE
        incr laid
      }
    }
  }
}
puts "grid: $laid straps laid over the banks' supply pins, $fed of them under taps"

# Check that every shape and supply pin is joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
