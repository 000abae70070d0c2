# Netlists and parasitics of a routed level for hand-off

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spef.tcl]
set views $::env(VIEWS_DIR)
file mkdir $views

# Read the routed level
read_physical
read_def $build/final.def

# Write the netlists without fill, with and without supply pins
set fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill $views/$level.v
write_verilog -include_pwr_gnd -remove_cells $fill $views/$level.pg.v
puts "view_parasitics: wrote $views/$level.v and $level.pg.v"

# Extract once and scale to each corner
# The rules are nominal. Sign-off scales their capacitance by 1.12 at the slow
# corner (max RC) and by 0.88 at the fast one (min RC). Names keep their
# slashes escaped, so that the parasitics annotate the flat netlist above.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$level.nominal.spef
foreach {name scale} {slow 1.12 typ 1.0 fast 0.88} {
  convert_spef $views/$level.nominal.spef $views/${level}_$name.spef $scale
  puts "view_parasitics: wrote $views/${level}_$name.spef, capacitance scaled by $scale"
}
file delete $views/$level.nominal.spef
