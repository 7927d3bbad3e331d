# Ankaa-RDC flow setup

set design rdc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rdc"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc_file constraints/rdc.sdc

# Kit views, read where they lie
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set survivor_macro RM_IHPSG13_2P_256x16_c2_bm_bist
set table_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_macros [list $survivor_macro $table_macro]

# Corners: the SRAMs ship their fast view at -55 C
set corners {slow fast}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
foreach corner $corners {
  set libs($corner) [list $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib]
  foreach macro $sram_macros {
    lappend libs($corner) $sram_dir/lib/${macro}_$sram_corner($corner).lib
  }
}

# Cells that synthesis and repair must not pick. The clock gates come only from
# rdc_clock_gate, and sg13g2_dfrbp_2 is barred by the platform.
set dont_use {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp
}

# Synthesis also leaves the delay cells to hold repair, and never takes an IO
# pad as a buffer
set synth_dont_use [concat $dont_use {sg13g2_dlygate4sd* sg13g2_IOPad*}]

# Tie cells
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
set site_width 0.48
set row_height 3.78

# Supply nets
set power_net VDD
set ground_net VSS

# Signal routing
set signal_layer_min Metal2
set signal_layer_max Metal5

# The rest is OpenROAD only
if {[info commands read_db] eq ""} {
  return
}

set_thread_count $threads

define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# Read the SDC with names that match nothing treated as errors, so that a stale
# constraint stops the flow instead of leaving paths untimed.
proc read_constraints {mode} {
  set ::SIGNOFF_MODE $mode
  set not_found {101 130 136 143 349 351 353 354 355 356 357 359 361 363 366}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id msg} [format {
    if {$id in {%s}} {
      ::sta::sta_error $id $msg
    }
    ::sta::sta_warn_plain $id $msg
  } $not_found]
  set failed [catch {read_sdc $::sdc_file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "$::sdc_file: $message"
  }

  # Hold every slew to 0.8 ns in the flow, well inside the kit's 2.5 ns. Long
  # nets from weak gates met the kit's limit at 1.4 ns and then set the worst
  # path after routing.
  set_max_transition 0.8 [current_design]
}

# Connect every supply pin and fail on any that is left open
proc connect_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, for example [lrange $open 0 4]"
  }
  puts "All supply pins are connected"
}

# Put new cells into a fence, or detailed placement would move them out of the
# one they lie in. A cell joins the fence it lies in, else the fence that holds
# every cell it connects to, else the west one with the shared logic.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set target NULL
    if {[$inst isPlaced]} {
      lassign [$inst getLocation] x y
      foreach group [$block getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
          if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set target $group
          }
        }
      }
    }
    if {$target eq "NULL"} {
      set found {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            dict set found [[$other getInst] getGroup] 1
          }
        }
      }
      if {[dict size $found] == 1 && [lindex [dict keys $found] 0] ne "NULL"} {
        set target [lindex [dict keys $found] 0]
      } else {
        set target [$block findGroup chan_a]
      }
    }
    $target addInst $inst
    incr joined
  }
  puts "Added $joined new cells to the fences"
}

# Lift the channel fences while a command legalizes new cells of its own.
# Repair after global routing and antenna repair place a new cell only inside
# the fence of its group, and a new cell has none, so it would fit nowhere.
proc lift_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend fences [list [$group getName] [$region getRegionType] $boxes [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $fences
}

# Put the fences back with their members, and the new cells into them
proc restore_fences {fences} {
  set block [ord::get_db_block]
  foreach fence $fences {
    lassign $fence name type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
  join_fences
}

# Remove the rows that hard placement blockages cross. Detailed placement puts
# repair buffers on such rows, and check_placement then fails on them.
proc cut_blocked_rows {} {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
        lappend spans [list [$area xMin] [$area xMax]]
      }
    }
    set covered [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] <= $covered} {
        set covered [expr {max($covered, [lindex $span 1])}]
      }
    }
    if {$covered >= [$box xMax]} {
      odb::dbRow_destroy $row
      incr cut
    }
  }
  puts "Removed $cut rows under hard blockages"
}

# Repair hold for both modes. The functional pass leaves the scan enable free,
# so that the scan paths count as well. The shift pass holds the test inputs
# high, as sign-off's shift mode does, which bypasses the reset synchronizers.
proc repair_hold {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
  with_shift_mode {
    repair_timing -hold -hold_margin $margin
  }
}

# Worst hold slack of both modes
proc hold_slack {} {
  return [expr {min([sta::worst_slack -min], [with_shift_mode {sta::worst_slack -min}])}]
}

# Run a script with the test inputs held as in shift mode
proc with_shift_mode {script} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  set result [uplevel 1 $script]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $result
}

# Print setup and hold slack at each corner
proc report_slack {stage} {
  foreach corner $::corners {
    puts [format "%s, %-4s setup WNS %7.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f" $stage $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
}

# Report the clock arrival at the registers of each clock by corner, and at
# every SRAM against the registers that talk to it. An arrival is taken midway
# between early and late, as for the port budgets. report_clock_skew mixes the
# corners and counts the clock gates, so it reads far more than this.
proc report_clock_arrivals {path} {
  set file [open $path w]
  set arrivals {}
  puts $file [format "%-9s %-5s %6s %9s %9s %9s %9s" clock corner sinks "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner $::corners {
      set times {}
      dict for {pin corners} $pins {
        set time [expr {[dict get $corners $corner] * 1e9}]
        lappend times $time
        dict set arrivals [get_full_name $pin] $corner $time
      }
      set times [lsort -real $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%-9s %-5s %6d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $times] \
        [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
      puts $file $line
      puts $line
    }
  }

  puts $file "\n[format "%-40s %-5s %9s %9s %9s %6s" SRAM corner "SRAM (ns)" "regs (ns)" "offset" regs]"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set inputs [get_pins -quiet [list $name/*_ADDR* $name/*_DIN* $name/*_MEN $name/*_WEN $name/*_REN]]
    set outputs [get_pins -quiet $name/*_DOUT*]
    set registers {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      lappend registers [get_full_name $pin]
    }
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      lappend registers [regsub {/[^/]+$} [get_full_name $pin] /CLK]
    }
    set registers [lsort -unique [lmap register $registers {expr {[dict exists $arrivals $register] ? $register : [continue]}}]]
    set clock [get_pins $name/A_CLK]
    set times [::clock_arrival::at_vertex [lindex [$clock vertices] 0] rise 1]
    foreach corner $::corners {
      set sram [expr {[dict get [lindex [dict values $times] 0] $corner] * 1e9}]
      set mean [expr {[tcl::mathop::+ {*}[lmap register $registers {dict get $arrivals $register $corner}]] / [llength $registers]}]
      puts $file [format "%-40s %-5s %9.3f %9.3f %9.3f %6d" $name $corner $sram $mean [expr {$sram - $mean}] [llength $registers]]
    }
  }
  close $file
}

# Give every SRAM signal pin a buffer of its own beside it. An output then
# drives only a short stub and one buffer input, and an input is driven from a
# few microns away, so no later reroute can push a pin over its load or slew
# limit. The net between buffer and pin is not to be touched, so that repair
# neither removes the buffer nor buffers the stub. Marking the buffer itself
# would stop repair from buffering the net that drives it (RSZ-3006).
proc buffer_sram_pins {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters [dict create OUTPUT [$db findMaster sg13g2_buf_4] INPUT [$db findMaster sg13g2_buf_2]]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set direction [$iterm getIoType]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![dict exists $masters $direction] ||
          [string match *_CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$direction eq "INPUT" && ($driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]])} {
        continue
      }
      set name sram_buffer_[llength $buffers]
      set buffer [odb::dbInst_create $block [dict get $masters $direction] $name]
      set stub [odb::dbNet_create $block ${name}_net]
      if {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            $load disconnect
            $load connect $stub
          }
        }
        foreach bterm [$net getBTerms] {
          $bterm connect $stub
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $stub
        set short $net
      } else {
        $iterm disconnect
        $iterm connect $stub
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $stub
        set short $stub
      }
      $short setDoNotTouch 1
      lappend buffers $buffer
    }
  }
  puts "Buffered [llength $buffers] SRAM signal pins"
  return $buffers
}

# Move each SRAM pin buffer next to its pin, outside the macro's halo, and join
# the fence of its macro. Detailed placement then legalizes them.
proc place_sram_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set halo [expr {round(2 * $::row_height * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match sram_buffer_* [$inst getName]]} {
      continue
    }
    set pin NULL
    foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin $iterm
      }
    }
    if {$pin eq "NULL"} {
      error "[$inst getName] is no longer next to an SRAM pin"
    }
    set macro [[$pin getInst] getBBox]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    if {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax]} {
      set y [expr {[$macro yMin] - $halo - [[$inst getMaster] getHeight]}]
    } else {
      set y [expr {[$macro yMax] + $halo}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set group [[$pin getInst] getGroup]
    if {$group ne "NULL" && [$inst getGroup] ne $group} {
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      $group addInst $inst
    }
    incr moved
  }
  puts "Moved $moved SRAM pin buffers to their pins"
}

# Print the worst SRAM pin against its load and slew limits at the slow
# corner, and return the pins over the given share of either limit
proc report_sram_pins {stage {share 1.0}} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set worst_load {0 none}
  set worst_slew {0 none}
  set over {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $name]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set ratio [expr {[[get_nets -of_objects $pin] capacitance $scene max] / 64e-15}]
        if {$ratio > [lindex $worst_load 0]} {
          set worst_load [list $ratio $name]
        }
      } else {
        set ratio [expr {[get_property $pin slew_max] / 0.5952}]
        if {$ratio > [lindex $worst_slew 0]} {
          set worst_slew [list $ratio $name]
        }
      }
      if {$ratio > $share} {
        lappend over $name
      }
    }
  }
  puts [format "%s, worst SRAM load %.0f%% of 64 fF at %s, worst SRAM input slew %.0f%% of 0.595 ns at %s" \
    $stage [expr {100 * [lindex $worst_load 0]}] [lindex $worst_load 1] \
    [expr {100 * [lindex $worst_slew 0]}] [lindex $worst_slew 1]]
  return $over
}

# Move every movable cell whose centre lies on no free row to the nearest free
# row segment. Repair places the buffers of long nets along the wire, some in
# the blocked band between the SRAM rows, and detailed placement then failed
# on a few of them (DPL-0004, DPL-0033).
proc move_into_rows {} {
  set block [ord::get_db_block]
  set row_height [expr {round($::row_height * [$block getDefUnits])}]
  set core_y [[$block getCoreArea] yMin]
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set spans {}
  set all {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach blocked $hard {
      lassign $blocked bx0 by0 bx1 by1
      if {$by0 >= [$box yMax] || $by1 <= [$box yMin]} {
        continue
      }
      set left {}
      foreach span $free {
        lassign $span x0 x1
        if {$bx0 > $x0} {
          lappend left [list $x0 [expr {min($x1, $bx0)}]]
        }
        if {$bx1 < $x1} {
          lappend left [list [expr {max($x0, $bx1)}] $x1]
        }
      }
      set free $left
    }
    foreach span $free {
      dict lappend spans [expr {([$box yMin] - $core_y) / $row_height}] $span
      lappend all [list {*}$span [$box yMin]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index [expr {($y - $core_y) / $row_height}]
    set on_row 0
    if {[dict exists $spans $index]} {
      foreach span [dict get $spans $index] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
          set on_row 1
          break
        }
      }
    }
    if {$on_row} {
      continue
    }
    set best {}
    foreach segment $all {
      lassign $segment x0 x1 row_y
      set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
      set distance [expr {$dx + abs($y - $row_y - $row_height / 2)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance [expr {min(max($x, $x0), $x1 - [$box getDX])}] $row_y]
      }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
  puts "Moved $moved cells off blocked areas onto rows"
}

# Set the wire and via parasitics that the estimates use. The values are
# fitted to extraction of a routed database (runs/r12): the kit's set gives
# Metal5 half its extracted capacitance and each via a tenth of its 20 ohms.
# Capacitance carries the corners' scaling of 1.12 and 0.88.
proc set_wire_parasitics {} {
  foreach {corner scale} {slow 1.0 fast 0.7857} {
    foreach {layer resistance capacitance} {
      Metal2 4.379E-04 1.622E-04
      Metal3 4.417E-04 1.799E-04
      Metal4 4.346E-04 1.631E-04
      Metal5 4.393E-04 1.683E-04
    } {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -corner $corner -via $via -resistance 2.0E-02
    }
    set_wire_rc -corner $corner -signal -resistance 1.743E-03 -capacitance [expr {1.738E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 1.794E-03 -capacitance [expr {1.552E-04 * $scale}]
  }
}
