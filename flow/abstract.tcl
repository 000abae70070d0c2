# Abstract and timing view of a level

source [file join [file dirname [info script]] common.tcl]
load_stage final
file mkdir $build/abstract
set mode $::env(SIGNOFF_MODE)

# Abstract, written once with the functional slow view
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}

# Timing view of this mode and corner, from extracted parasitics
# The functional views keep their names, since the top's flow reads them.
set name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name $name $build/abstract/$name.lib
