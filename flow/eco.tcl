# Ankaa-RDC timing closure on the routed database, by ECO

source flow/setup.tcl
read_db $build_dir/5_2_route.odb
set_wire_parasitics
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use
set block [ord::get_db_block]
file mkdir $build_dir/reports
set ::clock_tree_built 1
read_constraints func
source flow/routed.tcl

# Count slew and capacitance violations of the Liberty limits alone. The flow
# holds slews to a tighter design limit, which sign-off does not judge.
proc liberty_violations {} {
  set_max_transition 100 [current_design]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_max_transition 0.8 [current_design]
  return $count
}

# Close timing on extracted parasitics. Each round repairs slew, capacitance,
# setup and hold, then reroutes the nets of every cell that changed or moved.
# The rounds are off: with setup repaired at global route, the routed
# database read -0.127 ns in run r13, and one round took it to -1.275 ns
# (a path-metric register left driving 161 fF at 1.0 ns of slew after the
# reroute) in 80 minutes. The stage only extracts, and fix.tcl repairs on
# that extraction.
set eco_rounds 1
set current $build_dir/5_2_route.odb
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_saved $current $build_dir/6_eco
  report_slack "Detailed route, round $round"
  set setup_slack [sta::worst_slack -max]
  set hold_slack [hold_slack]
  set electrical [liberty_violations]
  puts [format "Hold for both modes %.3f ns, %d slew and capacitance violations of the Liberty limits" $hold_slack $electrical]
  if {($setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0) || $round == $eco_rounds} {
    break
  }
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  # Repair in two passes. A session that reads a routed database has no
  # global routes, and on the extracted parasitics alone the resizer times
  # the buffers that it adds by wire load models (EST-0027). One such round
  # left the core reset's fan-out behind an sg13g2_buf_1 driving 0.28 pF, at
  # -2.1 ns. The first pass therefore estimates every net from placement and
  # repairs slew, capacitance, setup and hold. The setup margin covers the
  # coupling that the estimate misses on dense paths, 0.31 ns on the worst
  # path of runs/r12.
  set fences [lift_fences]
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.3 -skip_buffer_removal
  repair_hold 0.05

  # The placement estimate misses detours, so the second pass reads the
  # extracted parasitics again and repairs setup by sizing and pin swaps
  # only, which keep every net and stay exact on them.
  foreach corner $corners {
    read_spef -corner $corner $build_dir/6_eco_$corner.spef
  }
  repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_buffer_removal -skip_gate_cloning
  restore_fences $fences
  detailed_placement
  check_placement
  reroute_changed $before
  write_db $build_dir/6_eco.odb
  set current $build_dir/6_eco.odb
}
set report $build_dir/reports/route_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_clock_arrivals $build_dir/reports/route_clocks.rpt
if {$setup_slack < 0 || $hold_slack < 0} {
  puts [format "Timing is not met after routing: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
}

write_db $build_dir/6_eco.odb
