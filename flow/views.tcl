# Ankaa-RDC hand-off views

set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
if {$view ni {func shift slow typ fast}} {
  error "VIEW is func, shift, slow, typ or fast, not '$view'"
}
set model_corners {slow typ fast}

# Keep the Liberty of the setup out of a timing model session. With several
# corners loaded, write_timing_model gives every view the slow corner's
# clock-to-output, which hides hold problems at the top level.
if {$view in $model_corners} {
  rename read_liberty read_liberty_sta
  rename define_corners define_corners_sta
  proc read_liberty {args} {}
  proc define_corners {args} {}
}
source flow/setup.tcl
if {$view in $model_corners} {
  rename read_liberty {}
  rename define_corners {}
  rename read_liberty_sta read_liberty
  rename define_corners_sta define_corners
}

set views_dir $build_dir/views
file mkdir $views_dir
set ::clock_tree_built 1

# Constraints of the mode, with the reference pins picked on the extracted
# clock trees
if {$view in {func shift}} {
  read_db $build_dir/final.odb
  foreach corner $corners {
    read_spef -corner $corner $build_dir/final_$corner.spef
  }
  read_constraints $view
  write_sdc -no_timestamp $views_dir/rdc_$view.sdc
  puts "Wrote $views_dir/rdc_$view.sdc"
}

if {$view eq "func"} {
  # Block every layer that holds a shape. Signal pins are reached from the
  # block edge and the supply straps from TopMetal2 above.
  set lef $views_dir/rdc.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Check that every port is a pin of the abstract
  set file [open $lef]
  set pins {}
  foreach {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} [read $file]] {
    dict set pins $name 1
  }
  close $file
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![dict exists $pins [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "$lef lacks [llength $missing] ports, for example [lrange $missing 0 4]"
  }
  puts "Wrote $lef with all [dict size $pins] ports"

  # Netlists with and without supplies
  write_verilog $views_dir/rdc.v
  write_verilog -include_pwr_gnd $views_dir/rdc_power.v
  puts "Wrote $views_dir/rdc.v and $views_dir/rdc_power.v"
}

if {$view in $model_corners} {
  # Liberty of the corner. The setup has no typical corner, so its views are
  # named here.
  set libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  foreach macro $sram_macros {
    lappend libs(typ) $sram_dir/lib/${macro}_typ_1p20V_25C.lib
  }
  foreach lib $libs($view) {
    read_liberty $lib
  }
  read_db $build_dir/final.odb

  # Parasitics. The typical ones are extracted with the nominal rules and
  # left unscaled.
  if {$view eq "typ"} {
    set spef $views_dir/rdc_typ.spef
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $spef
    puts "Wrote $spef"
  } else {
    set spef $build_dir/final_$view.spef
  }
  read_spef $spef

  # Drop the driving cells of the SDC. write_timing_model keeps them, so the
  # buffer's delay would appear in every arc from an input.
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  read_constraints func

  # Free scan_en and test_mode so that the model times both modes at once.
  # write_timing_model drops the port delays and derates and measures each arc
  # from the port, so the clock periods never enter it, and the case analysis
  # is all that tells the modes apart. Each arc keeps the worse of the two.
  unset_case_analysis [get_ports {scan_en test_mode}]

  set lib $views_dir/rdc_$view.lib
  write_timing_model -library_name rdc_$view -cell_name $design $lib

  # Turn the supply ports into pg_pin groups, since the model writes them as
  # plain inputs, and close the area attribute, which it leaves without a
  # semicolon
  set file [open $lib]
  set text [read $file]
  close $file
  regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  set voltage_maps {}
  foreach {net type level} [list $power_net primary_power $voltage $ground_net primary_ground 0.0] {
    set pattern [format {pin\("%s"\) \{[^{}]*\}} $net]
    set group [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $net $net $type]
    if {![regsub $pattern $text $group text]} {
      error "$lib has no supply pin $net"
    }
    lappend voltage_maps "  voltage_map ($net, $level);"
  }
  regsub {(\n\s*nom_voltage[^\n]*)} $text "\\1\n[join $voltage_maps \n]" text
  regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
  puts "Wrote $lib"
}
