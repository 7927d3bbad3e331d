# Ankaa-RDC scan chains

source flow/setup.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
file mkdir $build_dir/reports

# Drop the rows under hard blockages before any cell is added
cut_blocked_rows

set max_chain_length 500
set port_buffer sg13g2_buf_2

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Every stage of a synchronizer but its last may feed only the next stage, so
# no chain may end on one. Both synchronizer modules name their flops stage,
# and the last stages are kept off the chain ends as well.
proc synchronizer_stage {name} {
  return [regexp {\.stage\\?\[[0-9]+\\?\]} $name]
}

# Collect the scan flops by clock domain
set domains {}
set flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "cannot trace the clock of [$inst getName] to a port"
  }
  lassign [centre $inst] x y
  dict lappend domains $port [list $inst $x $y]
  incr flops
}
dict for {port members} $domains {
  puts "Clock domain $port holds [llength $members] scan flops"
}

# Share the chain ports among the domains. Each domain takes the chains that
# its length limit needs, and spare chains go to the domain with the longest.
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
set counts {}
set needed 0
dict for {port members} $domains {
  set count [expr {int(ceil([llength $members] / double($max_chain_length)))}]
  dict set counts $port $count
  incr needed $count
}
if {$needed > $ports} {
  error "$flops scan flops need $needed chains of at most $max_chain_length, but the block has $ports scan ports"
}
for {} {$needed < $ports} {incr needed} {
  set longest ""
  set longest_length 0
  dict for {port members} $domains {
    set length [expr {[llength $members] / double([dict get $counts $port])}]
    if {$length > $longest_length} {
      set longest $port
      set longest_length $length
    }
  }
  dict incr counts $longest
}

# Snake a band through an even number of lanes of equal flop count, east in
# the first lane and west in the last
proc snake {group lanes} {
  set order {}
  set total [llength $group]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set members [lrange $group [expr {$lane * $total / $lanes}] [expr {($lane + 1) * $total / $lanes - 1}]]
    set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real $direction -index 1 $members]
  }
  return $order
}

# Sum the Manhattan steps along a chain
proc chain_length {order} {
  set length 0.0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set length [expr {$length + abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
  }
  return $length
}

# Order each domain into chains. Every chain takes a horizontal band of equal
# flop count and snakes through it, so that both of its ends lie near the scan
# pins on the west edge. The lane count that gives the shortest wire is kept.
# The SDC times the last chain's ports on ring_clk, so the ring node's flops
# take exactly that chain
if {[dict get $counts ring_clk] != 1} {
  error "ring_clk needs [dict get $counts ring_clk] chains, and the SDC gives it one"
}
set chains {}
foreach port [list {*}[lsearch -all -inline -not [lsort [dict keys $domains]] ring_clk] ring_clk] {
  set members [lsort -real -index 2 [dict get $domains $port]]
  set count [dict get $counts $port]
  set total [llength $members]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set group [lrange $members $first $last]
    set order {}
    foreach lanes {2 4 6 8 10} {
      set trial [snake $group $lanes]
      if {![llength $order] || [chain_length $trial] < [chain_length $order]} {
        set order $trial
      }
    }

    # Move a synchronizer stage away from the chain end
    set end [expr {[llength $order] - 1}]
    set swap $end
    while {$swap >= 0 && [synchronizer_stage [[lindex $order $swap 0] getName]]} {
      incr swap -1
    }
    if {$swap < 0} {
      error "chain of domain $port holds only synchronizer stages"
    }
    if {$swap != $end} {
      set moved [lindex $order $end]
      lset order $end [lindex $order $swap]
      lset order $swap $moved
    }
    lappend chains [list $port $order]
  }
}

# Place a port buffer on the core edge next to its pin
proc place_port_buffer {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set row [expr {round($::row_height * $::dbu)}]
  set y [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row) * $row}]
  $inst setLocation [$core xMin] $y
  $inst setPlacementStatus PLACED
}

# Find the output net of a flop, making one if the flop drives nothing
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_q"]
    $iterm connect $net
  }
  return $net
}

# Stitch every chain between its ports
set buffer_master [$db findMaster $port_buffer]
set index 0
foreach chain $chains {
  lassign $chain port order
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set out_bterm [$block findBTerm "scan_out\[$index\]"]

  # Buffer the scan input
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_input$index"]
  [$in_buffer findITerm A] connect [$in_bterm getNet]
  set net [odb::dbNet_create $block "scan_chain${index}_in"]
  [$in_buffer findITerm X] connect $net
  place_port_buffer $in_buffer $in_bterm

  # Link each flop to the one before
  foreach member $order {
    set inst [lindex $member 0]
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # Drop the tie cell that held the scan output low
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$out_net getITerms]]} {
    error "scan_out\[$index\] is still driven by [[[lindex [$out_net getITerms] 0] getInst] getName]"
  }

  # Buffer the scan output
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_output$index"]
  [$out_buffer findITerm A] connect $net
  [$out_buffer findITerm X] connect $out_net
  place_port_buffer $out_buffer $out_bterm
  incr index
}

# Legalize the port buffers
join_fences
detailed_placement
check_placement
connect_supplies

# Walk every chain from its input to check the stitching
set problems {}
set on_chain 0
set report {}
for {set index 0} {$index < $ports} {incr index} {
  lassign [lindex $chains $index] port order
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set in_buffer [[lindex [$in_net getITerms] 0] getInst]
  set net [[$in_buffer findITerm X] getNet]
  set walked {}
  set length 0.0
  set previous {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    lassign [centre $inst] x y
    if {[llength $previous]} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    lappend walked $inst
    set net [[$inst findITerm Q] getNet]
  }
  set reached 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "scan_output$index"} {
      set reached [expr {[[[$inst findITerm X] getNet] getName] eq [[[$block findBTerm "scan_out\[$index\]"] getNet] getName]}]
    }
  }
  if {!$reached} {
    lappend problems "chain $index does not reach scan_out\[$index\]"
  }
  if {[llength $walked] != [llength $order]} {
    lappend problems "chain $index holds [llength $walked] flops, stitched [llength $order]"
  }
  if {[llength $walked] > $max_chain_length * 1.05} {
    lappend problems "chain $index holds [llength $walked] flops"
  }
  set last [[lindex $walked end] getName]
  if {[synchronizer_stage $last]} {
    lappend problems "chain $index ends on synchronizer stage $last"
  }
  foreach inst $walked {
    if {[clock_port [$inst findITerm CLK]] ne $port} {
      lappend problems "[$inst getName] on chain $index is not clocked by $port"
    }
  }
  incr on_chain [llength $walked]
  lappend report [list $index $port $walked $length]
}
if {$on_chain != $flops} {
  lappend problems "$on_chain of $flops scan flops are on a chain"
}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCD]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    lappend problems "[$inst getName] has an open scan input"
  }
}

# Write the chain list
set file [open $build_dir/reports/chains.rpt w]
puts $file "Scan chains of $design: $flops scan flops on $ports chains, at most $max_chain_length a chain\n"
puts $file [format "%-6s %-9s %6s %10s  %-40s %s" chain clock flops "wire (um)" "first flop" "last flop"]
foreach entry $report {
  lassign $entry index port walked length
  puts $file [format "%-6d %-9s %6d %10.0f  %-40s %s" $index $port [llength $walked] $length \
    [[lindex $walked 0] getName] [[lindex $walked end] getName]]
}
foreach entry $report {
  lassign $entry index port walked length
  puts $file "\nChain $index ($port): scan_in\[$index\] to scan_out\[$index\]"
  foreach inst $walked {
    lassign [centre $inst] x y
    puts $file [format "  %-60s %9.2f %9.2f" [$inst getName] $x $y]
  }
}
close $file

foreach entry $report {
  lassign $entry index port walked length
  puts [format "Chain %2d on %-8s %4d flops, %6.0f um, ends on %s" $index $port [llength $walked] $length [[lindex $walked end] getName]]
}
if {[llength $problems]} {
  error "scan chains: [join [lrange $problems 0 9] {; }]"
}
puts "Stitched $flops scan flops on $ports chains"

write_db $build_dir/4_1_chains.odb
