# Bank abstract and timing view

source [file join [file dirname [info script]] common.tcl]
load_stage final
file mkdir $build/abstract

# Abstract, with Metal1 to Metal5 blocked over the whole bank
# TopMetal1 carries only the bank's supply straps, which the abstract shows as
# pins. Drop its blockage so that the top can lay its straps on them and route
# between them.
if {$corner eq "slow"} {
  set lef $build/abstract/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set text [regsub {\n *LAYER TopMetal1 ;\n *RECT [^;]*;(?=\n *END\n)} $text ""]
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}

# Timing view of this corner, from extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${level}_$corner $build/abstract/${level}_$corner.lib
