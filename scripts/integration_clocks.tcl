# Clock figures for the integration notes

source [file join [file dirname [info script]] .. flow spef.tcl]

proc fail {message} {
  puts "integration_clocks: FAIL $message"
  exit 1
}

foreach name {PDK_ROOT SIGNOFF_MODE CORNER FIGURES} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set figures $::env(FIGURES)
set scene ${mode}_$corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {256x64 256x16 64x64 256x32}
set bank l2trk_bank
set top l2trk
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}
set clocks {clk_core clk_smp clk_ring}
set started [clock milliseconds]

# Pick the views of the corner
# The kit characterizes its fast SRAMs at -55 C, so they go with the cells' -40 C library.
if {$mode ni {func shift} || ![dict exists {slow 1 fast 1} $corner]} {
  fail "$scene is no mode and corner of the design"
}
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner] cell_corner memory_corner
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach memory $memories {
  lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${memory}_c2_bm_bist_$memory_corner.lib
}
set netlists [list $build/$bank/final.v $build/$top/final.v]
set top_spef $build/$top/flat/$corner.spef
set bank_spef $build/$bank/flat/$corner.spef
set sdc constraints/$top.sdc
foreach path [list {*}$libraries {*}$netlists $top_spef $bank_spef $sdc] {
  if {![file readable $path] || [file size $path] == 0} {
    fail "$scene: missing $path"
  }
}

# Read both levels flat
puts "integration_clocks: $scene: reading libraries and netlists from $build"
if {![read_timing_design $libraries $netlists $top]} {
  fail "$scene: $top does not link"
}
puts "integration_clocks: $scene: reading parasitics"
read_spef $top_spef
foreach instance $bank_instances {
  read_spef -path $instance $bank_spef
}

# Constrain as sign-off does
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  fail "$scene: $sdc: $message"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
# Output pins on no net, such as unused spare cells', have no wire to annotate
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
  fail "$scene: the parasitic annotation report was not understood"
}
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] == 1 && [get_property $pin direction] eq "output" && [$pin net] eq "NULL"} {
    incr unannotated -1
  }
}
if {$unannotated > 0} {
  fail "$scene: drivers without parasitics"
}
set handle [open $figures w]
puts $handle "scene\t$scene"

# Insertion delay of every sink
# Sinks are the flop clock pins and both SRAM clock pins. Clock gates are
# no sinks, and the arrivals carry the SDC's derates.
if {$mode eq "func"} {
  set candidates {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match *lgcp* [get_property [$pin instance] ref_name]]} {
      dict set candidates [get_full_name $pin] $pin
    }
  }
  foreach memory [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach name {A_CLK A_BIST_CLK} {
      foreach pin [get_pins -quiet [get_full_name $memory]/$name] {
        dict set candidates [get_full_name $pin] $pin
      }
    }
  }
  foreach clock $clocks {
    set count 0
    set early 1e9
    set late -1e9
    set total 0.0
    foreach pin [dict values $candidates] {
      if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
      set min [get_property $pin arrival_min_rise]
      set max [get_property $pin arrival_max_rise]
      if {![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e6} continue
      incr count
      set early [expr {min($early, $min)}]
      set late [expr {max($late, $max)}]
      set total [expr {$total + ($min + $max) / 2.0}]
    }
    if {$count == 0} {
      fail "$scene: no sink of $clock has an arrival"
    }
    set mean [expr {$total / $count}]
    puts $handle [format "insertion\t%s\t%d\t%.4f\t%.4f\t%.4f" $clock $count $early $late $mean]
    puts [format "integration_clocks: %s: %s %d sinks, %.3f to %.3f ns, mean %.3f ns" $scene $clock $count $early $late $mean]
  }
}

# Worst slack between each pair of clocks
# In shift the three ports carry one 20 MHz clock, so these slacks are what
# the chip's tree may spend on skew between the ports. The scan paths are
# those into a scan data pin or a scan output. The rest are functional
# crossings, which the constraints time too although no flop takes its
# functional input in shift.
proc scan_path {path} {
  set end [$path pin]
  if {[get_property $end is_port]} {
    return [string match scan_out* [get_full_name $end]]
  }
  expr {[get_property $end lib_pin_name] eq "SCD"}
}

if {$mode eq "shift"} {
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} continue
      set fields {}
      foreach delay {max min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set all none
        set scan none
        foreach path $paths {
          set slack [sta::time_sta_ui [$path slack]]
          if {$all eq "none" || $slack < $all} {
            set all $slack
          }
          if {[scan_path $path] && ($scan eq "none" || $slack < $scan)} {
            set scan $slack
            set worst "[get_full_name [[[$path path] start_path] pin]] to [get_full_name [$path pin]]"
          }
        }
        dict set fields $delay [list $all $scan]
        if {$delay eq "min" && $scan ne "none"} {
          puts "integration_clocks: $scene: $from to $to, worst scan hold path $worst"
        }
      }
      set values [lmap value [concat [dict get $fields max] [dict get $fields min]] {
        expr {$value eq "none" ? "none" : [format %.4f $value]}
      }]
      puts $handle "between\t$from\t$to\t[join $values \t]"
      puts "integration_clocks: $scene: $from to $to, setup [lindex $values 0] (scan [lindex $values 1]),\
        hold [lindex $values 2] (scan [lindex $values 3])"
    }
  }
}
close $handle
puts [format "integration_clocks: %s: wrote %s in %.0f s" $scene $figures [expr {([clock milliseconds] - $started) / 1000.0}]]
exit 0
