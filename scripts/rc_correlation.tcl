# Ankaa-RDC parasitic estimate correlation

source flow/setup.tcl
set routed_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$build_dir/final.odb"}]
set spef(slow) [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : "$build_dir/final_slow.spef"}]
set spef(fast) [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : "$build_dir/final_fast.spef"}]
set net_list [expr {[info exists ::env(RC_NETS)] ? $::env(RC_NETS) : ""}]
set report_dir [expr {[info exists ::env(RC_REPORT_DIR)] ? $::env(RC_REPORT_DIR) : "$build_dir/reports"}]
set work_dir $report_dir/rc_correlation
puts "Correlating estimates on $routed_db with $spef(slow) and $spef(fast)"

# Check the inputs
foreach path [list $routed_db $spef(slow) $spef(fast) {*}[expr {$net_list eq "" ? {} : [list $net_list]}]] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
file mkdir $work_dir

# Read the total capacitance (fF, ground and coupling) and the total
# resistance (ohm) of every net in a SPEF. A line that fits no section stops
# the script, so that a damaged file never reads as a net without parasitics.
proc spef_totals {path} {
  set file [open $path r]
  set totals {}
  set names {}
  set section header
  set net ""
  set cap_scale ""
  set res_scale ""
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match //* $line]} {
      continue
    }
    if {![string is list $line]} {
      close $file
      error "$path:$number: cannot parse '$line'"
    }
    set keyword [lindex $line 0]
    switch -exact -- $keyword {
      *C_UNIT - *R_UNIT {
        set scale [expr {[lindex $line 1] * [dict get {FF 1.0 PF 1e3 NF 1e6 OHM 1.0 KOHM 1e3} [string toupper [lindex $line 2]]]}]
        if {$keyword eq "*C_UNIT"} {
          set cap_scale $scale
        } else {
          set res_scale $scale
        }
        continue
      }
      *NAME_MAP {
        set section names
        continue
      }
      *D_NET {
        if {$net ne ""} {
          close $file
          error "$path:$number: net $net has no *END"
        }
        set net [lindex $line 1]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
          close $file
          error "$path:$number: cannot parse '$line'"
        }
        set ground 0.0
        set coupling 0.0
        set resistance 0.0
        set section net
        continue
      }
      *CONN - *CAP - *RES {
        if {$net eq ""} {
          close $file
          error "$path:$number: $keyword outside a net"
        }
        set section $keyword
        continue
      }
      *END {
        if {$net eq ""} {
          close $file
          error "$path:$number: *END outside a net"
        }
        if {$cap_scale eq "" || $res_scale eq ""} {
          close $file
          error "$path: no *C_UNIT or *R_UNIT before the first net"
        }
        dict set totals $net [list [expr {($ground + $coupling) * $cap_scale}] \
          [expr {$coupling * $cap_scale}] [expr {$resistance * $res_scale}]]
        set net ""
        set section nets
        continue
      }
    }
    switch -- $section {
      names {
        if {[llength $line] != 2 || ![string match {\*[0-9]*} $keyword]} {
          set section header
        } else {
          dict set names $keyword [lindex $line 1]
          continue
        }
      }
      *CONN {
        if {$keyword in {*I *P *N}} {
          continue
        }
      }
      *CAP {
        set value [lindex $line end]
        if {[string is double -strict $value]} {
          if {[llength $line] == 3} {
            set ground [expr {$ground + $value}]
            continue
          } elseif {[llength $line] == 4} {
            set coupling [expr {$coupling + $value}]
            continue
          }
        }
      }
      *RES {
        set value [lindex $line end]
        if {[llength $line] == 4 && [string is double -strict $value]} {
          set resistance [expr {$resistance + $value}]
          continue
        }
      }
    }
    if {$section ne "header"} {
      close $file
      error "$path:$number: cannot parse '$line'"
    }
  }
  close $file
  if {$net ne ""} {
    error "$path: net $net has no *END"
  }
  if {![dict size $totals]} {
    error "$path: no nets"
  }
  return $totals
}

# Write the parasitics that the flow would estimate, and read them back.
# estimate_parasitics writes one file per corner.
proc estimated_totals {source name} {
  global work_dir corners
  estimate_parasitics -$source -spef_file $work_dir/$name.spef
  set result {}
  foreach corner $corners {
    dict set result $corner [spef_totals $work_dir/${name}_$corner.spef]
    file delete $work_dir/${name}_$corner.spef
  }
  return $result
}

# Sum routed length (um) by layer and vias by cut layer for one net
proc routed_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set last {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 - 1 - 2 {
        set last {}
        set layer [[$decoder getLayer] getName]
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {[llength $last]} {
          dict incr lengths $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
        set layer [[$decoder getLayer] getName]
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        dict incr lengths [[[$via getBottomLayer] getUpperLayer] getName]
        set layer [[$decoder getLayer] getName]
      }
      12 {
        break
      }
    }
  }
  return $lengths
}

# Median, 10th and 90th percentile of a list
proc spread {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return {- - -}
  }
  return [lmap fraction {0.5 0.1 0.9} {lindex $values [expr {min($count - 1, int($fraction * $count))}]}]
}

# Solve the normal equations of a least-squares fit by Gaussian elimination
proc least_squares {rows values} {
  set size [llength [lindex $rows 0]]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} {
      set matrix($i,$j) 0.0
    }
  }
  foreach row $rows value $values {
    for {set i 0} {$i < $size} {incr i} {
      set a [lindex $row $i]
      if {$a == 0} {
        continue
      }
      for {set j 0} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + $a * [lindex $row $j]}]
      }
      set matrix($i,$size) [expr {$matrix($i,$size) + $a * $value}]
    }
  }
  for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set i $k} {$i < $size} {incr i} {
      if {abs($matrix($i,$k)) > abs($matrix($pivot,$k))} {
        set pivot $i
      }
    }
    if {abs($matrix($pivot,$k)) < 1e-12} {
      error "least-squares fit is singular in column $k"
    }
    for {set j 0} {$j <= $size} {incr j} {
      set swap $matrix($k,$j)
      set matrix($k,$j) $matrix($pivot,$j)
      set matrix($pivot,$j) $swap
    }
    for {set i 0} {$i < $size} {incr i} {
      if {$i == $k} {
        continue
      }
      set factor [expr {$matrix($i,$k) / $matrix($k,$k)}]
      for {set j $k} {$j <= $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($k,$j)}]
      }
    }
  }
  set result {}
  for {set i 0} {$i < $size} {incr i} {
    lappend result [expr {$matrix($i,$size) / $matrix($i,$i)}]
  }
  return $result
}

# Read the routed database with the flow's wire RC and constraints
read_db $routed_db
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# Pick the nets
set selected {}
if {$net_list ne ""} {
  set file [open $net_list r]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 1} {
      close $file
      error "$net_list:$number: expected one net name, got '$line'"
    }
    set net [$block findNet $line]
    if {$net eq "NULL"} {
      close $file
      error "$net_list:$number: no net $line in $routed_db"
    }
    lappend selected $net
  }
  close $file
  if {![llength $selected]} {
    error "$net_list names no net"
  }
} else {
  set selected [$block getNets]
}
set skipped [dict create supply 0 "one pin" 0 unrouted 0]
set nets {}
foreach net $selected {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    dict incr skipped supply
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict incr skipped "one pin"
  } elseif {[$net getWire] eq "NULL"} {
    dict incr skipped unrouted
  } else {
    lappend nets $net
  }
}
puts "[llength $selected] nets named, [llength $nets] taken, skipped: $skipped"
if {![llength $nets]} {
  error "no routed signal or clock net to compare"
}

# Measure the detailed routes before they are removed for global routing
set routing_layers {}
set cut_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer TopMetal1] getRoutingLevel]} {
    lappend routing_layers [$layer getName]
    if {[$layer getUpperLayer] ne "NULL" && [$layer getName] ne "TopMetal1"} {
      lappend cut_layers [[$layer getUpperLayer] getName]
    }
  }
}
set wire_decoder [odb::dbWireDecoder]
foreach net $nets {
  set route_lengths([$net getName]) [routed_lengths $net]
}
puts "Measured the detailed routes of [llength $nets] nets"

# Estimate from placement with the kit's values
set estimate(place) [estimated_totals placement kit_placement]
puts "Estimated from placement"

# Global routing sees no detailed route, or it would take the routed wires as
# its guides. The layer adjustments are those of flow/route.tcl.
$block destroyNetWires
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 100 -allow_congestion
set estimate(grt) [estimated_totals global_routing kit_global_route]
puts "Estimated from global routing"

# Read the extracted parasitics
foreach corner $corners {
  set extracted($corner) [spef_totals $spef($corner)]
}
puts "Read the extracted parasitics"

# Collect every figure per net
set columns {net class pins steiner_um routed_um}
foreach layer $routing_layers {
  lappend columns ${layer}_um
}
foreach cut $cut_layers {
  lappend columns $cut
}
lappend columns place_ff grt_ff slow_ff fast_ff slow_coupling_ff place_ohm grt_ohm extracted_ohm
set csv [open $work_dir/nets.csv w]
puts $csv [join $columns ,]
set missing {}
set rows {}
set unit_cap(signal) [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]
set unit_cap(clock) [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e9}]
foreach net $nets {
  set name [$net getName]
  # SPEF names are read unescaped, and the database keeps the escapes of port nets
  set key [string map {\\ {}} $name]
  set class [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set found 1
  foreach table [list [dict get $estimate(place) slow] [dict get $estimate(grt) slow] $extracted(slow) $extracted(fast)] {
    if {![dict exists $table $key]} {
      set found 0
    }
  }
  if {!$found} {
    lappend missing $name
    continue
  }
  lassign [dict get $estimate(place) slow $key] place_cap - place_res
  lassign [dict get $estimate(grt) slow $key] grt_cap - grt_res
  lassign [dict get $extracted(slow) $key] slow_cap slow_coupling extracted_res
  lassign [dict get $extracted(fast) $key] fast_cap

  # Steiner length from the placement estimate and the wire RC it used
  set steiner [expr {$place_cap / $unit_cap($class)}]

  set lengths {}
  set total 0.0
  foreach layer $routing_layers {
    set length [expr {([dict exists $route_lengths($name) $layer] ? [dict get $route_lengths($name) $layer] : 0) / double($dbu)}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set vias [lmap cut $cut_layers {expr {[dict exists $route_lengths($name) $cut] ? [dict get $route_lengths($name) $cut] : 0}}]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set row [list $key $class $pins $steiner $total {*}$lengths {*}$vias \
    $place_cap $grt_cap $slow_cap $fast_cap $slow_coupling $place_res $grt_res $extracted_res]
  lappend rows $row
  puts $csv [join [lmap value $row {expr {[string is double -strict $value] && ![string is integer $value] ? [format %.5g $value] : $value}}] ,]
}
close $csv
foreach row $rows {
  set net_row([lindex $row 0]) $row
}
puts "[llength $rows] nets in all four parasitic sets, [llength $missing] missing from one[expr {[llength $missing] ? ", for example [lrange $missing 0 2]" : ""}]"
if {[llength $rows] < 100} {
  error "only [llength $rows] nets can be compared"
}
foreach column $columns {
  set index($column) [lsearch -exact $columns $column]
}
proc field {row column} {
  return [lindex $row $::index($column)]
}

set report $report_dir/rc_correlation.rpt
set file [open $report.partial w]
proc output {line} {
  puts $::file $line
  puts $line
}
output "Parasitic correlation of $routed_db"
output "Extraction $spef(slow) and $spef(fast) as the flow scaled them, resistance not scaled"
output "Estimates with the kit's setRC.tcl, global route with the layer adjustments of flow/route.tcl"
output ""

# Report the routed length by layer
output [format "%-10s %-7s %12s %8s %10s" layer class "length (um)" share "vias below"]
foreach class {signal clock} {
  set sum 0.0
  foreach layer $routing_layers {
    set layer_sum($layer) 0.0
  }
  foreach cut $cut_layers {
    set via_sum($cut) 0
  }
  foreach row $rows {
    if {[field $row class] ne $class} {
      continue
    }
    foreach layer $routing_layers {
      set layer_sum($layer) [expr {$layer_sum($layer) + [field $row ${layer}_um]}]
    }
    foreach cut $cut_layers {
      incr via_sum($cut) [field $row $cut]
    }
    set sum [expr {$sum + [field $row routed_um]}]
  }
  foreach layer $routing_layers {
    set below [lsearch -inline -exact $cut_layers [[[$tech findLayer $layer] getLowerLayer] getName]]
    output [format "%-10s %-7s %12.0f %7.1f%% %10s" $layer $class $layer_sum($layer) \
      [expr {100.0 * $layer_sum($layer) / max($sum, 1e-9)}] [expr {$below eq "" ? "-" : $via_sum($below)}]]
  }
}
output ""

# Report the estimate-to-extraction ratios by class and routed length
set bands {{0 20} {20 100} {100 500} {500 1e9}}
proc ratio_table {title rows scene_caps} {
  output $title
  output [format "%-7s %-12s %6s  %-22s %-22s %-22s %-22s" class "length (um)" nets \
    "C place med (p10-p90)" "C groute med (p10-p90)" "R place med (p10-p90)" "R groute med (p10-p90)"]
  foreach class {signal clock} {
    foreach band [concat {{0 1e9}} $::bands] {
      lassign $band low high
      set lists {{} {} {} {}}
      set taken 0
      foreach row $rows {
        set routed [field $row routed_um]
        if {[field $row class] ne $class || $routed < $low || $routed >= $high} {
          continue
        }
        incr taken
        lassign $scene_caps place_column grt_column extracted_column
        set extracted_cap [field $row $extracted_column]
        set extracted_res [field $row extracted_ohm]
        set values [list [field $row $place_column] $extracted_cap [field $row $grt_column] $extracted_cap \
          [field $row place_ohm] $extracted_res [field $row grt_ohm] $extracted_res]
        set updated {}
        foreach {estimate reference} $values items $lists {
          if {$reference > 0} {
            lappend items [expr {$estimate / $reference}]
          }
          lappend updated $items
        }
        set lists $updated
      }
      if {!$taken} {
        continue
      }
      set label [expr {$high > 1e8 ? ($low == 0 ? "all" : "${low}+") : "$low-$high"}]
      set cells [lmap items $lists {
        lassign [spread $items] median low_tail high_tail
        expr {$median eq "-" ? "-" : [format "%.2f (%.2f-%.2f)" $median $low_tail $high_tail]}
      }]
      output [format "%-7s %-12s %6d  %-22s %-22s %-22s %-22s" $class $label $taken {*}$cells]
    }
  }
  output ""
}
ratio_table "Estimate over extraction, slow corner, kit values" $rows {place_ff grt_ff slow_ff}

# Sum over nets, which weights long nets as timing does
proc sums {rows class columns} {
  set totals [lmap column $columns {expr 0.0}]
  foreach row $rows {
    if {[field $row class] ne $class} {
      continue
    }
    set totals [lmap total $totals column $columns {expr {$total + [field $row $column]}}]
  }
  return $totals
}
output [format "%-7s %12s %12s %12s %12s %10s %10s %10s %10s" class "steiner (um)" "routed (um)" \
  "C place (pF)" "C slow (pF)" "R place" "R groute" "R ext" "C groute"]
foreach class {signal clock} {
  lassign [sums $rows $class {steiner_um routed_um place_ff slow_ff place_ohm grt_ohm extracted_ohm grt_ff}] \
    steiner routed place_cap slow_cap place_res grt_res extracted_res grt_cap
  output [format "%-7s %12.0f %12.0f %12.2f %12.2f %9.0fk %9.0fk %9.0fk %10.2f" $class $steiner $routed \
    [expr {$place_cap / 1e3}] [expr {$slow_cap / 1e3}] [expr {$place_res / 1e3}] [expr {$grt_res / 1e3}] \
    [expr {$extracted_res / 1e3}] [expr {$grt_cap / 1e3}]]
  output [format "%-7s routed over Steiner %.3f, C place over slow %.3f, C groute over slow %.3f, R place over extracted %.3f, R groute over extracted %.3f" \
    $class [expr {$routed / $steiner}] [expr {$place_cap / $slow_cap}] [expr {$grt_cap / $slow_cap}] \
    [expr {$place_res / $extracted_res}] [expr {$grt_res / $extracted_res}]]
}

# Check the corner scaling of the extracted capacitance
lassign [sums $rows signal {slow_ff fast_ff slow_coupling_ff}] slow_cap fast_cap coupling
output [format "Extracted C fast over slow %.4f (0.88 / 1.12 = %.4f), coupling %.1f%% of the slow total" \
  [expr {$fast_cap / $slow_cap}] [expr {0.88 / 1.12}] [expr {100.0 * $coupling / $slow_cap}]]
output ""

# Fit capacitance and resistance per um of each layer that carries at least
# 0.5% of the routed length. Resistance also takes a value per via.
set all_length 0.0
foreach layer $routing_layers {
  set layer_length($layer) [tcl::mathop::+ 0.0 {*}[lmap row $rows {field $row ${layer}_um}]]
  set all_length [expr {$all_length + $layer_length($layer)}]
}
set fit_layers [lmap layer $routing_layers {expr {$layer_length($layer) >= 0.005 * $all_length ? $layer : [continue]}}]
set fit_cuts [lmap cut $cut_layers {expr {[tcl::mathop::+ 0 {*}[lmap row $rows {field $row $cut}]] >= 1000 ? $cut : [continue]}}]
output "Fitted layers: $fit_layers, vias: $fit_cuts (every other layer is folded into the nearest fitted one)"

# Fold a layer with little wire into its nearest fitted neighbour
foreach layer $routing_layers {
  set level [[$tech findLayer $layer] getRoutingLevel]
  set nearest [lindex $fit_layers 0]
  foreach fitted $fit_layers {
    if {abs([[$tech findLayer $fitted] getRoutingLevel] - $level) < abs([[$tech findLayer $nearest] getRoutingLevel] - $level)} {
      set nearest $fitted
    }
  }
  set fold($layer) $nearest
}
proc folded_lengths {row} {
  set lengths {}
  foreach layer $::fit_layers {
    dict set lengths $layer 0.0
  }
  foreach layer $::routing_layers {
    dict set lengths $::fold($layer) [expr {[dict get $lengths $::fold($layer)] + [field $row ${layer}_um]}]
  }
  return [dict values $lengths]
}

puts "Fitting per-layer capacitance and resistance"
foreach class {signal clock} {
  set class_rows [lmap row $rows {expr {[field $row class] eq $class ? $row : [continue]}}]
  set design [lmap row $class_rows {folded_lengths $row}]
  foreach corner $corners {
    set fit(cap,$class,$corner) [least_squares $design [lmap row $class_rows {field $row ${corner}_ff}]]
  }
  set res_design [lmap row $class_rows lengths $design {concat $lengths [lmap cut $fit_cuts {field $row $cut}]}]
  set fit(res,$class) [least_squares $res_design [lmap row $class_rows {field $row extracted_ohm}]]

  # Residual spread of the slow capacitance fit
  set errors {}
  foreach row $class_rows lengths $design {
    set predicted [tcl::mathop::+ 0.0 {*}[lmap length $lengths value $fit(cap,$class,slow) {expr {$length * $value}}]]
    if {[field $row slow_ff] > 0} {
      lappend errors [expr {$predicted / [field $row slow_ff]}]
    }
  }
  lassign [spread $errors] median low_tail high_tail
  output [format "%s fit on %d nets, slow C fitted over extracted per net: median %.2f (p10 %.2f, p90 %.2f)" \
    $class [llength $class_rows] $median $low_tail $high_tail]
}
output ""

# Compare the fits with the kit's values. R is in ohm/um and C in fF/um, the
# units of set_layer_rc being kohm/um and pF/um.
set scene [sta::cmd_scene]
output [format "%-10s %-9s %9s %9s %9s %9s %9s %9s %8s %8s" layer class "R kit" "R fit" "ratio" \
  "C kit" "C slow" "ratio" "C fast" "ratio"]
foreach class {signal clock} {
  foreach layer $fit_layers res [lrange $fit(res,$class) 0 [llength $fit_layers]-1] \
    slow $fit(cap,$class,slow) fast $fit(cap,$class,fast) {
    set db_layer [$tech findLayer $layer]
    set kit_res [expr {[est::layer_resistance $db_layer $scene] * 1e-6}]
    set kit_cap [expr {[est::layer_capacitance $db_layer $scene] * 1e9}]
    output [format "%-10s %-9s %9.4f %9.4f %9.2f %9.4f %9.4f %9.2f %8.4f %8.2f" $layer $class $kit_res $res \
      [expr {$res / $kit_res}] $kit_cap $slow [expr {$slow / $kit_cap}] $fast [expr {$fast / $kit_cap}]]
  }
  foreach cut $fit_cuts res [lrange $fit(res,$class) [llength $fit_layers] end] {
    set kit_res [expr {[est::layer_resistance [$tech findLayer $cut] $scene]}]
    output [format "%-10s %-9s %9.3f %9.3f %9.2f   (ohm per via)" $cut $class $kit_res $res [expr {$res / $kit_res}]]
  }
}
output [format "%-10s %-9s %9.4f %9s %9s %9.4f" "wire rc" signal [expr {[est::wire_signal_resistance $scene] * 1e-6}] - - [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
output [format "%-10s %-9s %9.4f %9s %9s %9.4f" "wire rc" clock [expr {[est::wire_clk_resistance $scene] * 1e-6}] - - [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
output ""

# Fit the placement estimate's single value per um on the Steiner length. A
# fit through zero weights long nets, whose wire delay counts, and leaves the
# via resistance of short nets low.
foreach class {signal clock} {
  set square 0.0
  foreach quantity {extracted_ohm slow_ff fast_ff} {
    set product($quantity) 0.0
  }
  foreach row $rows {
    if {[field $row class] ne $class} {
      continue
    }
    set steiner [field $row steiner_um]
    set square [expr {$square + $steiner * $steiner}]
    foreach quantity {extracted_ohm slow_ff fast_ff} {
      set product($quantity) [expr {$product($quantity) + $steiner * [field $row $quantity]}]
    }
  }
  set wire_res($class) [expr {$product(extracted_ohm) / $square}]
  set wire_cap($class,slow) [expr {$product(slow_ff) / $square}]
  set wire_cap($class,fast) [expr {$product(fast_ff) / $square}]
}

# Write the settings that make the estimates match extraction. The layers
# take the signal fit.
set settings [open $report_dir/rc_settings.tcl w]
puts $settings "# Wire RC fitted to the extraction of $routed_db"
puts $settings "# Generated by scripts/rc_correlation.tcl"
foreach corner $corners {
  puts $settings ""
  foreach layer $fit_layers res [lrange $fit(res,signal) 0 [llength $fit_layers]-1] cap $fit(cap,signal,$corner) {
    puts $settings [format "set_layer_rc -corner %s -layer %s -resistance %.4E -capacitance %.4E" $corner $layer \
      [expr {$res * 1e-3}] [expr {$cap * 1e-3}]]
  }
  foreach cut $fit_cuts res [lrange $fit(res,signal) [llength $fit_layers] end] {
    puts $settings [format "set_layer_rc -corner %s -via %s -resistance %.4E" $corner $cut [expr {$res * 1e-3}]]
  }
  foreach class {signal clock} {
    puts $settings [format "set_wire_rc -corner %s -%s -resistance %.4E -capacitance %.4E" $corner $class \
      [expr {$wire_res($class) * 1e-3}] [expr {$wire_cap($class,$corner) * 1e-3}]]
  }
}
close $settings
output "Recommended settings in $report_dir/rc_settings.tcl:"
set settings [open $report_dir/rc_settings.tcl r]
foreach line [split [string trim [read $settings]] \n] {
  output "  $line"
}
close $settings
output ""

# Estimate again with the fitted values, each corner against its own extraction
source $report_dir/rc_settings.tcl
set estimate(grt_fit) [estimated_totals global_routing fit_global_route]
set estimate(place_fit) [estimated_totals placement fit_placement]
puts "Estimated again with the fitted values"
foreach corner $corners {
  set fitted_rows {}
  foreach row $rows {
    set name [field $row net]
    lassign [dict get $estimate(place_fit) $corner $name] place_cap - place_res
    lassign [dict get $estimate(grt_fit) $corner $name] grt_cap - grt_res
    set row [lreplace $row $index(place_ff) $index(grt_ff) $place_cap $grt_cap]
    set row [lreplace $row $index(place_ohm) $index(grt_ohm) $place_res $grt_res]
    lappend fitted_rows $row
  }
  ratio_table "Estimate over extraction, $corner corner, fitted values" $fitted_rows [list place_ff grt_ff ${corner}_ff]
}

# Find the worst setup paths on the extracted parasitics. Only names are
# kept from the path objects, which the next timing query frees.
foreach corner $corners {
  read_spef -corner $corner $spef($corner)
}
set paths {}
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [get_full_name [$path_end pin]] [lmap point [get_property $path_end points] {get_full_name [get_property $point pin]}]]
}

# Name the nets that each of the ten worst paths drives
set worst {}
foreach item [lrange $paths 0 9] {
  set path_nets {}
  foreach name [lindex $item 1] {
    if {[string first / $name] >= 0} {
      set object [get_pins $name]
      set driver [expr {[get_property $object direction] eq "output"}]
    } else {
      set object [get_ports $name]
      set driver [expr {[get_property $object direction] eq "input"}]
    }
    if {$driver} {
      lappend path_nets [string map {\\ {}} [get_full_name [get_nets -of_objects $object]]]
    }
  }
  lappend worst [list [lindex $item 0] $path_nets]
}
set parasitics {extracted "global route, fitted" "placement, fitted" "global route, kit" "placement, kit"}
proc record_slack {source} {
  global worst endpoint_slack
  set ::design_slack($source) [format "%7.3f %9.3f" [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max]]
  foreach item $worst {
    set endpoint [lindex $item 0]
    set object [expr {[string first / $endpoint] >= 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
    set endpoint_slack($source,$endpoint) [get_property $object slack_max]
  }
}
record_slack extracted
estimate_parasitics -global_routing
record_slack "global route, fitted"
estimate_parasitics -placement
record_slack "placement, fitted"
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing
record_slack "global route, kit"
estimate_parasitics -placement
record_slack "placement, kit"

# Report setup slack on each set of parasitics
output "Setup at the slow corner, func mode"
output [format "  %-22s %7s %9s" parasitics "WNS" "TNS (ns)"]
foreach source $parasitics {
  output [format "  %-22s %s" $source $design_slack($source)]
}
output ""

# Report the worst extracted endpoints with the wire of their paths
output "Worst endpoints on extracted parasitics, slack (ns) and path nets at the slow corner"
output [format "  %-8s %-8s %-8s %-8s %-8s %4s %8s %8s %8s %8s %8s  %s" extract "groute f" "place f" "groute k" "place k" \
  nets "Steiner" "routed" "C place" "C groute" "C slow" endpoint]
foreach item $worst {
  lassign $item endpoint path_nets
  set sums {0.0 0.0 0.0 0.0 0.0}
  foreach name $path_nets {
    if {[info exists net_row($name)]} {
      set row $net_row($name)
      set sums [lmap sum $sums column {steiner_um routed_um place_ff grt_ff slow_ff} {expr {$sum + [field $row $column]}}]
    }
  }
  output [format "  %8.3f %8.3f %8.3f %8.3f %8.3f %4d %8.0f %8.0f %8.1f %8.1f %8.1f  %s" \
    {*}[lmap source $parasitics {set endpoint_slack($source,$endpoint)}] [llength $path_nets] {*}$sums $endpoint]
}
output ""

# List the nets of the worst path whose extracted capacitance exceeds the placement estimate most
output "Nets of the worst path, by extracted C above the placement estimate (kit values)"
output [format "  %8s %8s %8s %8s %8s  %s" "Steiner" "routed" "C place" "C groute" "C slow" net]
set path_rows {}
foreach name [lsort -unique [lindex $worst 0 1]] {
  if {[info exists net_row($name)]} {
    set row $net_row($name)
    lappend path_rows [list [expr {[field $row slow_ff] - [field $row place_ff]}] $row]
  }
}
foreach item [lrange [lsort -real -decreasing -index 0 $path_rows] 0 7] {
  set row [lindex $item 1]
  output [format "  %8.1f %8.1f %8.1f %8.1f %8.1f  %s" {*}[lmap column {steiner_um routed_um place_ff grt_ff slow_ff net} {field $row $column}]]
}
close $file
file rename -force $report.partial $report
puts "Wrote $report_dir/rc_correlation.rpt, $report_dir/rc_settings.tcl and $work_dir/nets.csv"
