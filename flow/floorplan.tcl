# Ankaa-RDC floorplan

source flow/setup.tcl

# Read the kit views and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
  read_lef $sram_dir/lef/$macro.lef
}
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Strip the synthesis buffers. ABC chains them on high-fanout nets, and repair
# after placement builds better trees.
remove_buffers

# Give each tied pin its own tie cell, so that the ties are counted in the area
# and later placed next to their loads
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $lib/$cell/$port
}

# Sum the cell, scan and macro areas
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^sg13g2_(dfrbpq?_\d+)$} $name -> flop]} {
    set twin [$db findMaster sg13g2_s$flop]
    if {$twin eq "NULL"} {
      error "$name has no scan twin"
    }
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flops
  }
}
set total_area [expr {$cell_area + $scan_area + $macro_area}]
puts [format "Cells %.0f um2, scan for %d flops %.0f um2, macros %.0f um2" \
  $cell_area $flops $scan_area $macro_area]

# Take the outline that the SoC reserves. It was sized at RTL freeze from 52%
# utilization at about 1.8:1, and the utilization is now a result.
set core_width 2162.88
set core_height 1205.82
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set rows [expr {round($core_height / $row_height)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6} {
  error "the core of $core_width x $core_height um is off the site and row grid"
}
puts [format "Core %.2f x %.2f um (%d rows), aspect %.3f, utilization %.1f%%" \
  $core_width $core_height $rows [expr {$core_width / $core_height}] \
  [expr {100.0 * $total_area / ($core_width * $core_height)}]]

# Leave a margin of whole tracks between die and core for the pins
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $margin_x $margin_y $core_x1 $core_y1]

# Tracks on the cells' own grid. The platform's tracks miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Fence each channel into its own half. The fences cover the whole core,
# because the global placer leaves no room for cells outside them. The shared
# logic joins the west fence. A fence of its own would not do: the placer
# counts the area of the cut rows far outside a small fence against it (GPL-0017
# gave 218,609 um2 of fixed cells in a box of 32,000 um2), and diverges.
set half_width [expr {$core_width / 2}]
set y0 [expr {round($margin_y * $dbu)}]
set y1 [expr {round($core_y1 * $dbu)}]
foreach head {a b} index {0 1} {
  set x0 [expr {round(($margin_x + $index * $half_width) * $dbu)}]
  set x1 [expr {round(($margin_x + ($index + 1) * $half_width) * $dbu)}]
  set region [odb::dbRegion_create $block chan_$head]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  odb::dbGroup_create $region chan_$head
}

# Put every cell into the fence of its channel. The macros join too, or the
# global placer would not see them and would spread cells over them.
foreach inst [$block getInsts] {
  set head a
  regexp {^u_chan_([ab])\.} [$inst getName] -> head
  [$block findGroup chan_$head] addInst $inst
}
foreach head {a b} {
  puts "Fence chan_$head holds [llength [[$block findGroup chan_$head] getInsts]] cells"
}

write_db $build_dir/2_1_floorplan.odb
