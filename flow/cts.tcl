# Ankaa-RDC clock tree

source flow/setup.tcl
read_db $build_dir/4_1_chains.odb
set_wire_parasitics
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build_dir/reports
read_constraints func

# Leaves take up to eight sinks, the kit's fanout limit. Those that clock the
# input stage registers (s1_*) and the register file keep two sinks free for
# the flops of the defect-hold revision, which adds a counter beside each input
# stage and a field in the register file.
set leaf_size 8
set spare_leaf_size 6
set spare_leaf_patterns {
  u_regs.*
  u_chan_a.s1_*
  u_chan_b.s1_*
}
set min_spare_sinks 8
set max_clock_fanout 8

# Take the SRAM clock pins off their nets. The tree builder would give the
# macros a tree of their own, clocked apart from the flops that talk to them,
# so they are hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    $iterm disconnect
    lappend pins $iterm
  }
  lappend sram_clocks [list $inst $net $pins]
}
puts "Took [llength $sram_clocks] SRAMs off the clock tree"

# Build the trees on clk and ring_clk. Dummy loads would take the spare sinks
# of a leaf, and leaving them out saves about 400 buffers at the same skew.
# Without a leaf buffer of its own the builder drove every leaf of at most
# eight sinks with an sg13g2_buf_8, and the tree drew 21.3 of 74.4 mW.
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size $leaf_size \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -dont_use_dummy_load \
  -repair_clock_nets

# Clock buffers and the nets below them
proc is_clock_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}
proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_clock_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend loads $inst
    }
  }
  return $loads
}
proc drives_flops {net} {
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Find the buffers below a net that drive flops directly
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach inst [buffer_loads $net] {
      set output [[$inst findITerm X] getNet]
      if {[drives_flops $output]} {
        lappend leaves $inst
      }
      lappend pending $output
    }
  }
  return $leaves
}
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk the clock nets from the ports through buffers and clock gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  set pending {}
  foreach port {clk ring_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_clock_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# Tell whether a net clocks a flop whose name matches a pattern, or a flop of
# any unit that keeps spare sinks
proc net_clocks {net pattern} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
proc near_eco_units {net} {
  foreach pattern $::spare_leaf_patterns {
    if {[net_clocks $net $pattern]} {
      return 1
    }
  }
  return 0
}

# Copy a clock buffer onto the same input net, placed at a point in DBU
proc clone_buffer {inst name x y} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  [$clone findITerm X] connect $net
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $clone setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $clone setPlacementStatus PLACED
  return $clone
}

# Hang each SRAM on a copy of the leaf buffer nearest to its clock pins, so
# that its clock arrives with that of the flops around it
set index 0
foreach entry $sram_clocks {
  lassign $entry inst net pins
  lassign [centre [lindex $pins 0]] pin_x pin_y
  set nearest NULL
  set best 0
  foreach leaf [leaf_buffers $net] {
    if {[load_count [[$leaf findITerm A] getNet]] >= $max_clock_fanout} {
      continue
    }
    lassign [centre $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "no leaf buffer on [$net getName] for [$inst getName]"
  }

  # Place the copy beside the leaf, so that its parent sees the same wiring as
  # for the leaf and the copy drives the wire to the pins
  lassign [centre $nearest] x y
  set clone [clone_buffer $nearest "clkbuf_sram_$index" $x $y]
  foreach iterm $pins {
    $iterm connect [[$clone findITerm X] getNet]
  }
  puts [format "Hung %s on a copy of %s, %.0f um away" [$inst getName] [$nearest getName] [expr {$best / double($dbu)}]]
  incr index
}

# Split the leaves near the listed units that have more than the spare leaf
# size, moving the eastern half of the sinks to a copy of the leaf buffer. The
# copy hangs on the leaf's parent net, or on the net above it when the parent
# is full.
proc parent_net {inst} {
  return [[$inst findITerm A] getNet]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set split 0
set unsplit {}
foreach net [clock_nets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_clock_buffer $driver] || [load_count $net] <= $spare_leaf_size ||
      [llength [buffer_loads $net]] || ![near_eco_units $net]} {
    continue
  }
  set parent [parent_net $driver]
  if {[load_count $parent] >= $max_clock_fanout} {
    set above [net_driver $parent]
    if {$above ne "NULL" && [is_clock_buffer $above] && [load_count [parent_net $above]] < $max_clock_fanout} {
      set parent [parent_net $above]
    } else {
      lappend unsplit [$net getName]
      continue
    }
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  set moved [lrange [lsort -integer -index 1 $sinks] [expr {[llength $sinks] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set clone [clone_buffer $driver "clkbuf_split_$split" \
    [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]]
  [$clone findITerm A] disconnect
  [$clone findITerm A] connect $parent
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect [[$clone findITerm X] getNet]
  }
  incr split
}
puts "Split $split leaves near the ECO units, [llength $unsplit] left whole: $unsplit"

# Legalize the new clock buffers
join_fences
detailed_placement
check_placement

# Time with the built tree. The SDC sets propagated clocks and the port
# budgets against the mean clock arrival once it sees the tree.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_slack "Clock tree"

# Repair slew and capacitance, then setup at both corners
repair_design
repair_timing -setup

# Repair hold for both modes
set hold_cells_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
repair_hold 0.05
set hold_cells [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]] - $hold_cells_before}]
puts "Inserted $hold_cells hold buffers"

# Legalize the repair
join_fences
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# Check the fanout of every clock net, and count the free sinks of the leaves
# that clock each listed unit
set problems {}
set nets 0
set largest 0
set spares {}
foreach net [clock_nets] {
  set count [load_count $net]
  set largest [expr {max($largest, $count)}]
  incr nets
  if {$count > $max_clock_fanout} {
    lappend problems "[$net getName] drives $count pins"
  }
  foreach pattern $spare_leaf_patterns {
    if {[net_clocks $net $pattern]} {
      dict incr spares $pattern [expr {$max_clock_fanout - $count}]
    }
  }
}
puts "$nets clock nets, the largest with $largest loads"
foreach pattern $spare_leaf_patterns {
  set free [expr {[dict exists $spares $pattern] ? [dict get $spares $pattern] : 0}]
  puts "Leaves that clock $pattern have $free free sinks"
  if {$free < $min_spare_sinks} {
    lappend problems "leaves that clock $pattern have $free free sinks, fewer than $min_spare_sinks"
  }
}

# Report the tree and timing
report_cts -out_file $build_dir/reports/cts_tree.rpt
report_clock_arrivals $build_dir/reports/cts_clocks.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $build_dir/reports/cts_hold.rpt
report_slack "Clock tree repaired"
report_sram_pins "Clock tree repaired"
report_design_area
if {[llength $problems]} {
  error "clock fanout: [join [lrange $problems 0 9] {; }]"
}

write_db $build_dir/4_2_cts.odb
