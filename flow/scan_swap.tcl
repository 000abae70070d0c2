# Scan flop swap

# Swap every flop for its scan twin, with the scan enable on the port and the
# scan data on the flop's own output until the chains are stitched
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?)_(\d+)$} $master -> kind size]} {
    continue
  }
  set twin [$db findMaster sg13g2_s${kind}_$size]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master"
  }

  # Note the connections, then replace the instance under the same name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block ${name}_scan_q]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable
  [$scan findITerm SCD] connect [dict get $connections Q]
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped for scan flops"

# Refuse a flop or latch that has no scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dl)} $master]} {
    error "scan_swap: [$inst getName] ($master) is not a scan flop"
  }
}
