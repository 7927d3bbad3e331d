# Ankaa-RDC ECO checks against the base

source flow/setup.tcl
set base_dir [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/rdc"}]
set eco_db [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "$build_dir/final.odb"}]
set max_clock_fanout 8
set failures 0

proc result {status name detail} {
  puts [format "%-4s %-16s %s" $status $name $detail]
  if {$status ne "PASS"} {
    incr ::failures
  }
}

# Read the revision and the base
foreach path [list $eco_db $base_dir/final.odb] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
read_db $eco_db
set eco [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_dir/final.odb
set base [[$base_db getChip] getBlock]
puts "Checking $eco_db against $base_dir/final.odb"

# Find the clock nets from the ports through buffers and clock gates
proc clock_nets {block} {
  set found {}
  set pending [lmap port {clk ring_clk} {[$block findBTerm $port] getNet}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# Describe a clock net: its driver with master and place, and its loads
# other than flops
proc clock_tree {block} {
  set tree {}
  dict for {name net} [clock_nets $block] {
    set driver -
    set cells {}
    set flops {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set entry [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
      if {[$iterm isOutputSignal]} {
        set driver $entry
      } elseif {[string match sg13g2_sdf* $master]} {
        lappend flops [$inst getName]
      } else {
        lappend cells "$entry [[$iterm getMTerm] getName]"
      }
    }
    dict set tree $name [list $driver [lsort $cells] $flops]
  }
  return $tree
}

# Check the clock tree: the same nets, drivers, places and cell loads
set base_tree [clock_tree $base]
set eco_tree [clock_tree $eco]
set problems {}
dict for {name entry} $base_tree {
  if {![dict exists $eco_tree $name]} {
    lappend problems "clock net $name is gone"
    continue
  }
  lassign $entry driver cells
  lassign [dict get $eco_tree $name] eco_driver eco_cells
  if {$driver ne $eco_driver} {
    lappend problems "$name is driven by $eco_driver, was $driver"
  }
  if {$cells ne $eco_cells} {
    lappend problems "the cells on $name changed"
  }
}
foreach name [dict keys $eco_tree] {
  if {![dict exists $base_tree $name]} {
    lappend problems "clock net $name is new"
  }
}
set status [expr {[llength $problems] ? "FAIL" : "PASS"}]
result $status clock_tree "[dict size $base_tree] clock nets compared[expr {[llength $problems] ? ", [join [lrange $problems 0 4] {; }]" : ""}]"

# Check the new flops: each hangs on a leaf of the base tree that clocks
# flops, and no clock net drives more than the kit's fanout limit
set base_flops {}
foreach inst [$base getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set base_flops [$inst getName] 1
  }
}
# A spare flop that the revision uses counts as new: its D pin has left the
# tie that holds it in the base
set new_flops {}
foreach inst [$eco getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  set driver [expr {$data eq "NULL" ? "NULL" : [$data getFirstOutput]}]
  set tied [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
  if {![dict exists $base_flops [$inst getName]] || ([string match spare_* [$inst getName]] && !$tied)} {
    lappend new_flops $inst
  }
}
set problems {}
foreach inst $new_flops {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    lappend problems "[$inst getName] has no clock"
    continue
  }
  set name [$net getName]
  if {![dict exists $base_tree $name] || ![llength [lindex [dict get $base_tree $name] 2]]} {
    lappend problems "[$inst getName] is on $name, which is no leaf of the base tree"
  }
}
# Antenna diodes on a clock net are no loads of its driver's fanout
set diode sg13g2_antennanp
set largest 0
dict for {name net} [clock_nets $eco] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode} {
      incr loads
    }
  }
  set largest [expr {max($largest, $loads)}]
  if {$loads > $max_clock_fanout} {
    lappend problems "$name drives $loads pins"
  }
}
set status [expr {[llength $problems] || ![llength $new_flops] ? "FAIL" : "PASS"}]
result $status new_flop_leaves "[llength $new_flops] new flops, largest clock fanout $largest of $max_clock_fanout[expr {[llength $problems] ? ", [join [lrange $problems 0 4] {; }]" : ""}]"

# Check the macros: the same masters, places and orientations
set problems {}
set macros 0
foreach inst [$base getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set other [$eco findInst [$inst getName]]
  if {$other eq "NULL"} {
    lappend problems "[$inst getName] is gone"
    continue
  }
  foreach query {getMaster getLocation getOrient getPlacementStatus} {
    set before [$inst $query]
    set after [$other $query]
    if {$query eq "getMaster"} {
      set before [$before getName]
      set after [$after getName]
    }
    if {$before ne $after} {
      lappend problems "[$inst getName] $query $after, was $before"
    }
  }
}
foreach inst [$eco getInsts] {
  if {[[$inst getMaster] isBlock] && [$base findInst [$inst getName]] eq "NULL"} {
    lappend problems "[$inst getName] is new"
  }
}
set status [expr {[llength $problems] ? "FAIL" : "PASS"}]
result $status macros "$macros macros compared[expr {[llength $problems] ? ", [join [lrange $problems 0 4] {; }]" : ""}]"

# List every shape of the supply nets' special wires, a via by its name
proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layer "via [$via getName]"
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Check the supply wiring: the same shapes on every layer, Metal1 to Metal5
# and their vias included, which a metal-only change may use
set base_grid [grid_shapes $base]
set eco_grid [grid_shapes $eco]
set counts {}
foreach shape $base_grid {
  set layer [lindex $shape 1]
  if {[regexp {^Metal[1-5]$} $layer]} {
    dict incr counts $layer
  } elseif {[string match via* $layer]} {
    dict incr counts vias
  }
}
set missing [lmap shape $base_grid {expr {$shape in $eco_grid ? [continue] : $shape}}]
set added [lmap shape $eco_grid {expr {$shape in $base_grid ? [continue] : $shape}}]
set status [expr {$base_grid eq $eco_grid && [llength $base_grid] ? "PASS" : "FAIL"}]
result $status power_grid "[llength $base_grid] supply shapes in the base ([join [lmap {layer count} [lsort -stride 2 $counts] {list $count $layer}] {, }]),\
  [llength $eco_grid] in the revision, [llength $missing] of the base missing, [llength $added] new[expr {[llength $missing] ? ", first missing [lindex $missing 0]" : ""}]"

# Walk a chain link from a net through buffers and delay cells to the next
# scan input or scan output buffer
proc next_link {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set through {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_output* [$inst getName]]} {
        return $iterm
      }
      if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend through $output
        }
      }
    }
    lappend pending {*}$through
  }
  return NULL
}

# Check the scan chains: every chain reaches its scan output, and every
# scan flop, the new ones included, lies on one
set problems {}
set on_chain {}
for {set index 0} {[$eco findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$eco findBTerm "scan_in\[$index\]"] getNet]
  set reached 0
  set count 0
  while {$count < 2000} {
    set link [next_link $net]
    if {$link eq "NULL"} {
      break
    }
    set inst [$link getInst]
    if {[string match scan_output* [$inst getName]]} {
      set reached [expr {[[$inst findITerm X] getNet] eq [[$eco findBTerm "scan_out\[$index\]"] getNet]}]
      break
    }
    dict set on_chain [$inst getName] $index
    incr count
    set net [[$inst findITerm Q] getNet]
  }
  if {!$reached} {
    lappend problems "chain $index does not reach scan_out\[$index\]"
  }
}
set chains $index
set flops 0
foreach inst [$eco getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend problems "[$inst getName] is on no chain"
    }
  }
}
set placed [lmap inst $new_flops {expr {[dict exists $on_chain [$inst getName]] ? "[$inst getName] on [dict get $on_chain [$inst getName]]" : [continue]}}]
set status [expr {[llength $problems] ? "FAIL" : "PASS"}]
result $status scan_chains "[dict size $on_chain] of $flops scan flops on $chains chains, [llength $placed] of [llength $new_flops] new[expr {[llength $problems] ? ", [join [lrange $problems 0 4] {; }]" : ""}]"

if {$failures} {
  error "$failures ECO checks failed"
}
puts "Every ECO check passed"
