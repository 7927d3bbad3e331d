# Ankaa-RDC faults for the ECO checks

set fault $::env(ECO_FAULT)
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row [expr {round(3.78 * $dbu)}]

# Find the new flops: those named after the defect-hold registers, or spare
# flops whose D pin has left its tie
set new_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {hold_count|cfg_hold} [$inst getName]]} {
    lappend new_flops $inst
  } elseif {[string match spare_* [$inst getName]]} {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend new_flops $inst
    }
  }
}
if {![llength $new_flops]} {
  error "no new flop in $::env(ECO_DB_IN)"
}
set flop [lindex $new_flops 0]
set leaf [[$flop findITerm CLK] getNet]

switch -- $fault {
  clock_buffer_moved {
    # Move the buffer that drives a new flop's leaf by one row
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    lassign [$buffer getLocation] x y
    $buffer setLocation $x [expr {$y + $row}]
    puts "Moved [$buffer getName] up one row"
  }
  leaf_overloaded {
    # Hang four more flops on that leaf
    set moved 0
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm CLK]
      if {$moved < 4 && $iterm ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]] && [$iterm getNet] ne $leaf} {
        $iterm disconnect
        $iterm connect $leaf
        incr moved
      }
    }
    puts "Moved $moved flops onto [$leaf getName]"
  }
  flop_off_leaf {
    # Clock a new flop from a net of its own, outside the tree
    set net [odb::dbNet_create $block fault_clock]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $net
    puts "Clocked [$flop getName] from fault_clock"
  }
  macro_moved {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + round(0.48 * $dbu)}] $y
        $inst setPlacementStatus $status
        puts "Moved [$inst getName] by one site"
        break
      }
    }
  }
  grid_cut {
    # Remove one shape of the supply grid
    set net [$block findNet VDD]
    set swire [lindex [$net getSWires] 0]
    set box [lindex [$swire getWires] 0]
    odb::dbSBox_destroy $box
    puts "Removed one VDD shape"
  }
  supply_strap_cut {
    # Shorten one Metal5 strap of VSS by a micron at its east end
    set done 0
    foreach swire [[$block findNet VSS] getSWires] {
      foreach box [$swire getWires] {
        if {!$done && ![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] \
            [expr {[$box xMax] - $dbu}] [$box yMax] STRIPE
          odb::dbSBox_destroy $box
          set done 1
        }
      }
    }
    puts "Shortened one Metal5 strap of VSS"
  }
  chain_cut {
    # Take a new flop off its chain, joining its neighbours directly
    set scan_in [$flop findITerm SCD]
    set net [$scan_in getNet]
    set q_net [[$flop findITerm Q] getNet]
    foreach iterm [$q_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_output* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $scan_in disconnect
    puts "Took [$flop getName] off its chain"
  }
  default {
    error "unknown fault $fault"
  }
}
write_db $::env(ECO_DB_OUT)
