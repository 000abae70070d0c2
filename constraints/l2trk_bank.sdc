# Correlator bank constraints

source /opt/signoff/sdc.tcl

# Select the mode
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
  error "l2trk_bank.sdc: set SIGNOFF_MODE to func or shift"
}
set mode $::env(SIGNOFF_MODE)

# Core clock, from the top's trunk, or from the test access port in shift
if {$mode eq "func"} {
  create_clock -name clk_core -period 6.45 [get_ports clk_core]
} else {
  create_clock -name clk_core -period 50.0 [get_ports clk_core]
}
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
if {$mode eq "func"} {
  # Functional mode: scan shift off, every flop takes its functional data.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset stage is in circuit.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode: every flop takes its scan data input.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the reset stage is bypassed so that scan controls every flop.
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
# Every bank input is captured by a port register and every output leaves one,
# so a path between top and bank is a register in the spine, a wire with
# buffers, and a port register in the bank. The period less setup uncertainty
# (6.45 - 0.2 = 6.25 ns) is split evenly, about 3.1 ns on each side. At the top
# that covers the spine register's clock-to-output (about 0.5 ns slow) and up to
# 1.1 mm of buffered wire (half a bank edge and the channel, about 1.2 ns), with
# 1.4 ns left for detours to the corner pins. In shift mode the bank takes the
# top's shift budgets (20 ns in, 22 ns out) plus 2 ns for the top's wire.
set core [at_mean_arrival clk_core]
if {$mode eq "func"} {
  set input_max 3.1
  set output_max 3.1
} else {
  set input_max 22.0
  set output_max 24.0
}

# Samples
set samples [get_ports {smp_data[*] smp_valid smp_epoch}]
set_input_delay {*}$core -max $input_max $samples
set_input_delay {*}$core -min 0.0 $samples

# Aiding
set aiding [get_ports {aid_data[*] aid_valid}]
set_input_delay {*}$core -max $input_max $aiding
set_input_delay {*}$core -min 0.0 $aiding

# Register bus
set requests [get_ports {cfg_addr[*] cfg_wdata[*] cfg_write cfg_read}]
set_input_delay {*}$core -max $input_max $requests
set_input_delay {*}$core -min 0.0 $requests
set replies [get_ports {cfg_rdata[*] cfg_rvalid}]
set_output_delay {*}$core -max $output_max $replies
set_output_delay {*}$core -min 0.0 $replies

# Observables
set observables [get_ports {obs_data[*] obs_valid}]
set_output_delay {*}$core -max $output_max $observables
set_output_delay {*}$core -min 0.0 $observables

# Memory BIST
set bist_requests [get_ports {bist_en bist_op[*] bist_addr[*] bist_pattern[*] bist_clear}]
set_input_delay {*}$core -max $input_max $bist_requests
set_input_delay {*}$core -min 0.0 $bist_requests
set bist_results [get_ports {bist_fail[*]}]
set_output_delay {*}$core -max $output_max $bist_results
set_output_delay {*}$core -min 0.0 $bist_results

# Scan chains
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core -max $input_max $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core -max $output_max $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs

# Reset
# In func the port reaches only the reset stage's flops, and each stage flop
# releases its unit on the next edge, a recovery check of one cycle.
set reset [get_ports rst_core_n]
if {$mode eq "func"} {
  set_input_delay {*}$core -max $input_max $reset
  set_input_delay {*}$core -min 0.0 $reset
} else {
  # In shift mode the reset comes straight from the top's port, past its
  # synchronizer and the bank's stage, so it is asynchronous here. Bound it
  # to half the shift period.
  set_max_delay 25.0 -ignore_clock_latency -from $reset
  # The asynchronous reset has no hold relation to the clock.
  set_false_path -hold -from $reset
}
