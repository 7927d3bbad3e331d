# Ankaa-RDC nets left without a wire by the ECO rounds

source flow/setup.tcl
read_db $build_dir/6_eco.odb
set_wire_parasitics
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use
set block [ord::get_db_block]
file mkdir $build_dir/reports
source flow/routed.tcl

# Route the nets that the ECO rounds left without a wire. The last rounds
# left some nets beside new hold buffers with no guide, so the router passed
# them by without a violation, and the incremental global route takes them
# only as new nets. Move their pins to a new net, then give it the old name.
set open_nets [open_nets]
if {[llength $open_nets]} {
  puts "Routing [llength $open_nets] nets that have no wire"
  remove_fillers
  global_route -start_incremental
  set moved {}
  foreach name $open_nets {
    set net [$block findNet $name]
    set new [odb::dbNet_create $block "${name}_open"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new
    }
    odb::dbNet_destroy $net
    lappend moved $new $name
  }
  global_route -end_incremental
  foreach {net name} $moved {
    $net rename $name
  }
  detailed_route -output_drc $drc_report -verbose 1 -min_access_points $access_points
  filler_placement $fill_cells
  connect_supplies
}
write_db $build_dir/6_2_finish.odb
