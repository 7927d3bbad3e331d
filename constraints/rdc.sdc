# Ankaa-RDC constraints

if {![info exists ::SIGNOFF_MODE]} {
  set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
set mode $::SIGNOFF_MODE

# Periods by mode
switch -- $mode {
  func {
    set clk_period 7.04
    set ring_period 40.0
  }
  shift {
    set clk_period 50.0
    set ring_period 50.0
  }
  default {
    error "SIGNOFF_MODE is func or shift, not '$mode'"
  }
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "func"} {
  # Hold scan shift off in functional use, so that the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  # Take every reset through its synchronizer, as in functional use.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift the chains, with every flop on its scan input and every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
  # Bypass the reset synchronizers, as the tester does while shifting.
  set_case_analysis 1 [get_ports test_mode]
}

# Neighbouring drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

set sample_inputs [get_ports {a_in_* b_in_*}]
set word_outputs [get_ports {a_out_* b_out_*}]
set ring_inputs [get_ports {ring_in ring_update}]
set ring_outputs [get_ports ring_out]

# The last scan chain holds the ring node's flops, so its ports belong to
# ring_clk and the other chains' ports to clk
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set ring_scan_inputs [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_outputs [get_ports "scan_out\[$ring_chain\]"]
set test_inputs [get_ports {scan_en test_mode}]
set test_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend test_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend test_outputs {*}[get_ports "scan_out\[$chain\]"]
}

if {$mode eq "func"} {
  # Front end and formatter of both heads
  set_input_delay -max 2.8 {*}$core_clock $sample_inputs
  set_input_delay -min 0.0 {*}$core_clock $sample_inputs
  set_output_delay -max 3.2 {*}$core_clock $word_outputs
  set_output_delay -min 0.0 {*}$core_clock $word_outputs

  # Register ring
  set_input_delay -max 18.0 {*}$ring_clock $ring_inputs
  set_input_delay -min 0.0 {*}$ring_clock $ring_inputs
  set_output_delay -max 18.0 {*}$ring_clock $ring_outputs
  set_output_delay -min 0.0 {*}$ring_clock $ring_outputs

  # Test controller, idle in functional use
  set test_budget [expr {0.4 * $clk_period}]
  set_input_delay -max $test_budget {*}$core_clock $test_inputs
  set_input_delay -min 0.0 {*}$core_clock $test_inputs
  set_output_delay -max $test_budget {*}$core_clock $test_outputs
  set_output_delay -min 0.0 {*}$core_clock $test_outputs
  set ring_test_budget [expr {0.4 * $ring_period}]
  set_input_delay -max $ring_test_budget {*}$ring_clock $ring_scan_inputs
  set_input_delay -min 0.0 {*}$ring_clock $ring_scan_inputs
  set_output_delay -max $ring_test_budget {*}$ring_clock $ring_scan_outputs
  set_output_delay -min 0.0 {*}$ring_clock $ring_scan_outputs
} else {
  # Every port takes 40% of the shift period
  set core_budget [expr {0.4 * $clk_period}]
  set ring_budget [expr {0.4 * $ring_period}]
  set core_inputs [concat $sample_inputs $test_inputs]
  set core_outputs [concat $word_outputs $test_outputs]
  set_input_delay -max $core_budget {*}$core_clock $core_inputs
  set_input_delay -min 0.0 {*}$core_clock $core_inputs
  set_output_delay -max $core_budget {*}$core_clock $core_outputs
  set_output_delay -min 0.0 {*}$core_clock $core_outputs
  set_input_delay -max $ring_budget {*}$ring_clock [concat $ring_inputs $ring_scan_inputs]
  set_input_delay -min 0.0 {*}$ring_clock [concat $ring_inputs $ring_scan_inputs]
  set_output_delay -max $ring_budget {*}$ring_clock [concat $ring_outputs $ring_scan_outputs]
  set_output_delay -min 0.0 {*}$ring_clock [concat $ring_outputs $ring_scan_outputs]
}

# Asynchronous resets
set crossing_bound 7.04

# rst_n clears the core reset synchronizer at any time, and with test_mode it
# reaches every core flop. Bound it to one core period, since its release is
# retimed by the synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n has no relation to clk, so removal is checked only after the synchronizer.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n does the same for the ring node on ring_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# The release of ring_rst_n has no relation to ring_clk, so removal is checked only after the synchronizer.
set_false_path -hold -from [get_ports ring_rst_n]

# Ring crossing, in both modes. In shift mode every flop takes its scan input
# and each chain stays within one clock, so no path between the clocks is
# captured there either.
# Toggle handshake from the ring node to the register file: only the request toggle and the ring
# reset flag cross, through their synchronizers, and the request register is held stable until
# the toggle has been seen. Bound the paths to one core period so that the held bits settle first.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is meaningless between the unrelated clocks of the handshake.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Toggle handshake from the register file back to the ring node: the acknowledge toggle and the
# core reset flag cross through synchronizers while the response register is held stable.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is meaningless between the unrelated clocks of the handshake.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
