# Ankaa-RDC floorplan and scan check

source flow/setup.tcl
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/3_place.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_4_scan.odb"}]
puts "Checking $placed_db against the floorplan and scan targets"

set failures 0
proc result {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set half [expr {[$core dx] / 2}]

# Outline fixed at RTL freeze
set die_width [um [$die dx]]
set die_height [um [$die dy]]
result outline [expr {abs($die_width - 2182.08) < 0.005 && abs($die_height - 1220.94) < 0.005 &&
  abs($core_width - 2162.88) < 0.005 && abs($core_height - 1205.82) < 0.005}] \
  [format "die %.2f x %.2f um, core %.2f x %.2f um, target die 2182.08 x 1220.94, core 2162.88 x 1205.82" \
  $die_width $die_height $core_width $core_height]

# Aspect
set aspect [expr {$core_width / $core_height}]
result aspect [expr {$aspect > 1.75 && $aspect < 1.85}] [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
result long_edge_south [expr {$core_width > $core_height}] "the south edge is the long one"

# Utilization of the floorplan with its scan flops, before any repair buffer
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set instance_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$instance_area / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($utilization - 0.52) <= 0.01}] [format "%.1f%% in %s, target 52%%" [expr {100 * $utilization}] $floorplan_db]
odb::dbDatabase_destroy $floorplan

# Macros and their orientation
set expected {
  u_survivor.u_bank0 R0
  u_survivor.u_bank1 R0
  u_survivor.u_bank2 MX
  u_survivor.u_bank3 MX
  u_tables.u_table0 R0
  u_tables.u_table1 R0
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] == 12}] "[llength $macros] macros, target 12"
foreach {path orient} $expected {
  set boxes {}
  foreach head {a b} {
    set inst [$block findInst "u_chan_$head.$path.u_macro"]
    if {$inst eq "NULL"} {
      result macro_orientation 0 "u_chan_$head.$path.u_macro not found"
      continue
    }
    set found [$inst getOrient]
    result macro_orientation [expr {$found eq $orient}] "u_chan_$head.$path.u_macro $found, target $orient"
    lappend boxes [$inst getBBox]
  }
  if {[llength $boxes] == 2} {
    lassign $boxes box_a box_b
    set shifted [expr {[$box_b xMin] - [$box_a xMin] == $half && [$box_b yMin] == [$box_a yMin]}]
    result channel_b_shifted $shifted "$path of head B sits at head A's place plus half the core width"
  }
}

# Keep-outs: macro halos free of rows, blockages in the gaps, channel fences
set overlaps 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      incr overlaps
    }
  }
}
result macro_halo [expr {$overlaps == 0}] "$overlaps rows run under a macro"
set soft 0
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    incr hard
  }
}
result blockages [expr {$soft > 0 && $hard > 0}] "$soft soft and $hard hard placement blockages"
foreach head {a b} index {0 1} {
  set region [$block findRegion chan_$head]
  if {$region eq "NULL"} {
    result fence_$head 0 "no region chan_$head"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set half_x0 [expr {[$core xMin] + $index * $half}]
  set inside [expr {[$box xMin] >= $half_x0 && [$box xMax] <= $half_x0 + $half}]
  set strays 0
  foreach inst [$block getInsts] {
    if {[string match "u_chan_$head.*" [$inst getName]]} {
      set inst_box [$inst getBBox]
      if {[$inst_box xMin] < $half_x0 || [$inst_box xMax] > $half_x0 + $half} {
        incr strays
      }
    }
  }
  result fence_$head [expr {$inside && $strays == 0}] "region chan_$head lies in half $index, $strays cells of u_chan_$head outside it"
}

# Pins: sides, layers and the south order
set south {}
set west {}
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $signal_layer_max] getRoutingLevel]} {
    lappend high "$name on $layer"
  }
  if {[$box yMin] == [$die yMin]} {
    lappend south [list [$box xMin] $name]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend west $name
  } else {
    lappend misplaced $name
  }
  if {[regexp {^(a|b)_(in|out)_} $name] || $name in {clk rst_n}} {
    if {[$box yMin] != [$die yMin]} {
      lappend misplaced $name
    }
  } elseif {[$box xMin] != [$die xMin]} {
    lappend misplaced $name
  }
}
result pin_sides [expr {![llength $misplaced]}] "[llength $south] south, [llength $west] west, misplaced: [lsort -unique $misplaced]"
result pin_layers [expr {![llength $high]}] "signal pins above $signal_layer_max: $high"
set order {}
foreach pair [lsort -integer -index 0 $south] {
  set name [lindex $pair 1]
  regexp {^(a_in|a_out|b_in|b_out)_} $name -> name
  if {$name in {clk rst_n}} {
    set name centre
  }
  if {[lindex $order end] ne $name} {
    lappend order $name
  }
}
result south_order [expr {$order eq {a_in a_out centre b_in b_out}}] "groups from west to east: $order"

# Scan flops
set plain 0
set scan 0
set enable_open 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
      incr enable_open
    }
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
    incr plain
  }
}
result scan_flops [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain plain flops or latches"
result scan_enable [expr {$enable_open == 0}] "$enable_open scan flops with an open scan enable"

# Routing layers: signals on Metal1 to Metal5, supplies up to TopMetal1
set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
set top_level [[$tech findLayer $signal_layer_max] getRoutingLevel]
set low_name [expr {$min_level > 0 ? [[$tech findRoutingLayer $min_level] getName] : "unset"}]
set high_name [expr {$max_level > 0 ? [[$tech findRoutingLayer $max_level] getName] : "unset"}]
result signal_layers [expr {$min_level >= 1 && $max_level == $top_level}] "signals on $low_name to $high_name, target Metal1 to Metal5"
set supply_layers {}
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      lappend supply_layers [[$sbox getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result supply_layers [expr {"TopMetal2" ni $supply_layers && "TopMetal1" in $supply_layers}] "grid on $supply_layers, none on TopMetal2"
set supply_pins {}
foreach name [list $power_net $ground_net] {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins "$name:[[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
result supply_pins [expr {$supply_pins eq [lsort [list "$ground_net:TopMetal1" "$power_net:TopMetal1"]]}] "block supply pins $supply_pins"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "All checks passed"
