# Spare cells for metal-only changes, sourced by the bank's clock tree stage
# once its tree is built, and by the top's placement stage before the stitch
#
# Clusters of spare cells stand at centres that a pass over the level's
# standard-cell rows chooses, so that every row lies as near as the cluster
# count allows to one cluster. Each cluster holds the mix of the plan's
# section Spare cells. Gate inputs are tied low through tie cells of the
# cluster's own (at most eight inputs a tie, the kit's fanout limit), and
# gate outputs stay unconnected. The spare flop's reset is tied high and its
# data input low. In the bank it takes its clock from the nearest leaf of the
# tree that clocks only flops and has room under the fanout limit, stands
# among that leaf's flops, so that its clock arrives with theirs, and joins
# the scan chain of the nearest core-clock flop, after that flop. The bank's
# spares go in after the tree so that the tree and the placement under it
# are those of the bank without them. At the top the spare flop takes the
# core clock's port net, for the tree builder to give it a leaf, and the
# scan enable's, and the stitch puts it into a chain. A used spare is thus
# clocked and scanned as built. Every spare is marked do-not-touch, so that
# no repair removes or resizes it; the top's flops get the mark once they are
# stitched and again once the tree is built, since the tree builder stops on
# a do-not-touch sink.

set spare_block [ord::get_db_block]
set spare_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clusters a level; the plan gives the figures and the distance they reach
set spare_clusters [dict get {l2trk_bank 9 l2trk 24} $level]

# The bank's spares go in after its tree, the top's before it
# The top's leaves that clock flops alone and have room lie up to 1 mm from a
# cluster, so the top's spare flops are built into the tree as its sinks.
set spare_after_tree [expr {$level eq "l2trk_bank"}]

# One cluster: instance suffix, master, inputs tied low, inputs tied high
# The flop's scan pins are left to the stitch and its clock to the tree.
set spare_mix {
  inv0   sg13g2_inv_1     {A}             {}
  inv1   sg13g2_inv_1     {A}             {}
  nand2  sg13g2_nand2_1   {A B}           {}
  nor2   sg13g2_nor2_1    {A B}           {}
  nand2b sg13g2_nand2b_1  {A_N B}         {}
  nor2b  sg13g2_nor2b_1   {A B_N}         {}
  a21oi  sg13g2_a21oi_1   {A1 A2 B1}      {}
  o21ai  sg13g2_o21ai_1   {A1 A2 B1}      {}
  mux2   sg13g2_mux2_1    {A0 A1 S}       {}
  buf    sg13g2_buf_2     {A}             {}
  flop   sg13g2_sdfrbpq_1 {D}             {RESET_B}
  cgate  sg13g2_slgcp_1   {GATE SCE CLK}  {}
}
set spare_tie_fanout 8

# Sample points along the standard-cell rows, every 20 um along each row
proc spare_row_points {} {
  global spare_block
  set points {}
  foreach row [$spare_block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set step [ord::microns_to_dbu 20.0]
    for {set x [expr {[$box xMin] + $step / 2.0}]} {$x < [$box xMax]} {set x [expr {$x + $step}]} {
      lappend points [list [expr {int($x)}] [expr {int($y)}]]
    }
  }
  return $points
}

# Index of the centre nearest a point, and its Manhattan distance
proc spare_nearest {point centres} {
  lassign $point x y
  set best -1
  set best_distance 0
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Centres: start from the point nearest the rows' middle and add the point
# farthest from those chosen, move each centre to the mean of its points for
# twenty rounds, then for twenty more to the row point nearest the middle of
# its points in Manhattan distance, which shortens the longest reach
proc spare_centres {points count} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set middle [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  set first [lindex [spare_nearest $middle $points] 0]
  set centres [list [lindex $points $first]]
  while {[llength $centres] < $count} {
    set far ""
    set far_distance -1
    foreach point $points {
      set distance [lindex [spare_nearest $point $centres] 1]
      if {$distance > $far_distance} {
        set far $point
        set far_distance $distance
      }
    }
    lappend centres $far
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      set index [lindex [spare_nearest $point $centres] 0]
      lassign [lindex $sums $index] ax ay n
      lassign $point x y
      lset sums $index [list [expr {$ax + $x}] [expr {$ay + $y}] [expr {$n + 1}]]
    }
    set moved {}
    foreach sum $sums centre $centres {
      lassign $sum ax ay n
      lappend moved [expr {$n > 0 ? [list [expr {$ax / $n}] [expr {$ay / $n}]] : $centre}]
    }
    set centres $moved
  }
  for {set round 0} {$round < 20} {incr round} {
    set ranges [lrepeat $count {}]
    foreach point $points {
      set index [lindex [spare_nearest $point $centres] 0]
      lassign $point x y
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      set range [lindex $ranges $index]
      if {$range eq ""} {
        set range [list $u $u $v $v]
      }
      lassign $range u0 u1 v0 v1
      lset ranges $index [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
    }
    set moved {}
    foreach range $ranges centre $centres {
      if {$range eq ""} {
        lappend moved $centre
        continue
      }
      lassign $range u0 u1 v0 v1
      set u [expr {($u0 + $u1) / 2.0}]
      set v [expr {($v0 + $v1) / 2.0}]
      set middle [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
      lappend moved [lindex $points [lindex [spare_nearest $middle $points] 0]]
    }
    set centres $moved
  }
  return $centres
}

# The row that holds a point
proc spare_row_at {x y} {
  global spare_block
  foreach row [$spare_block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  error "spares: no row at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

# A net from a tie cell of the cluster, opening a new tie each eight loads
proc spare_tie {cluster level_name} {
  global spare_block spare_ties spare_tie_fanout spare_new
  set key $cluster/$level_name
  if {![info exists spare_ties($key)] || [lindex $spare_ties($key) 1] >= $spare_tie_fanout} {
    set count [expr {[info exists spare_ties(count/$key)] ? $spare_ties(count/$key) : 0}]
    set spare_ties(count/$key) [expr {$count + 1}]
    set master [expr {$level_name eq "lo" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set pin [expr {$level_name eq "lo" ? "L_LO" : "L_HI"}]
    set inst [odb::dbInst_create $spare_block [[ord::get_db] findMaster $master] spare_${cluster}_tie${level_name}$count]
    set net [odb::dbNet_create $spare_block spare_${cluster}_${level_name}$count]
    [$inst findITerm $pin] connect $net
    $inst setDoNotTouch 1
    lappend spare_new $inst
    set spare_ties($key) [list $net 0]
  }
  lassign $spare_ties($key) net used
  set spare_ties($key) [list $net [expr {$used + 1}]]
  return $net
}

# Loads of a net's input pins
proc spare_loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}

# Centre of an instance
proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {$spare_after_tree} {
  # Leaf nets of the core clock's tree that clock only flops and have room for
  # one more, with their latest arrival and the middle of their flops
  # A leaf that feeds clock gates lies a level or more earlier in the tree.
  estimate_parasitics -placement
  set spare_leaves {}
  foreach net [$spare_block getNets] {
    if {![string match clknet_leaf_*_clk_core [$net getName]] || [spare_loads $net] >= $spare_tie_fanout} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
          set xs {}
          break
        }
        lassign [spare_centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set arrival [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets [$net getName]]] {expr {
        [get_property $pin direction] eq "input" ? [get_property $pin arrival_max_rise] : [continue]}}]]
      lappend spare_leaves [list $net $arrival [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    }
  }
  
  # The nearest leaf to a point, taken out of the list, with the middle of its
  # flops
  proc spare_leaf {x y} {
    global spare_leaves
    lassign [spare_take spare_leaves $x $y] net arrival place
    lassign $place lx ly
    puts [format "spares: clock from %s, flops at %.3f ns, %.0f um from the cluster" [$net getName] $arrival \
      [ord::dbu_to_microns [expr {int(abs($lx - $x) + abs($ly - $y))}]]]
    return [list $net $place]
  }
  
  # Instances by the names that the chain list gives, without escapes
  set spare_by_name {}
  foreach inst [$spare_block getInsts] {
    dict set spare_by_name [string map {\\ {}} [$inst getName]] $inst
  }
  
  # Scan flops of the core clock's chains, each with its successor
  set handle [open $build/place_chains.txt]
  set chain_lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set spare_links {}
  set previous ""
  set domain ""
  foreach line $chain_lines {
    if {[regexp {^chain \S+ \S+ \S+ (\S+)} $line -> domain]} {
      set previous ""
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      if {$previous ne "" && $domain eq "clk_core"} {
        set inst [dict get $spare_by_name $previous]
        lappend spare_links [list $previous $name [spare_centre $inst]]
      }
      set previous $name
    }
  }
  if {[llength $spare_leaves] == 0 || [llength $spare_links] == 0} {
    error "spares: no clock leaf with room or no core-clock chain"
  }
}

# The entry of a list of {item {x y}} nearest a point, taken out of the list
proc spare_take {listname x y} {
  upvar $listname entries
  set best -1
  set best_distance 0
  set index 0
  foreach entry $entries {
    lassign [lindex $entry end] ex ey
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set entry [lindex $entries $best]
  set entries [lreplace $entries $best $best]
  return $entry
}

# Put a spare flop into its chain after a flop, on the scan enable of the next
proc spare_link {flop link} {
  global spare_by_name spare_inserted
  lassign $link before after
  set next [dict get $spare_by_name $after]
  set scan_in [$next findITerm SCD]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SCD] connect $chain_net
  $scan_in connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCE] connect [spare_enable [$next findITerm SCE] {*}[spare_centre $flop]]
  dict set spare_inserted $before [$flop getName]
}

# A scan enable net for a spare flop: the next flop's if it has room under
# the fanout limit, else the nearest one that has
proc spare_enable {next_pin x y} {
  global spare_block spare_tie_fanout
  set net [$next_pin getNet]
  if {[spare_loads $net] < $spare_tie_fanout} {
    return $net
  }
  set best ""
  foreach candidate [$spare_block getNets] {
    if {[spare_loads $candidate] >= $spare_tie_fanout} {
      continue
    }
    set driver ""
    set enables 0
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        incr enables
      }
    }
    if {$driver eq "" || $enables == 0} {
      continue
    }
    lassign [spare_centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no scan enable net with room"
  }
  return $best
}
set spare_inserted {}

# Lay cells out side by side along the row at a point, for the placer to
# legalize
proc spare_lay_out {insts place} {
  global spare_area spare_cells
  lassign $place cx cy
  set row [spare_row_at $cx $cy]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {max([$row_box xMin], min([$row_box xMax] - $width, int($cx - $width / 2)))}]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    incr spare_cells
  }
}

# Build the clusters and lay each one out along its row from the centre; the
# flop goes beside the flops of its clock leaf
set points [spare_row_points]
set centres [spare_centres $points $spare_clusters]
set spare_area 0.0
set spare_cells 0
set cluster_index 0
foreach centre $centres {
  set cluster [format c%02d $cluster_index]
  incr cluster_index
  set spare_new {}
  foreach {suffix master_name low high} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $spare_block $master spare_${cluster}_$suffix]
    foreach pin $low {
      [$inst findITerm $pin] connect [spare_tie $cluster lo]
    }
    foreach pin $high {
      [$inst findITerm $pin] connect [spare_tie $cluster hi]
    }
    if {$suffix eq "flop" && $spare_after_tree} {
      lassign $centre cx cy
      lassign [spare_leaf $cx $cy] leaf flop_place
      [$inst findITerm CLK] connect $leaf
      [$inst findITerm Q] connect [odb::dbNet_create $spare_block spare_${cluster}_q]
      spare_link $inst [spare_take spare_links {*}$flop_place]
      spare_lay_out [list $inst] $flop_place
    } elseif {$suffix eq "flop"} {
      [$inst findITerm CLK] connect [[$spare_block findBTerm clk_core] getNet]
      [$inst findITerm SCE] connect [[$spare_block findBTerm scan_en] getNet]
      [$inst findITerm Q] connect [odb::dbNet_create $spare_block spare_${cluster}_q]
      lappend spare_new $inst
    } else {
      lappend spare_new $inst
    }
    if {$suffix ne "flop" || $spare_after_tree} {
      $inst setDoNotTouch 1
    }
  }
  spare_lay_out $spare_new $centre
  puts [format "spares: cluster %s at (%.1f, %.1f) um, %d cells" $cluster [ord::dbu_to_microns [lindex $centre 0]] \
    [ord::dbu_to_microns [lindex $centre 1]] [expr {[llength $spare_new] + $spare_after_tree}]]
}

# Keep the ties' nets as they are
foreach net [$spare_block getNets] {
  if {[regexp {^spare_c\d+_(lo|hi)\d+$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

if {$spare_after_tree} {
  # Write the chains with the spare flops in them
  set handle [open $build/scan_chains.txt w]
  set inserted {}
  foreach line $chain_lines {
    if {[regexp {^(chain \S+ \S+ \S+ \S+) (\d+)$} $line -> head count]} {
      if {[info exists chain_head]} {
        puts $handle "$chain_head [llength $chain_names]"
        foreach name $chain_names {
          puts $handle "  $name"
        }
      }
      set chain_head $head
      set chain_names {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      lappend chain_names $name
      if {[dict exists $spare_inserted $name]} {
        lappend chain_names [dict get $spare_inserted $name]
      }
    } else {
      if {[info exists chain_head]} {
        puts $handle "$chain_head [llength $chain_names]"
        foreach name $chain_names {
          puts $handle "  $name"
        }
        unset chain_head
      }
      puts $handle $line
    }
  }
  if {[info exists chain_head]} {
    puts $handle "$chain_head [llength $chain_names]"
    foreach name $chain_names {
      puts $handle "  $name"
    }
  }
  close $handle
}

# The farthest row point from its nearest cluster
set reach 0
foreach point $points {
  set reach [expr {max($reach, [lindex [spare_nearest $point $centres] 1])}]
}
global_connect
record spares clusters $spare_clusters cells $spare_cells area_um2 [format %.1f $spare_area] \
  reach_um [format %.1f [ord::dbu_to_microns [expr {int($reach)}]]]
