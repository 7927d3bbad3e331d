# Ankaa-RDC defect-hold ECO in metal on the spare cells

source flow/setup.tcl
set base_dir [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/rdc"}]
set work_dir $build_dir/patch
file mkdir $build_dir/reports $work_dir
set start_time [clock seconds]

# Link the revised netlist into a database of its own
set script $work_dir/netlist.tcl
set file [open $script w]
puts $file "read_lef $tech_lef"
puts $file "read_lef $cell_lef"
foreach macro $sram_macros {
  puts $file "read_lef $sram_dir/lef/$macro.lef"
}
puts $file "read_verilog $build_dir/synth.v"
puts $file "link_design $design"
puts $file "write_db $work_dir/synth.odb"
close $file
exec openroad -no_splash -exit $script > $work_dir/netlist.log 2>@1

# Read the base
read_db $base_dir/final.odb
set_wire_parasitics
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_constraints func
source flow/routed.tcl
source flow/patch.tcl
source flow/metal_patch.tcl

# Record the base cells
set base_places {}
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set revised_db [odb::dbDatabase_create]
odb::read_db $revised_db $work_dir/synth.odb
set revised_block [[$revised_db getChip] getBlock]

# Model both netlists
set patch::block $block
set patch::tie_high $tie_high
set patch::tie_low $tie_low
set patch::revised [patch::model $revised_block]
set patch::base [patch::model $block]

# Match the registers by name. A register that synthesis named after the
# net of another hierarchy level (u_ring_node.req_addr against req_addr)
# is matched by that suffix, and the revised registers left over are new.
set renamed [patch::match_registers]
set patch::new_registers {}
dict for {key name} [dict get $patch::revised registers] {
  if {![dict exists [dict get $patch::base registers] $key]} {
    lappend patch::new_registers $key
  }
}
puts "[llength $patch::new_registers] new registers, $renamed matched by a hierarchy suffix"

# Simulate both on the same register values
patch::compile $patch::revised revised
patch::compile $patch::base base
patch::signatures
puts "Simulated [llength [dict get $patch::revised gates]] revised and [llength [dict get $patch::base gates]] base gates"

# Add hold selects
set register_data [patch::hold_selects $work_dir]

# List the endpoints that both netlists share. The scan outputs are tied
# low in the RTL and driven by the chains in the layout, so they are left out.
set ignored_endpoints {port:scan_out*}
set keys {}
set base_endpoints [dict get $patch::base endpoints]
dict for {key id} [dict get $patch::revised endpoints] {
  if {[string match reg:* $key] && [lindex [split $key /] 0] in $patch::new_registers} {
    continue
  }
  if {[llength [lmap pattern $ignored_endpoints {expr {[string match $pattern $key] ? 1 : [continue]}}]]} {
    continue
  }
  if {![dict exists $base_endpoints $key]} {
    error "endpoint $key of the revised netlist is not in the base"
  }
  lappend keys $key
}

# Return the unproved endpoints with their revised nets
proc changed_endpoints {keys model} {
  set revised_endpoints [dict get $::patch::revised endpoints]
  set base_endpoints [dict get $model endpoints]
  set pairs [lmap key $keys {list [dict get $revised_endpoints $key] [dict get $base_endpoints $key] 0}]
  set changed {}
  foreach key $keys pair $pairs flag [patch::prove $::patch::revised $model $pairs $::work_dir] {
    if {!$flag} {
      dict set changed $key [lindex $pair 0]
    }
  }
  return $changed
}
set changed [changed_endpoints $keys $patch::base]
puts "[dict size $changed] of [llength $keys] endpoints changed"

# Add counterexample patterns
set batches [patch::counterexamples [dict keys $changed] $work_dir]
puts "Added $batches pattern batches from counterexamples"

# Find guards and selects
lassign [patch::guard_moves [dict keys $changed] changed_endpoints] moves left
set remaining {}
foreach key $left {
  dict set remaining $key [dict get $changed $key]
}
puts "[llength $moves] signals guarded, [dict size $remaining] endpoints left to patch"

# Plan the new logic
set patch::index [patch::index $block $patch::base_signature [patch::clock_nets $block {clk ring_clk}]]
set roots [dict values $remaining]
set guards {}
foreach move $moves {
  lassign $move name description function output pin_names pins id inputs source
  set names [list b$source]
  foreach input $inputs {
    if {[string index $input 0] eq "r"} {
      lappend roots [string range $input 1 end]
      lappend names n[string range $input 1 end]
    } else {
      lappend names b$input
    }
  }
  lappend guards [list $output $function $names]
}
dict for {key data} $register_data {
  set flop [$revised_block findInst [dict get $patch::revised registers $key]]
  lappend roots $data [[[$flop findITerm RESET_B] getNet] getId]
}
patch::plan $roots $work_dir

# Map onto the spare types. The guards feed base paths with little slack, so
# they are mapped for delay and apart from the registers' data. Logic that
# both share (a count's zero test) is then copied, and each copy can sit by
# its own loads. A guard reads the signal from the net that its readers were
# on, a buffered copy of the register's output.
set spare_logic {sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1}
patch::liberty_subset [lindex $libs(slow) 0] $work_dir/spares.lib $spare_logic
set outputs [concat \
  [patch::write_patch $work_dir/guards.blif {} $guards] \
  [patch::write_patch $work_dir/data.blif [concat [dict values $remaining] [dict values $register_data]] {}]]
lassign [patch::map_patch $work_dir/guards.blif $work_dir/spares.lib $work_dir guard_ delay] mapped aliases
lassign [patch::map_patch $work_dir/data.blif $work_dir/spares.lib $work_dir data_ area] data_mapped data_aliases
set guard_cells [llength $mapped]
lappend mapped {*}$data_mapped
set aliases [dict merge $aliases $data_aliases]
set counts {}
foreach gate $mapped {
  dict incr counts [lindex $gate 0]
}
puts "Mapped [llength $outputs] patch outputs onto [llength $mapped] cells: $counts"

# Find the free spares. A spare flop's output may reach its chain through
# hold buffers and still count as free.
set group_kind {}
set file [open $base_dir/reports/spares.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\d+)\s+(\S+)\s+[0-9.]+\s+[0-9.]+} $line match number kind]} {
    dict set group_kind $number $kind
  }
}
close $file
proc is_tie {net} {
  set driver [patch::driver $net]
  return [expr {$driver ne "NULL" && [[$driver getMaster] getName] eq [lindex $::tie_low 0]}]
}
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {$pin ni {CLK RESET_B SCD SCE} && ![is_tie $net]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && ![feeds_scan_only $net]} {
      return 0
    }
  }
  return 1
}
proc feeds_scan_only {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$load getInst]
    if {![regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]]
        || ![feeds_scan_only [[$inst findITerm X] getNet]]} {
      return 0
    }
  }
  return 1
}
set spares {}
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] match group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq [lindex $tie_low 0]} {
    continue
  }
  incr spare_count
  if {[spare_is_free $inst]} {
    dict lappend spares $master [list $inst $group]
  }
}
if {!$spare_count} {
  error "$base_dir/final.odb holds no spare cells"
}
puts "[llength [concat {*}[dict values $spares]]] of $spare_count spare cells are free in [dict size $group_kind] groups"

# Index the mapped cells
set cells {}
set driven_by {}
set read_by {}
foreach gate $mapped {
  lassign $gate master pins
  set index [llength $cells]
  set output_pin [expr {[dict exists $pins Y] ? "Y" : "X"}]
  lappend cells [list $master $pins $output_pin]
  dict set driven_by [dict get $pins $output_pin] $index
  dict for {pin name} $pins {
    if {$pin ne $output_pin} {
      dict lappend read_by $name [list $index $pin]
    }
  }
}
# Coordinate-wise median of points. A flop's cone may reach a far register
# (the CTRL field for a counter), and the median keeps such a pin from
# pulling the flop away from the unit it serves.
proc median {points} {
  set middle [expr {([llength $points] - 1) / 2}]
  return [list [lindex [lsort -real [lmap point $points {lindex $point 0}]] $middle] \
    [lindex [lsort -real [lmap point $points {lindex $point 1}]] $middle]]
}

proc resolve_alias {name} {
  while {[dict exists $::aliases $name]} {
    set name [dict get $::aliases $name]
  }
  return $name
}

# List the base loads of each output
set output_loads {}
foreach move $moves {
  foreach entry [lindex $move 5] {
    dict lappend output_loads [lindex $move 3] $entry
  }
}
dict for {key n} $remaining {
  set iterm [patch::endpoint_pin $key]
  dict lappend output_loads n$n [list [$iterm getInst] [[$iterm getMTerm] getName]]
}

# Take the nearest spare, preferring unit groups
proc take_spare {master x y} {
  global spares group_kind dbu
  if {![dict exists $spares $master] || ![llength [dict get $spares $master]]} {
    error "no free spare $master is left"
  }
  set ranked {}
  foreach entry [dict get $spares $master] {
    lassign $entry inst group
    lassign [patch::centre $inst] sx sy
    lappend ranked [list [expr {abs($sx - $x) + abs($sy - $y)}] $inst $group]
  }
  set ranked [lsort -real -index 0 $ranked]
  set choice [lindex $ranked 0]
  set reach [expr {[lindex $choice 0] + 30 * $dbu}]
  foreach entry $ranked {
    if {[lindex $entry 0] > $reach} {
      break
    }
    if {[dict get $group_kind [lindex $entry 2]] ne "grid"} {
      set choice $entry
      break
    }
  }
  set inst [lindex $choice 1]
  dict set spares $master [lsearch -all -inline -not -index 0 [dict get $spares $master] $inst]
  return $inst
}

# Nearest pin of a base net
proc name_points {name x y} {
  global patch_memo block
  if {[regexp {^b([0-9]+)$} $name match id]} {
    set ::patch::points_cache($id) [patch::net_points [odb::dbNet_getNet $block $id]]
    return [list [lindex [patch::nearest $x $y $::patch::points_cache($id)] 0]]
  }
  if {[regexp {^([ni])(.+)$} $name match kind n] && [dict exists $patch_memo $n]} {
    lassign [dict get $patch_memo $n] type value
    if {($type eq "class" && $kind eq "n") || ($type eq "inverse" && $kind eq "i")} {
      lassign [patch::nearest_net $x $y $value] id
      return [list [lindex [patch::nearest $x $y $::patch::points_cache($id)] 0]]
    }
  }
  return {}
}
set patch_memo $patch::memo

# Driver place of a base net
proc name_sources {name} {
  global patch_memo block
  set ids {}
  if {[regexp {^b([0-9]+)$} $name match id]} {
    set ids [list $id]
  } elseif {[regexp {^([ni])(.+)$} $name match kind n] && [dict exists $patch_memo $n]} {
    lassign [dict get $patch_memo $n] type value
    if {$type in {class inverse}} {
      set ids $value
    }
  }
  set points {}
  foreach id [lrange $ids 0 0] {
    set driver [patch::driver [odb::dbNet_getNet $block $id]]
    if {$driver ne "NULL"} {
      lappend points [patch::centre $driver]
    }
  }
  return $points
}
set patch::added {}

# Assign the new registers to spare flops near the base pins that their
# outputs reach through the patch, since those paths are short and end in
# base logic with little slack. A register whose output reaches no base pin
# goes near the drivers of its data cone.
set register_flops {}
set flop_of_name {}
dict for {key data} $register_data {
  set flop [$revised_block findInst [dict get $patch::revised registers $key]]
  set q [[[$flop findITerm Q] getNet] getId]
  set points {}
  set pending [list n$q]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending name]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach reader [patch::lookup $read_by $name {}] {
      lassign [lindex $cells [lindex $reader 0]] master pins output_pin
      lappend pending [dict get $pins $output_pin]
    }
    foreach entry [patch::lookup $output_loads $name {}] {
      lappend points [patch::centre [lindex $entry 0]]
    }
  }
  set pending [expr {[llength $points] ? {} : [list n$data]}]
  while {[llength $pending]} {
    set pending [lassign $pending name]
    set name [resolve_alias $name]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[dict exists $driven_by $name]} {
      lassign [lindex $cells [dict get $driven_by $name]] master pins output_pin
      dict for {pin input} $pins {
        if {$pin ne $output_pin} {
          lappend pending $input
        }
      }
    } else {
      lappend points {*}[name_sources $name]
    }
  }
  lassign [median $points] x y
  set spare [take_spare sg13g2_sdfrbpq_1 $x $y]
  dict set register_flops $key $spare
  dict set flop_of_name n$q $spare
  dict set patch::register_alias [$spare getName] $key
}

# Assign the gates to spares
set position {}
set assigned {}
proc cell_points {index} {
  global cells position driven_by read_by output_loads flop_of_name assigned
  lassign [lindex $cells $index] master pins output_pin
  lassign [patch::lookup $position $index {0 0}] x y
  set points {}
  dict for {pin name} $pins {
    set name [resolve_alias $name]
    if {[dict exists $flop_of_name $name]} {
      lappend points [patch::centre [dict get $flop_of_name $name]]
    } elseif {$pin ne $output_pin && [dict exists $driven_by $name]} {
      set other [dict get $driven_by $name]
      if {[dict exists $position $other]} {
        lappend points [dict get $position $other]
      }
    } elseif {$pin ne $output_pin} {
      lappend points {*}[name_points $name $x $y]
    }
    if {$pin eq $output_pin} {
      foreach reader [patch::lookup $read_by $name {}] {
        if {[dict exists $position [lindex $reader 0]]} {
          lappend points [dict get $position [lindex $reader 0]]
        }
      }
      foreach entry [patch::lookup $output_loads $name {}] {
        lappend points [patch::centre [lindex $entry 0]]
      }
      dict for {key data} $::register_data {
        if {"n$data" eq $name} {
          lappend points [patch::centre [dict get $::register_flops $key]]
        }
      }
    }
  }
  return $points
}
proc settle {passes} {
  global cells position assigned
  for {set pass 0} {$pass < $passes} {incr pass} {
    for {set index 0} {$index < [llength $cells]} {incr index} {
      if {[dict exists $assigned $index]} {
        continue
      }
      set points [cell_points $index]
      if {[llength $points]} {
        dict set position $index [list [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
          [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
      }
    }
  }
}
# Put each guard's cells by the base pins that it drives, so that the whole
# guard sits in the group nearest its readers and its wires stay short
for {set index 0} {$index < $guard_cells} {incr index} {
  set points {}
  set pending [list [dict get [lindex $cells $index 1] [lindex $cells $index 2]]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending name]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach entry [patch::lookup $output_loads $name {}] {
      lappend points [patch::centre [lindex $entry 0]]
    }
    foreach reader [patch::lookup $read_by $name {}] {
      lassign [lindex $cells [lindex $reader 0]] master pins output_pin
      lappend pending [dict get $pins $output_pin]
    }
  }
  lassign [median $points] x y
  set spare [take_spare [lindex $cells $index 0] $x $y]
  dict set assigned $index $spare
  dict set position $index [patch::centre $spare]
}
settle 30
for {set index $guard_cells} {$index < [llength $cells]} {incr index} {
  lassign [lindex $cells $index] master
  lassign [dict get $position $index] x y
  set spare [take_spare $master $x $y]
  dict set assigned $index $spare
  dict set position $index [patch::centre $spare]
  settle 3
}

# Wire the patch
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}
proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
global_route -start_incremental
set cell_nets {}
for {set index 0} {$index < [llength $cells]} {incr index} {
  dict set cell_nets $index [odb::dbNet_create $block eco_hold_net_$index]
}
proc name_net {name x y} {
  global flop_of_name driven_by cell_nets patch_memo block
  set name [resolve_alias $name]
  if {[dict exists $flop_of_name $name]} {
    return [[[dict get $flop_of_name $name] findITerm Q] getNet]
  }
  if {[dict exists $driven_by $name]} {
    return [dict get $cell_nets [dict get $driven_by $name]]
  }
  if {[regexp {^b([0-9]+)$} $name match id]} {
    return [odb::dbNet_getNet $block $id]
  }
  if {[regexp {^([ni])(.+)$} $name match kind n] && [dict exists $patch_memo $n]} {
    lassign [dict get $patch_memo $n] type value
    if {($type eq "class" && $kind eq "n") || ($type eq "inverse" && $kind eq "i")} {
      return [odb::dbNet_getNet $block [lindex [patch::nearest_net $x $y $value] 0]]
    }
  }
  error "patch name $name has no net"
}
dict for {index spare} $assigned {
  lassign [lindex $cells $index] master pins output_pin
  lassign [patch::centre $spare] x y
  dict for {pin name} $pins {
    if {$pin eq $output_pin} {
      move_pin [$spare findITerm $pin] [dict get $cell_nets $index]
    } else {
      move_pin [$spare findITerm $pin] [name_net $name $x $y]
    }
  }
}
dict for {name entries} $output_loads {
  foreach entry $entries {
    lassign $entry inst pin
    lassign [patch::centre $inst] x y
    move_pin [$inst findITerm $pin] [name_net $name $x $y]
  }
}
set reset_rewired 0
dict for {key spare} $register_flops {
  lassign [patch::centre $spare] x y
  move_pin [$spare findITerm D] [name_net n[dict get $register_data $key] $x $y]
  set flop [$revised_block findInst [dict get $patch::revised registers $key]]
  set reset [[[$flop findITerm RESET_B] getNet] getId]
  lassign [dict get $patch_memo $reset] type members
  if {$type ne "class"} {
    error "the reset of $key has no equal net in the base"
  }
  if {[[[$spare findITerm RESET_B] getNet] getId] ni $members} {
    move_pin [$spare findITerm RESET_B] [name_net n$reset $x $y]
    incr reset_rewired
  }
  if {[patch::clock_port [$spare findITerm CLK]] ne "clk"} {
    error "spare flop [$spare getName] for $key is not clocked by clk"
  }
}
puts "Wired [dict size $assigned] spare cells and [dict size $register_flops] spare flops\
  ($reset_rewired resets moved), [dict size $touched] nets touched"

# Simulate and prove the patched base
set patch::base [patch::model $block]
set register_keys {}
dict for {key spare} $register_flops {
  lappend register_keys $key/D $key/RESET_B
}
set differ [patch::differing [patch::simulate_base] [concat $keys $register_keys]]
if {[llength $differ]} {
  error "[llength $differ] endpoints of the patched base differ from the revised netlist, for example [lrange $differ 0 4]"
}
set unproved [changed_endpoints [concat $keys $register_keys] $patch::base]
if {[dict size $unproved]} {
  error "[dict size $unproved] endpoints of the patched base are not proved equal, for example [lrange [dict keys $unproved] 0 4]"
}
puts "Proved the patched base: all [expr {[llength $keys] + [llength $register_keys]}] endpoints equal the revised netlist"

# Route the touched nets. No antenna diode may be added, so antenna
# violations are only counted.
proc reroute_touched {} {
  global block touched drc_report access_points
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Rerouting [dict size $touched] nets"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1 -min_access_points $access_points
  set touched {}
}
reroute_touched
write_db $build_dir/7_1_patch.odb
extract_saved $build_dir/7_1_patch.odb $build_dir/7_1_patch
report_slack "After the patch"

# Get the worst slacks through each net, setup and hold in both modes. Each
# mode is set once, since a change of case analysis times the whole design
# again and frees the paths that find_timing_paths returned.
proc net_slacks {names} {
  set worst {}
  foreach mode {func shift} {
    set script {
      foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
          continue
        }
        foreach path {max min} {
          foreach end [find_timing_paths -through $net -path_delay $path] {
            set slack [get_property $end slack]
            set key $name,$path
            if {[string is double -strict $slack] && (![dict exists $worst $key] || $slack < [dict get $worst $key])} {
              dict set worst $key $slack
            }
          }
        }
      }
    }
    if {$mode eq "func"} {
      eval $script
    } else {
      with_shift_mode $script
    }
  }
  set result {}
  foreach name $names {
    dict set result $name [list [patch::lookup $worst $name,max ""] [patch::lookup $worst $name,min ""]]
  }
  return $result
}

# Get the worst hold slack of pins in both modes
proc pin_hold_slacks {iterms} {
  set worst {}
  foreach mode {func shift} {
    set script {
      foreach iterm $iterms {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slack [expr {$pin eq "" ? "" : [get_property $pin slack_min]}]
        if {[string is double -strict $slack] && (![dict exists $worst $iterm] || $slack < [dict get $worst $iterm])} {
          dict set worst $iterm $slack
        }
      }
    }
    if {$mode eq "func"} {
      eval $script
    } else {
      with_shift_mode $script
    }
  }
  return $worst
}

# List the patch nets
proc patch_nets {} {
  global assigned register_flops
  set names {}
  foreach spare [concat [dict values $assigned] [dict values $register_flops]] {
    foreach iterm [$spare getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK SCD SCE}
          && ![is_tie $net]} {
        dict set names [$net getName] 1
      }
    }
  }
  return [lsort [dict keys $names]]
}

# Mend hold with spare delay cells
set delay_cells {}
set hold_failures {}
dict for {name slacks} [net_slacks [patch_nets]] {
  set hold [lindex $slacks 1]
  if {$hold ne "" && $hold < 0} {
    lappend hold_failures $name
  }
}
if {[llength $hold_failures]} {
  set loads {}
  foreach name $hold_failures {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  global_route -start_incremental
  dict for {iterm slack} [pin_hold_slacks $loads] {
    if {$slack >= 0} {
      continue
    }
    set net [$iterm getNet]
    lassign [patch::centre [$iterm getInst]] x y
    set delay [take_spare sg13g2_dlygate4sd3_1 $x $y]
    set output [odb::dbNet_create $block eco_hold_delay_[llength $delay_cells]]
    move_pin [$delay findITerm A] $net
    move_pin [$delay findITerm X] $output
    move_pin $iterm $output
    lappend delay_cells $delay
  }
  reroute_touched
  write_db $build_dir/7_2_hold.odb
  extract_saved $build_dir/7_2_hold.odb $build_dir/7_2_hold
  report_slack "After the delay cells"
}
puts "[llength $hold_failures] patch nets missed hold, [llength $delay_cells] spare delay cells taken"
set setup_slack [sta::worst_slack -max]
set hold_slack [hold_slack]
set report $build_dir/reports/route_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
if {$setup_slack < 0 || $hold_slack < 0} {
  puts [format "Timing is not met after the ECO: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
}

# Check the base cells
set cell_changes {}
set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $base_places $name]} {
    lappend cell_changes "$name added"
  } elseif {[dict get $base_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend cell_changes "$name changed"
  }
}
foreach name [dict keys $base_places] {
  if {![dict exists $now $name]} {
    lappend cell_changes "$name removed"
  }
}

# Final checks
set problems {}
if {[llength $cell_changes]} {
  lappend problems "[llength $cell_changes] base cells changed, for example [lrange $cell_changes 0 4]"
}
check_placement
check_power_grid -net $power_net
check_power_grid -net $ground_net
set antenna_nets [check_antennas -report_file $build_dir/reports/antenna.rpt]
if {$antenna_nets} {
  lappend problems "$antenna_nets nets break the antenna rules"
}
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
if {$markers} {
  lappend problems "$markers routing violations in $drc_report"
}
set open_nets [open_nets]
if {[llength $open_nets]} {
  lappend problems "[llength $open_nets] nets are not routed, for example [lrange $open_nets 0 4]"
}
puts "ECO finished with $antenna_nets antenna nets and $markers routing violations"

# List the chains
set chains [patch::write_chains $build_dir/reports/chains.rpt 500]
puts "Listed $chains scan chains in $build_dir/reports/chains.rpt"

# Report the patch
# Half perimeter of a net's pins, since OpenROAD's Tcl gives no routed length
proc wire_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [patch::centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double([[ord::get_db_block] getDefUnits])}]
}
set report $build_dir/reports/eco_patch.rpt
set file [open $report w]
puts $file "Defect-hold patch in metal on $base_dir/final.odb\n"
puts $file "[dict size $changed] changed endpoints, [llength $patch::new_registers] new registers"
puts $file "\nSignals whose readers on the changed side take a guarded copy"
foreach move $moves {
  lassign $move name description function output pins
  puts $file "  $name, $description, at [join $pins {, }]"
}
puts $file "\nEndpoints patched one by one"
foreach key [lsort [dict keys $remaining]] {
  puts $file "  $key"
}
set used {}
foreach spare [concat [dict values $assigned] [dict values $register_flops] $delay_cells] {
  regexp {^spare_(\d+)_} [$spare getName] match group
  dict lappend used $group [regsub {^sg13g2_} [[$spare getMaster] getName] {}]
}
puts $file "\n[llength [concat {*}[dict values $used]]] spare cells used, no cell added, removed, moved or resized"
puts $file [format "  %-6s %-10s %s" group kind cells]
foreach group [lsort -integer [dict keys $used]] {
  set types {}
  foreach type [dict get $used $group] {
    dict incr types $type
  }
  puts $file [format "  %-6s %-10s %s" $group [dict get $group_kind $group] \
    [join [lmap {type count} $types {string cat $count " " $type}] {, }]]
}
puts $file "\nNew registers on spare flops"
dict for {key spare} $register_flops {
  puts $file "  [string range $key 4 end] on [$spare getName], [expr {[string is integer [dict get $register_data $key]] ? {own enable} : {hold select}}]"
}
set longest {0 none}
puts $file "\nPatch nets: half perimeter of the pins (um), worst setup and hold slack (ns) of both modes"
dict for {name slacks} [net_slacks [patch_nets]] {
  set net [$block findNet $name]
  set length [wire_length $net]
  if {$length > [lindex $longest 0] && [string match eco_hold_* $name]} {
    set longest [list $length $name]
  }
  lassign $slacks setup hold
  puts $file [format "  %-50s %8.1f %8s %8s" $name $length \
    [expr {$setup eq "" ? "-" : [format %.3f $setup]}] [expr {$hold eq "" ? "-" : [format %.3f $hold]}]]
}
puts $file [format "\nLongest new net: %s, %.1f um between its pins" [lindex $longest 1] [lindex $longest 0]]
puts $file [format "Design: setup %.3f ns, hold %.3f ns, %d antenna nets, %d routing violations" \
  $setup_slack $hold_slack $antenna_nets $markers]
close $file
puts "Used [llength [concat {*}[dict values $used]]] spare cells, see $report"

# Save and extract
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
save_image -width 1600 $build_dir/reports/final.png
extract_saved $build_dir/final.odb $build_dir/final

# Write the empty frozen list
set file [open $build_dir/frozen_except.toml w]
puts $file "# Written by flow/eco_hold.tcl: a metal-only patch leaves every base cell as it was\n"
puts $file "\[frozen\]\nexcept = \[\]"
close $file

set file [open $build_dir/reports/final_checks.rpt w]
puts $file [expr {[llength $problems] ? [join $problems "\n"] : "no problem in the final checks"}]
close $file
puts [format "ECO took %.0f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
if {[llength $open_nets] || [llength $cell_changes]} {
  error [join $problems {; }]
}
foreach problem $problems {
  puts "Final check: $problem"
}
