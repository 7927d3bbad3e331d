# Ankaa-RDC spare cells

source flow/setup.tcl
read_db $build_dir/2_5_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
file mkdir $build_dir/reports $build_dir/logs

# Group contents, as master and count
set grid_mix {
  sdfrbpq_1 2 nand2_1 3 nor2_1 3 inv_2 2 a21oi_1 1 o21ai_1 1 xor2_1 1 mux2_1 1
  buf_4 1 dlygate4sd3_1 1
}
set gate_mix {
  nand2_1 3 nor2_1 3 inv_2 2 a21oi_1 1 o21ai_1 1 xor2_1 1 mux2_1 1 buf_4 1 dlygate4sd3_1 1
}

# The input stage and register file groups hold half as many again of each
# cell that the defect-hold logic maps to there, with the spare types only
set input_mix {
  sdfrbpq_1 6 mux2_1 6 nand2_1 14 nor2_1 11 inv_2 9 a21oi_1 6 o21ai_1 8 xor2_1 5
  buf_4 1 dlygate4sd3_1 1
}
set regs_mix {
  sdfrbpq_1 6 mux2_1 6 a21oi_1 6 inv_2 6 nand2_1 3 nor2_1 3 buf_4 1 dlygate4sd3_1 1
}
set units [list \
  input_a {u_chan_a.s1_*} $input_mix \
  input_b {u_chan_b.s1_*} $input_mix \
  regs {u_regs.* cfg_*} $regs_mix \
  tables_a {u_chan_a.u_tables.*} $gate_mix \
  tables_b {u_chan_b.u_tables.*} $gate_mix \
  lms_a {u_chan_a.u_lms.*} $gate_mix \
  lms_b {u_chan_b.u_lms.*} $gate_mix]
set tie_loads 8
set group_width 30.0
set grid_pitch_x 180.0
set grid_pitch_y 172.0

# Take each unit's centroid from the registers of a trial placement, made by
# the placement script itself up to the end of its global placement
set places $build_dir/trial_places.txt
exec env TRIAL_PLACES=$places openroad -no_splash -exit flow/place.tcl > $build_dir/logs/trial_place.log 2>@1
set registers {}
set file [open $places]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name x y
  dict set registers $name [list $x $y]
}
close $file
set centroids {}
foreach {unit patterns mix} $units {
  set xs {}
  set ys {}
  dict for {name place} $registers {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
        break
      }
    }
  }
  if {![llength $xs]} {
    error "no register of $unit matches $patterns"
  }
  dict set centroids $unit [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  puts [format "Unit %-9s %4d registers, centroid (%.1f, %.1f)" $unit [llength $xs] \
    {*}[lmap value [dict get $centroids $unit] {expr {$value / double($dbu)}}]]
}

# Keep-out areas: blockages (the channels between SRAMs and the gap under
# them), the ring node's area against the west edge, and every row above the
# lowest macro, which holds the survivor channels
set core [$block getCoreArea]
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set margin [expr {round(20 * $dbu)}]
lappend keepouts [list [$core xMin] [expr {round(250 * $dbu)}] \
  [expr {[$core xMin] + round(180 * $dbu)}] [expr {round(490 * $dbu)}]]
set macro_floor [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_floor [expr {min($macro_floor, [[$inst getBBox] yMin])}]
  }
}
lappend keepouts [list [$core xMin] [expr {$macro_floor - round($row_height * $dbu)}] [$core xMax] [$core yMax]]

# Free spans of every row outside the keep-outs
set site [expr {round($site_width * $dbu)}]
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 >= [$box yMax] || $ky1 <= [$box yMin]} {
      continue
    }
    set left {}
    foreach span $spans {
      lassign $span x0 x1
      if {$kx0 > $x0} {
        lappend left [list $x0 [expr {min($x1, $kx0)}]]
      }
      if {$kx1 < $x1} {
        lappend left [list [expr {max($x0, $kx1)}] $x1]
      }
    }
    set spans $left
  }
  foreach span $spans {
    lappend free [list [$box yMin] [$row getOrient] [$box xMin] {*}$span]
  }
}

# Put a run of cells into the free span nearest to a point, and return its
# place. Each run is one row of a group.
proc take_span {x y width} {
  global free site
  set best {}
  set index 0
  foreach entry $free {
    lassign $entry row_y orient origin x0 x1
    set start [expr {$origin + (max($x0, min($x, $x1 - $width)) - $origin + $site - 1) / $site * $site}]
    if {$start + $width <= $x1} {
      set distance [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $index $start]
      }
    }
    incr index
  }
  if {![llength $best]} {
    error "no free row holds [expr {$width / double($::dbu)}] um near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
  }
  lassign $best distance index start
  lassign [lindex $free $index] row_y orient origin x0 x1
  set pieces {}
  if {$start > $x0} {
    lappend pieces [list $row_y $orient $origin $x0 $start]
  }
  if {$start + $width < $x1} {
    lappend pieces [list $row_y $orient $origin [expr {$start + $width}] $x1]
  }
  set free [lreplace $free $index $index {*}$pieces]
  return [list $start $row_y $orient]
}

# Build a group at a point: its cells in runs of at most the group width,
# its ties, and the ties' loads
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set reset_net NULL
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set reset_net [[$inst findITerm RESET_B] getNet]
    break
  }
}
if {$reset_net eq "NULL"} {
  error "cannot find the synchronized core reset on the register file"
}
set groups {}
proc add_group {kind x y mix} {
  global block db dbu groups tie_loads group_width clock_net scan_enable reset_net
  set number [expr {[llength $groups] + 1}]
  set cells {}
  set inputs 0
  foreach {cell count} $mix {
    set master [$db findMaster sg13g2_$cell]
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $cell $k $master]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" &&
            [$mterm getName] ni {CLK RESET_B SCE SCD}} {
          incr inputs
        }
      }
    }
  }
  set ties [expr {($inputs + $tie_loads - 1) / $tie_loads}]
  for {set k 0} {$k < $ties} {incr k} {
    lappend cells [list tielo $k [$db findMaster sg13g2_tielo]]
  }

  # Runs of cells, flops first
  set runs {}
  set run {}
  set width 0
  foreach cell $cells {
    set cell_width [[lindex $cell 2] getWidth]
    if {[llength $run] && $width + $cell_width > round($group_width * $dbu)} {
      lappend runs [list $width $run]
      set run {}
      set width 0
    }
    lappend run $cell
    incr width $cell_width
  }
  lappend runs [list $width $run]

  set row_step [expr {round($::row_height * $dbu)}]
  set instances {}
  set offset 0
  foreach entry $runs {
    lassign $entry width run
    lassign [take_span $x [expr {$y + $offset * $row_step}] $width] start row_y orient
    set offset [expr {$offset > 0 ? -$offset : 1 - $offset}]
    foreach cell $run {
      lassign $cell name k master
      set inst [odb::dbInst_create $block $master spare_${number}_${name}_$k]
      $inst setOrient $orient
      $inst setLocation $start $row_y
      $inst setPlacementStatus FIRM
      incr start [$master getWidth]
      lappend instances $inst
    }
  }

  # Tie every spare input, at most tie_loads to a tie, and hook the flops
  # onto the clock, the core reset and the scan enable
  set tie_nets {}
  foreach inst $instances {
    if {[string match *_tielo_* [$inst getName]]} {
      set net [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm L_LO] connect $net
      lappend tie_nets $net
    }
  }
  set loads 0
  foreach inst $instances {
    set name [$inst getName]
    if {[string match *_tielo_* $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect $clock_net}
        RESET_B {$iterm connect $reset_net}
        SCE {$iterm connect $scan_enable}
        SCD {}
        default {
          $iterm connect [lindex $tie_nets [expr {$loads / $tie_loads}]]
          incr loads
        }
      }
    }
  }

  # Join the fence of the half the group lies in, as the macros do
  set half [expr {$x < ([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2 ? "a" : "b"}]
  foreach inst $instances {
    [$block findGroup chan_$half] addInst $inst
  }
  lappend groups [list $number $kind $x $y [llength $instances] $ties]
}

# Unit groups at the centroids
foreach {unit patterns mix} $units {
  add_group $unit {*}[dict get $centroids $unit] $mix
}

# Grid groups over the rows below the macros, in both halves
set pitch_x [expr {round($grid_pitch_x * $dbu)}]
set pitch_y [expr {round($grid_pitch_y * $dbu)}]
set skipped 0
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < $macro_floor - $pitch_y / 4} {incr y $pitch_y} {
  for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    set clear 1
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x >= $kx0 - $margin && $x < $kx1 + $margin && $y >= $ky0 - $margin && $y < $ky1 + $margin} {
        set clear 0
      }
    }
    if {$clear} {
      add_group grid $x $y $grid_mix
    } else {
      incr skipped
    }
  }
}

# List the groups
set file [open $build_dir/reports/spares.rpt w]
puts $file [format "%-6s %-9s %9s %9s %6s %5s" group kind "x (um)" "y (um)" cells ties]
set count 0
set area 0
foreach group $groups {
  lassign $group number kind x y cells ties
  puts $file [format "%-6d %-9s %9.1f %9.1f %6d %5d" $number $kind [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $cells $ties]
  incr count $cells
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
}
puts $file [format "\n%d groups, %d cells, %.0f um2" [llength $groups] $count $area]
close $file
puts [format "Added %d spare groups (%d grid points skipped), %d cells, %.0f um2" \
  [llength $groups] $skipped $count $area]

connect_supplies
write_db $build_dir/2_6_spares.odb
