# Ankaa-RDC procedures for the routed database

set diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set drc_report $build_dir/reports/route_drc.rpt

# Take on-grid pin access wherever a pin has it. Three access points per pin
# need off-grid points on the narrow SG13G2 pins (pin centres such as
# x = 1.435 um in sg13g2_nand2_1), and each becomes a Metal2 grid line for
# every net near the cell. Wires routed on those lines jog 5 to 30 nm onto
# their vias' track, which M2.b reads as a notch. Every stage must use the
# same setting, because a session that asks for fewer points than the
# database was routed with stops with DRT-1231.
set access_points 1

# Repair the antennas that the detailed routes leave, with room made for the
# diodes by lifting the fill
proc repair_routed_antennas {} {
  global diode fill_cells drc_report build_dir access_points
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    set fences [lift_fences]
    repair_antennas $diode -iterations 5 -ratio_margin 20
    restore_fences $fences
    check_placement
    filler_placement $fill_cells
    connect_supplies
    detailed_route -output_drc $drc_report -verbose 1 -min_access_points $access_points
  }
}

# Extract a saved database in a session of its own. Extraction merges the
# router's wires into shapes that a later detailed_route rejects (DRT-1010).
# The rules are nominal, so the slow and fast corners take 1.12 and 0.88 times
# the capacitance, as sign-off does. Each adjust_rc scales the extracted values,
# not those of the call before.
proc extract_saved {odb name} {
  set file [open ${name}_extract.tcl w]
  puts $file "read_db $odb"
  puts $file "extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules"
  puts $file "adjust_rc -cc_factor 1.12 -gndc_factor 1.12"
  puts $file "write_spef ${name}_slow.spef"
  puts $file "adjust_rc -cc_factor 0.88 -gndc_factor 0.88"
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

# Reroute the nets of every cell that changed or moved since the snapshot,
# then fill and repair antennas. Global routing must be incremental.
proc reroute_changed {before} {
  global fill_cells drc_report access_points
  set block [ord::get_db_block]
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
  puts "Rerouting [dict size $dirty] nets"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1 -min_access_points $access_points
  filler_placement $fill_cells
  connect_supplies
  repair_routed_antennas
}
