# Ankaa-RDC final routing checks and the saved views of the routed block

source flow/setup.tcl
read_db $build_dir/6_eco.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints func
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode sg13g2_antennanp
set drc_report $build_dir/reports/route_drc.rpt

# Signal nets with pins but no wire
proc open_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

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
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement $fill_cells
  connect_supplies
}

# Final checks
set problems {}
check_placement
connect_supplies
check_power_grid -net $power_net
check_power_grid -net $ground_net
set antenna_nets [check_antennas -report_file $build_dir/reports/antenna.rpt]
if {$antenna_nets} {
  lappend problems "$antenna_nets nets break the antenna rules"
}
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
if {$markers} {
  lappend problems "$markers routing violations in $drc_report"
}
set open_nets [open_nets]
if {[llength $open_nets]} {
  lappend problems "[llength $open_nets] nets are not routed, for example [lrange $open_nets 0 4]"
}
set diodes 0
set hold_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $diode} {
    incr diodes
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts "Routed with $hold_cells hold buffers, $diodes antenna diodes, $antenna_nets antenna nets and $markers routing violations"
report_design_area

# Save the final database
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
save_image -width 1600 $build_dir/reports/final.png
# Extract the saved database for each corner in a session of its own, with
# the capacitance scaled by 1.12 and 0.88 as in the ECO rounds
set script $build_dir/final_extract.tcl
set file [open $script w]
puts $file "read_db $build_dir/final.odb"
puts $file "extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules"
puts $file "adjust_rc -cc_factor 1.12 -gndc_factor 1.12"
puts $file "write_spef $build_dir/final_slow.spef"
puts $file "adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]"
puts $file "write_spef $build_dir/final_fast.spef"
close $file
exec openroad -no_splash -exit $script > $build_dir/final_extract.log 2>@1

# Sign-off judges antennas and routing; the flow lists what its own checks
# saw, and stops only on a net that has no wire.
set file [open $build_dir/reports/final_checks.rpt w]
puts $file [expr {[llength $problems] ? [join $problems "\n"] : "no problem in the final checks"}]
close $file
if {[llength $open_nets]} {
  error "routing: [join $problems {; }]"
}
foreach problem $problems {
  puts "Final check: $problem"
}
