# Ankaa-RDC routing

source flow/setup.tcl
read_db $build_dir/4_2_cts.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use
set block [ord::get_db_block]
file mkdir $build_dir/reports
set ::clock_tree_built 1
read_constraints func

# Global routing. Metal2 and Metal3 keep most of their tracks for pin access,
# which more than halves the time of detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "Global route"

# Repair slew, capacitance and hold on the routed estimates. Nets that pass
# between the SRAM rows run far longer than placement estimated.
set fences [lift_fences]
repair_design
repair_hold 0.03
restore_fences $fences
report_slack "Global route repaired"

# Antenna repair on the global routes
set diode sg13g2_antennanp
set fences [lift_fences]
repair_antennas $diode -iterations 5 -ratio_margin 20
restore_fences $fences
check_placement -verbose
connect_supplies
write_guides $build_dir/route.guide
write_db $build_dir/5_1_grt.odb

# Fill the rows before detailed routing. Decap cells are left out, because
# their Metal1 breaks M1.b beside some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement
connect_supplies

# Detailed routing
set drc_report $build_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Repair the antennas that the detailed routes leave, with room made for the
# diodes by lifting the fill
proc repair_routed_antennas {} {
  global diode fill_cells drc_report build_dir
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    set fences [lift_fences]
    repair_antennas $diode -iterations 5 -ratio_margin 20
    restore_fences $fences
    check_placement
    filler_placement $fill_cells
    connect_supplies
    detailed_route -output_drc $drc_report -verbose 1
  }
}
repair_routed_antennas
write_db $build_dir/5_2_route.odb
