# Ankaa-RDC timing closure on the routed database, by ECO

source flow/setup.tcl
read_db $build_dir/5_2_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use
set block [ord::get_db_block]
file mkdir $build_dir/reports
set ::clock_tree_built 1
read_constraints func
set diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set drc_report $build_dir/reports/route_drc.rpt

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

# Extract a saved database in a session of its own. Extraction merges the
# router's wires into shapes that a later detailed_route rejects (DRT-1010).
# The rules are nominal, so the slow and fast corners take 1.12 and 0.88 times
# the capacitance, as sign-off does.
proc extract_saved {odb name} {
  set file [open ${name}_extract.tcl w]
  puts $file "read_db $odb"
  puts $file "extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules"
  puts $file "adjust_rc -cc_factor 1.12 -gndc_factor 1.12"
  puts $file "write_spef ${name}_slow.spef"
  puts $file "adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]"
  puts $file "write_spef ${name}_fast.spef"
  close $file
  exec openroad -no_splash -exit ${name}_extract.tcl > ${name}_extract.log 2>@1
  foreach corner $::corners {
    read_spef -corner $corner ${name}_$corner.spef
  }
}

# Name, master, place and connections of every cell
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# Close timing on extracted parasitics. Each round repairs slew, capacitance,
# setup and hold, then reroutes the nets of every cell that changed or moved.
# At most four rounds: each reroutes its changes and takes about 20 minutes.
set eco_rounds 4
set current $build_dir/5_2_route.odb
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_saved $current $build_dir/6_eco
  report_slack "Detailed route, round $round"
  set setup_slack [sta::worst_slack -max]
  set hold_slack [hold_slack]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "Hold for both modes %.3f ns, %d slew and capacitance violations" $hold_slack $electrical]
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
  # repairs slew, capacitance, setup and hold. The margins keep the SRAM pins
  # (64 fF, 0.6 ns) clear of rerouted wire.
  set fences [lift_fences]
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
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
  set dirty {}
  dict for {name state} [snapshot] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      foreach net [lindex $state 3] {
        dict set dirty $net 1
      }
      if {[dict exists $before $name]} {
        foreach net [lindex [dict get $before $name] 3] {
          dict set dirty $net 1
        }
      }
    }
  }
  foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Rerouting [dict size $dirty] nets in round $round"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement $fill_cells
  connect_supplies
  repair_routed_antennas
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
