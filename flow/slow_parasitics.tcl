# Slow corner parasitics for clock balance

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spef.tcl]

# Read the routed level
read_physical
read_def $::env(DEF)

# Extract and scale to the slow corner
# The rules are nominal, and sign-off scales their capacitance by 1.12 at the
# slow corner. This is the extraction that the flat skew check reads.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(SLOW_SPEF)
write_spef $spef.nominal
convert_spef $spef.nominal $spef 1.12
file delete $spef.nominal
puts "slow_parasitics: wrote $spef"

# Write the netlist that the parasitics belong to
if {[info exists ::env(NETLIST)]} {
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(NETLIST)
}
