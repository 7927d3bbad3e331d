# Ankaa-RDC routing and clock tree check

source flow/setup.tcl
set routed_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$build_dir/final.odb"}]
set drc_report [expr {[info exists ::env(DRC_REPORT)] ? $::env(DRC_REPORT) : "$build_dir/reports/route_drc.rpt"}]
puts "Checking $routed_db and $drc_report"

set failures 0
proc result {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

if {![file readable $routed_db]} {
  error "cannot read $routed_db"
}
read_db $routed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Name up to three offenders after a figure
proc examples {items} {
  if {![llength $items]} {
    return ""
  }
  return ", among them [join [lrange $items 0 2] {, }]"
}

# Test two boxes {x0 y0 x1 y1} in DBU for overlap, counting a touch
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}
proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Find the SRAMs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result sram_count [expr {[llength $macros] == 12}] "[llength $macros] SRAMs, target 12"

# Find the channels between neighbouring SRAMs. Two SRAMs face each other
# across a channel when they overlap in x or y, lie at most max_gap apart and
# no third SRAM stands between them. The widest channel, between the heads,
# is about 190 um.
set max_gap [expr {round(200 * $dbu)}]
set channels {}
set widths {}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    lassign [box_of [$first getBBox]] ax0 ay0 ax1 ay1
    lassign [box_of [$second getBBox]] bx0 by0 bx1 by1
    set channel {}
    if {$bx0 >= $ax1 && $bx0 - $ax1 <= $max_gap && min($ay1, $by1) > max($ay0, $by0)} {
      set channel [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      set gap [expr {$bx0 - $ax1}]
    } elseif {$by0 >= $ay1 && $by0 - $ay1 <= $max_gap && min($ax1, $bx1) > max($ax0, $bx0)} {
      set channel [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      set gap [expr {$by0 - $ay1}]
    }
    if {![llength $channel]} {
      continue
    }
    lassign $channel cx0 cy0 cx1 cy1
    set inner [list [expr {$cx0 + 1}] [expr {$cy0 + 1}] [expr {$cx1 - 1}] [expr {$cy1 - 1}]]
    set blocked 0
    foreach other $macros {
      if {$other ne $first && $other ne $second && [overlap $inner [box_of [$other getBBox]]]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      set name "[string map {.u_macro {}} [$first getName]] to [string map {.u_macro {}} [$second getName]]"
      lappend channels [list $name $channel]
      lappend widths [um $gap]
    }
  }
}

# Draw a ring around each SRAM, which holds its halo and the wires to its pins
set ring_width [expr {round(20 * $dbu)}]
set rings {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  lappend rings [list [string map {.u_macro {}} [$inst getName]] [list [expr {$x0 - $ring_width}] [expr {$y0 - $ring_width}] \
    [expr {$x1 + $ring_width}] [expr {$y1 + $ring_width}]]]
}
set widths [lsort -real $widths]
puts [format "Found %d channels between SRAMs, %.1f to %.1f um wide, and %d rings of %.0f um around them" \
  [llength $channels] [lindex $widths 0] [lindex $widths end] [llength $rings] [um $ring_width]]

# Sum the global-route overflow per gcell from the capacity and usage that
# the global router leaves in the database. Usage there includes blockages.
set grid [$block getGCellGrid]
set grid_x {}
set grid_y {}
if {$grid ne "NULL"} {
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
}
set die [box_of [$block getDieArea]]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend routing_layers $layer
  }
}
set capacity 0.0
set overflow {}
set total_overflow 0.0
set congested 0
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set sum 0.0
    foreach layer $routing_layers {
      set layer_capacity [$grid getCapacity $layer $i $j]
      set capacity [expr {$capacity + $layer_capacity}]
      set sum [expr {$sum + max(0.0, [$grid getUsage $layer $i $j] - $layer_capacity)}]
    }
    if {$sum > 0} {
      set x1 [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$i + 1}]] : [lindex $die 2]}]
      set y1 [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j + 1}]] : [lindex $die 3]}]
      lappend overflow [list [list [lindex $grid_x $i] [lindex $grid_y $j] $x1 $y1] $sum]
      set total_overflow [expr {$total_overflow + $sum}]
      incr congested
    }
  }
}
set have_grid [expr {$capacity > 0}]
if {!$have_grid} {
  result grt_data 0 "no global-route capacity in $routed_db"
} else {
  result grt_overflow [expr {$total_overflow == 0}] [format "overflow %.0f in %d of %d gcells of %.1f x %.1f um" \
    $total_overflow $congested [expr {[llength $grid_x] * [llength $grid_y]}] \
    [um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]] [um [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]]]
}

# Collect the global router's congestion markers, where it left any
proc category_markers {category} {
  set markers [$category getMarkers]
  foreach child [$category getMarkerCategories] {
    lappend markers {*}[category_markers $child]
  }
  return $markers
}
set grt_markers {}
foreach category [$block getMarkerCategories] {
  if {[$category getSource] eq "GRT"} {
    foreach marker [category_markers $category] {
      lappend grt_markers [list [box_of [$marker getBBox]] [$marker getComment]]
    }
  }
}

# Count overflow and markers in each set of regions
proc region_overflow {regions} {
  set sum 0.0
  set markers 0
  set hits {}
  foreach entry $::overflow {
    set inside 0
    foreach region $regions {
      if {[overlap [lindex $region 1] [lindex $entry 0]]} {
        set inside 1
        lappend hits [lindex $region 0]
      }
    }
    if {$inside} {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
  }
  foreach entry $::grt_markers {
    set inside 0
    foreach region $regions {
      if {[overlap [lindex $region 1] [lindex $entry 0]]} {
        set inside 1
        lappend hits [lindex $region 0]
      }
    }
    incr markers $inside
  }
  return [list $sum $markers [lsort -unique $hits]]
}
if {$have_grid} {
  lassign [region_overflow $channels] sum markers hits
  result grt_sram_channels [expr {$sum == 0 && $markers == 0 && [llength $channels] > 0}] \
    [format "overflow %.0f and %d congestion markers in %d channels%s" $sum $markers [llength $channels] \
    [examples $hits]]
  lassign [region_overflow $rings] sum markers hits
  result grt_sram_rings [expr {$sum == 0 && $markers == 0}] \
    [format "overflow %.0f and %d congestion markers in %d rings%s" $sum $markers [llength $rings] \
    [examples $hits]]
}

# Collect the SRAM pin shapes with their layer numbers
set pin_shapes {}
set sram_names {}
foreach inst $macros {
  lappend sram_names [$inst getName]
  foreach iterm [$inst getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pin_shapes [list "[$inst getName]/[[$iterm getMTerm] getName]" [$layer getNumber] [box_of $rect]]
    }
  }
}

# Read the detailed router's markers, one record a marker:
# {type layer box sources line}
proc read_drc_report {path} {
  set file [open $path]
  set markers {}
  set current {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      if {[llength $current] && [llength [lindex $current 2]] != 4} {
        error "$path line $number: marker [lindex $current 0] has no bbox"
      }
      if {[llength $current]} {
        lappend markers $current
      }
      set current [list $type - {} {} $number]
    } elseif {![llength $current]} {
      error "$path line $number: expected a violation type, found: $line"
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      lset current 3 [string trim $sources]
    } elseif {[regexp {^(comment|congestion information):} $line]} {
      continue
    } elseif {[regexp {^bbox = \( *(-?[0-9.]+), *(-?[0-9.]+) *\) - \( *(-?[0-9.]+), *(-?[0-9.]+) *\) on Layer (\S+)$} \
        $line -> x0 y0 x1 y1 layer]} {
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] {
        lappend box [expr {round($value * $::dbu)}]
      }
      lset current 1 $layer
      lset current 2 $box
    } else {
      error "$path line $number: cannot parse: $line"
    }
  }
  close $file
  if {[llength $current]} {
    if {[llength [lindex $current 2]] != 4} {
      error "$path: marker [lindex $current 0] has no bbox"
    }
    lappend markers $current
  }
  return $markers
}

# Find the SRAM pin at a marker. A marker lies at an SRAM pin when its box
# touches a pin shape on the same layer or on a cut layer next to it. Markers
# that name an SRAM among their sources count too, because they mark wires
# that clash with the macro's own metal.
proc pin_at {marker} {
  lassign $marker type layer_name box sources
  set near 0
  foreach inst $::macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {[overlap $box [list [expr {$x0 - $::dbu}] [expr {$y0 - $::dbu}] [expr {$x1 + $::dbu}] [expr {$y1 + $::dbu}]]]} {
      set near 1
    }
  }
  if {$near} {
    set layer [$::tech findLayer $layer_name]
    set number [expr {$layer eq "NULL" ? -1 : [$layer getNumber]}]
    foreach shape $::pin_shapes {
      lassign $shape pin pin_layer pin_box
      if {($number < 0 || abs($number - $pin_layer) <= 1) && [overlap $box $pin_box]} {
        return [list pin $pin]
      }
    }
  }
  foreach source [split $sources] {
    if {[regexp {^(?:inst|iterm):([^/]+)} $source -> name] && $name in $::sram_names} {
      return [list source [string range $source [string first : $source]+1 end]]
    }
  }
  return {}
}

if {![file readable $drc_report]} {
  result drc_report 0 "cannot read $drc_report"
} else {
  set markers [read_drc_report $drc_report]
  set on_pin 0
  set named 0
  set found {}
  foreach marker $markers {
    lassign [pin_at $marker] kind where
    if {$kind eq "pin"} {
      incr on_pin
    } elseif {$kind eq "source"} {
      incr named
    } else {
      continue
    }
    lappend found "[lindex $marker 0] at $where"
  }
  result drc_at_sram_pins [expr {![llength $found]}] \
    "[llength $found] of [llength $markers] router markers lie at the SRAMs, $on_pin on one of [llength $pin_shapes] pin shapes and $named naming an SRAM[examples $found]"
}

# Walk each clock tree from its port through buffers, inverters and clock
# gates. Tree buffers are the ones that the tree builder names clkbuf.
proc walk_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set pending [list [list $net 0]]
  set buffers 0
  set sinks 0
  set depth 0
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net level
    set depth [expr {max($depth, $level)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            set output $other
          }
        }
        if {[string match clkbuf* [$inst getName]]} {
          incr buffers
        }
      } elseif {[regexp {^sg13g2_s?lgcp_} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        incr sinks
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$level + 1}]]
      }
    }
  }
  return [list $buffers $sinks $depth]
}

# Extract parasitics from the routed wires where there are any
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
set_wire_parasitics
set ::clock_tree_built 1
read_constraints func
if {$wired} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

  # Pass the extraction to the timer through a SPEF file for each corner,
  # scaled as sign-off and the flow scale it (1.12 slow, 0.88 fast), since
  # the timer would not see the extraction otherwise
  foreach corner $corners scale {1.12 0.88} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    close [file tempfile spef rdc_route_check_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
    file delete $spef
  }
  set parasitics "extracted from the routed wires, at 1.12 times the capacitance for slow and 0.88 for fast"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "Parasitics $parasitics"

# Read insertion delay and skew per clock and corner from the timer's reports
proc clock_report {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$command: $message"
  }
  return [split $text "\n"]
}
proc read_latency {lines} {
  set section 0
  set figures {}
  foreach line $lines {
    if {[string trim $line] eq "rise -> rise"} {
      set section 1
    } elseif {$section && [regexp {^\s*(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+) latency$} $line -> low high]} {
      lappend figures $low $high
    } elseif {$section && [regexp {^\s*(-?[0-9]+\.[0-9]+) skew$} $line -> spread]} {
      lappend figures $spread
      break
    }
  }
  return $figures
}
proc read_skew {lines clock} {
  set section 0
  set target ""
  foreach line $lines {
    if {[regexp {^Clock (\S+)$} $line -> name]} {
      set section [expr {$name eq $clock}]
    } elseif {$section && [regexp {^\s*-?[0-9.]+ target latency (\S+)} $line -> target]} {
      continue
    } elseif {$section && [regexp {^\s*(-?[0-9.]+) setup skew$} $line -> skew]} {
      return [list $skew $target]
    }
  }
  return {}
}

# Hold clk at the slow corner to the plan's clock tree targets. Arrivals are
# taken midway between early and late, as for the port budgets, so the
# derates are not counted as skew. The timer's latency lines below carry the
# derates and are printed as measurements.
set clk_insertion_target 2.2
set clk_spread_target 0.6
set arrivals {}
dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  if {[dict exists $times slow]} {
    lappend arrivals [expr {[dict get $times slow] * 1e9}]
  }
}
if {[llength $arrivals] < 1000} {
  result arrival_clk_slow 0 "only [llength $arrivals] register arrivals at the slow corner"
} else {
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set spread [expr {$latest - $earliest}]
  result arrival_clk_slow [expr {$latest <= $clk_insertion_target && $spread <= $clk_spread_target}] \
    [format "%d registers, arrival %.3f to %.3f ns, spread %.3f ns, targets %.1f ns latest and %.1f ns spread" \
      [llength $arrivals] $earliest $latest $spread $clk_insertion_target $clk_spread_target]
}

foreach clock {clk ring_clk} {
  lassign [walk_tree $clock] buffers sinks depth
  set propagated [expr {[sta::find_clock $clock] ne "NULL" && [[sta::find_clock $clock] is_propagated]}]
  set tree [expr {$propagated && $buffers > 0 && $sinks > 0}]
  result tree_$clock $tree \
    "[expr {$propagated ? "propagated" : "ideal"}], $buffers tree buffers, $sinks sinks, the deepest $depth cells below the port"
  foreach corner $corners {
    set latency [read_latency [clock_report "report_clock_latency -clock $clock -scene $corner -digits 3"]]
    set skew [read_skew [clock_report "report_clock_skew -scene $corner -setup -digits 3"] $clock]
    if {[llength $latency] != 3 || [llength $skew] != 2} {
      result latency_${clock}_$corner 0 "cannot read the latency or skew report"
      continue
    }
    lassign $latency low high spread
    lassign $skew worst target
    puts [format "%-4s %-22s %s" INFO latency_${clock}_$corner \
      "insertion delay $low to $high ns, spread $spread ns, setup skew $worst ns to $target"]
  }
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "All checks passed"
