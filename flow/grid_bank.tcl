# Correlator bank power grid

# Supply nets
connect_supplies

# Rails and straps
# Metal5 straps lie between two rails, never over one, and stay 1.2 um wide:
# a wider or centred strap blocks the via stacks from the neighbouring rails
# up to TopMetal1. The TopMetal1 pair repeats every 42.2 um, 25 times in the
# bank pitch of the north arm (1,025 um of bank and 30 um of channel), so the
# top's straps land on every bank's straps, mirrored or not.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 30.24 -spacing 10.14 -offset 1.29
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 42.2 -offset 8.42
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Memory supply pins
# The memories stand turned by a quarter, so their Metal4 supply pins run
# east to west and the TopMetal1 straps cross them. The strap offset puts the
# VDD straps at x = 34.8 um modulo 42.2 (VSS at 13.7), which lands one on each
# group of VDD and VDDARRAY pins of all three memories as the floorplan places
# them. The narrowest group, VDDARRAY of the 64x64 on the east edge, is 19 um
# wide and takes the strap at x = 1,010 um.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -halo 5.0 -grid_over_boundary
add_pdn_connect -grid memory -layers {Metal4 TopMetal1}

pdngen

# Check that every shape and supply pin is joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
