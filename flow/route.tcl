# Ankaa-RDC routing

source flow/setup.tcl
read_db $build_dir/4_2_cts.odb
set_wire_parasitics
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use
set block [ord::get_db_block]
file mkdir $build_dir/reports
set ::clock_tree_built 1
read_constraints func
source flow/routed.tcl

# Global routing. Metal2 and Metal3 keep most of their tracks for pin access,
# which more than halves the time of detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access -min_access_points $access_points
global_route -congestion_iterations 100 \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "Global route"

# Repair on the global routes. Setup is repaired here with a margin for the
# gap between these estimates and extraction, so that detailed routing starts
# with timing nearly met. The resizer routes its own new nets, and the cells
# that legalization moves are routed again incrementally.
#
# The trellis logic lies at 75 to 90% density, so legalizing the cells that
# the repair sizes up moves the cells of the worst paths themselves: in the
# clock tree database of run r22, repair reached +0.142 ns, and legalization
# moved 214 cells by more than 5 um (up to 47 um), all 50 of the worst paths
# among them, and left -0.336 ns. Each further round repairs what the last
# legalization moved, and moves fewer cells: -0.120 and -0.022 ns after
# rounds 2 and 3 there. A larger margin (0.35 ns) moved more cells and ended
# worse (-0.195 ns after three rounds).
set route_setup_margin 0.15
set route_repair_rounds 5
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  set fences [lift_fences]
  if {$round == 1} {
    repair_design -slew_margin 20 -cap_margin 20
  }
  repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
  repair_hold 0.03
  restore_fences $fences
  global_route -start_incremental
  detailed_placement
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_slack "Global route repaired, round $round"
  if {[sta::worst_slack -max] >= 0} {
    break
  }
}
report_slack "Global route repaired"
report_sram_pins "Global route repaired"

# Antenna repair on the global routes
set fences [lift_fences]
repair_antennas $diode -iterations 5 -ratio_margin 20
restore_fences $fences
check_placement -verbose
connect_supplies
write_guides $build_dir/route.guide
write_db $build_dir/5_1_grt.odb

# Hold every SRAM pin to half of its load and slew limits before detailed
# routing, so that no reroute can take it over
set crowded [report_sram_pins "Detailed route entry" 0.5]
if {[llength $crowded]} {
  error "[llength $crowded] SRAM pins are over half of a limit, for example [lrange $crowded 0 4]"
}

# Fill the rows before detailed routing. Decap cells are left out, because
# their Metal1 breaks M1.b beside some cells.
filler_placement $fill_cells
check_placement
connect_supplies

# Detailed routing
detailed_route -output_drc $drc_report -verbose 1 -min_access_points $access_points

repair_routed_antennas
write_db $build_dir/5_2_route.odb
