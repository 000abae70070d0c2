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

# Read the taps and their nets
set taps {}
set tap_net ""
set stream [open [file join [file dirname [info script]] l2trk_taps.toml]]
while {[gets $stream line] >= 0} {
  regexp {^sources\.(\w+)} $line match tap_net
  if {[regexp {\["TopMetal1", *([0-9.]+), *([0-9.]+)\]} $line match x y]} {
    lappend taps [list $tap_net [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $stream

# Find the combs at the north taps
# The north taps feed u_bank1 from one end, so their current runs down half
# the bank's height. In the margin north of the bank, a TopMetal1 bar joins
# each north tap's strap to the next straps of its net, up to 130 um away on
# the side away from the other net's tap, and those straps are laid as wide
# as the tap's. The other net's straps under the bar end at the bank's edge.
set comb_reach [expr {round(130.0 * $dbu)}]
set combs {}
foreach tap $taps {
  lassign $tap tap_net x y
  if {[$core yMax] - $y > $margin} {
    continue
  }
  set partner_x ""
  foreach other $taps {
    lassign $other other_net other_x other_y
    if {$other_net ne $tap_net && [$core yMax] - $other_y <= $margin
        && ($partner_x eq "" || abs($other_x - $x) < abs($partner_x - $x))} {
      set partner_x $other_x
    }
  }
  if {$partner_x > $x} {
    lappend combs [list $tap_net [expr {$x - $comb_reach}] $x]
  } else {
    lappend combs [list $tap_net $x [expr {$x + $comb_reach}]]
  }
}

# Lay the straps
# A tap's whole current runs along the straps under it and its comb to the
# middle of the bank, so those straps are laid 16 um wide instead of 4. Two
# adjacent wide straps of opposite nets still stand 5.1 um apart.
set feed_width [expr {round(16.0 * $dbu)}]
set bar_gap [expr {round(2.0 * $dbu)}]
set laid 0
set fed 0
set bars {}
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
    set net_name [$net getName]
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
        set middle [expr {($strap_x0 + $strap_x1) / 2}]
        set top $strap_y1
        set wide 0
        foreach tap $taps {
          lassign $tap tap_net x y
          if {$x >= $strap_x0 && $x <= $strap_x1 && $y >= $strap_y0 && $y <= $strap_y1} {
            set wide 1
            incr fed
            break
          }
        }
        foreach comb $combs {
          lassign $comb comb_net comb_x0 comb_x1
          if {$middle < $comb_x0 || $middle > $comb_x1 || $strap_y1 != [$core yMax]} {
            continue
          }
          if {$comb_net eq $net_name} {
            set wide 1
            dict lappend bars $comb [list [expr {$middle - $feed_width / 2}] [expr {$middle + $feed_width / 2}] [$outline yMax]]
          } else {
            set top [$outline yMax]
          }
        }
        if {$wide} {
          set strap_x0 [expr {$middle - $feed_width / 2}]
          set strap_x1 [expr {$middle + $feed_width / 2}]
        }
        odb::dbSBox_create $wire $layer $strap_x0 $strap_y0 $strap_x1 $top STRIPE
        incr laid
      }
    }
  }
}

# Lay the comb bars
# The core grid runs both nets' TopMetal1 straps and a VDD strap on Metal5
# through the margin. Under a bar, take out the other net's shapes and vias,
# and lay its straps again up to the bank's edge.
set layer [[ord::get_db_tech] findLayer TopMetal1]
# Test whether a box comes within the gap of a bar
proc near_bar {bar box_x0 box_y0 box_x1 box_y1} {
  lassign $bar x0 y0 x1 y1 gap
  expr {$box_x1 + $gap > $x0 && $box_x0 - $gap < $x1 && $box_y1 + $gap > $y0 && $box_y0 - $gap < $y1}
}
dict for {comb straps} $bars {
  set net_name [lindex $comb 0]
  set x0 [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 1}]]
  set y0 [expr {[tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 2}]] + $bar_gap}]
  set y1 [$core yMax]
  set bar [list $x0 $y0 $x1 $y1 $bar_gap]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set cleared 0
  foreach swire [$other getSWires] {
    set boxes [$swire getWires]
    foreach box $boxes {
      if {![near_bar $bar [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
      }
      if {![$box isVia] && [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set shape [list [$box isVia] [$box xMin] [$box yMin] [$box xMax]]
      odb::dbSBox_destroy $box
      incr cleared
      lassign $shape via box_x0 box_y0 box_x1
      if {!$via && $box_y0 < $y0 - $bar_gap} {
        odb::dbSBox_create $swire $layer $box_x0 $box_y0 $box_x1 [expr {$y0 - $bar_gap}] STRIPE
      }
    }
  }
  foreach port [$other getBTerms] {
    foreach pin [$port getBPins] {
      set shapes [lmap box [$pin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
      set hit 0
      foreach shape $shapes {
        lassign $shape box_layer box_x0 box_y0 box_x1 box_y1
        if {$box_layer eq $layer && [near_bar $bar $box_x0 $box_y0 $box_x1 $box_y1]} {
          set hit 1
        }
      }
      if {!$hit} {
        continue
      }
      odb::dbBPin_destroy $pin
      incr cleared
      set pin [odb::dbBPin_create $port]
      foreach shape $shapes {
        lassign $shape box_layer box_x0 box_y0 box_x1 box_y1
        if {$box_layer eq $layer && $box_x1 + $bar_gap > $x0 && $box_x0 - $bar_gap < $x1} {
          set box_y1 [expr {min($box_y1, $y0 - $bar_gap)}]
        }
        if {$box_y1 > $box_y0} {
          odb::dbBox_create $pin $box_layer $box_x0 $box_y0 $box_x1 $box_y1
        }
      }
      $pin setPlacementStatus FIRM
    }
  }
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
  puts "grid: $net_name comb joins [llength $straps] straps from x = [expr {$x0 / double($dbu)}] to [expr {$x1 / double($dbu)}] um, $cleared shapes of [$other getName] cleared"
}
puts "grid: $laid straps laid over the banks' supply pins, $fed of them under taps"

# Check that every shape and supply pin is joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
