# SPEF copy and design read for flat layouts

# Copy a SPEF for a flat netlist at a corner's capacitance
# The layouts are flat and keep slashes inside names, which the reader would
# take for hierarchy. Each slash in the name map is escaped, the divider is
# set back to a slash, and the capacitance unit is multiplied by the scale.
proc convert_spef {source_path target_path scale} {
  set source [open $source_path]
  set target [open $target_path.new w]
  set scaled 0
  set names 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT ([\d.eE+-]+) (\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set scaled 1
    } elseif {[string match {\*DIVIDER *} $line]} {
      set line "*DIVIDER /"
    } elseif {[string match {\*NAME_MAP*} $line]} {
      set names 1
    } elseif {$names && [regexp {^\*[0-9]+ } $line]} {
      regsub -all {([^\\])/} $line {\1\\/} line
    } elseif {$names && [string match {\**} $line]} {
      puts $target $line
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    file delete $target_path.new
    error "convert_spef: no C_UNIT line in $source_path"
  }
  file rename -force $target_path.new $target_path
}

# Read the libraries and netlists of a timing run, and link the design
proc read_timing_design {libraries netlists design} {
  sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
  catch {suppress_message STA 1212}
  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  return [link_design $design]
}
