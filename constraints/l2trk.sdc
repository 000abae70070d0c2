# Tracking engine top-level constraints

source /opt/signoff/sdc.tcl

# Select the mode
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
  error "l2trk.sdc: set SIGNOFF_MODE to func or shift"
}
set mode $::env(SIGNOFF_MODE)

# Clocks
# In shift mode the test access port drives all three clock ports from one 20 MHz source.
if {$mode eq "func"} {
  create_clock -name clk_core -period 6.45 [get_ports clk_core]
  create_clock -name clk_smp -period 20.0 [get_ports clk_smp]
  create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
} else {
  create_clock -name clk_core -period 50.0 [get_ports clk_core]
  create_clock -name clk_smp -period 50.0 [get_ports clk_smp]
  create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
}
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
if {$mode eq "func"} {
  # Functional mode: scan shift off, every flop takes its functional data.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset synchronizers and the banks' reset stages are in circuit.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode: every flop takes its scan data input.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the reset synchronizers and the banks' reset stages are bypassed so that scan controls every flop.
  set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical limits
set_max_fanout 8 [current_design]

# Drivers and loads
# Timing views are written without drivers, since a driver would count into every arc of the view.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets
# Budgets count from the mean clock arrival at the port registers. In shift mode
# every port takes the register ring's figures, 20 ns in and 22 ns out.
set core [at_mean_arrival clk_core]
set sample [at_mean_arrival clk_smp]
set ring [at_mean_arrival clk_ring]
if {$mode eq "func"} {
  set budget(samples) 8.0
  set budget(aiding) 2.6
  set budget(ready) 3.2
  set budget(epoch) 3.5
  set budget(measurements) 3.2
  set budget(accept) 2.6
  set budget(ring_in) 20.0
  set budget(ring_out) 22.0
  set budget(scan_in) 2.6
  set budget(scan_out) 3.2
} else {
  foreach name {samples aiding epoch accept ring_in scan_in} {
    set budget($name) 20.0
  }
  foreach name {ready measurements ring_out scan_out} {
    set budget($name) 22.0
  }
}

# L2 samples
set samples [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}$sample -max $budget(samples) $samples
set_input_delay {*}$sample -min 0.0 $samples

# L1 aiding
set aiding [get_ports {aid_data[*] aid_valid}]
set_input_delay {*}$core -max $budget(aiding) $aiding
set_input_delay {*}$core -min 0.0 $aiding
set_output_delay {*}$core -max $budget(ready) [get_ports aid_ready]
set_output_delay {*}$core -min 0.0 [get_ports aid_ready]

# Epoch
set_input_delay {*}$core -max $budget(epoch) [get_ports epoch]
set_input_delay {*}$core -min 0.0 [get_ports epoch]

# Measurements
set measurements [get_ports {meas_data[*] meas_valid}]
set_output_delay {*}$core -max $budget(measurements) $measurements
set_output_delay {*}$core -min 0.0 $measurements
set_input_delay {*}$core -max $budget(accept) [get_ports meas_ready]
set_input_delay {*}$core -min 0.0 [get_ports meas_ready]

# Register ring
set ring_inputs [get_ports {ring_rx_data[*] ring_rx_sof}]
set_input_delay {*}$ring -max $budget(ring_in) $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_tx_data[*] ring_tx_sof}]
set_output_delay {*}$ring -max $budget(ring_out) $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Scan chains
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core -max $budget(scan_in) $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core -max $budget(scan_out) $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs

# Resets
# Each reset is asserted asynchronously and released through its own
# synchronizer, or reaches every flop of its domain directly in shift mode.
# Bound each to one period of the fastest clock in the mode, so that the
# release reaches both synchronizer stages, or every flop, within a cycle.
set resets [get_ports {rst_core_n rst_smp_n rst_ring_n}]
if {$mode eq "func"} {
  set reset_bound 6.45
} else {
  set reset_bound 25.0
}
# The reset inputs are asynchronous, so their bound ignores clock latency.
set_max_delay $reset_bound -ignore_clock_latency -from $resets
# The reset inputs have no hold relation to any clock.
set_false_path -hold -from $resets

# Clock crossings
if {$mode eq "func"} {
  # The sample FIFO's Gray pointers and data cross between clk_smp and clk_core
  # through two-flop synchronizers. Bound each crossing to the core period so
  # that a pointer's bits arrive within one destination cycle of each other.
  set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
  # The same crossing into clk_smp.
  set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
  # The register ring node hands requests and replies between clk_ring and
  # clk_core through a synchronized handshake, so the data is stable when read.
  # The bound keeps the crossing within one core period.
  set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
  # The same handshake into clk_ring.
  set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
  # Crossings between asynchronous clocks have no hold relation.
  set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
  # Crossings between asynchronous clocks have no hold relation.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
  # Crossings between asynchronous clocks have no hold relation.
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
  # Crossings between asynchronous clocks have no hold relation.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
}
