# Ankaa-RDC functional patch procedures

namespace eval patch {
  variable width 256
  variable mask [expr {(1 << 256) - 1}]
  variable functions {}
  variable register_alias {}
  variable synthetic {}
}

# Value of a key in a dictionary, or a default
proc patch::lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# Translate a Liberty function into a Tcl expression on pattern words
proc patch::expression {function} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|\S} $function]
  set result {}
  foreach token $tokens {
    switch -regexp -- $token {
      {^0$} { append result 0 }
      {^1$} { append result {$::patch::mask} }
      {^[A-Za-z_]} { append result "\$$token" }
      {^!$} { append result ~ }
      {^\*$} { append result & }
      {^\+$} { append result | }
      {^\^$} { append result ^ }
      {^[()]$} { append result $token }
      default { error "cannot read the Liberty function '$function'" }
    }
  }
  return "($result) & \$::patch::mask"
}

# Tell what a master is to the simulation: gate, flop, clock_gate, macro or
# other, with its inputs and the function of each output
proc patch::master_kind {master} {
  variable functions
  set name [$master getName]
  if {[dict exists $functions $name]} {
    return [dict get $functions $name]
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    } else {
      lappend inputs [$mterm getName]
    }
  }
  if {[$master isBlock]} {
    set entry [list macro $inputs $outputs]
  } elseif {![llength $outputs]} {
    set entry [list other $inputs {}]
  } else {
    set cell [sta::find_liberty_cell $name]
    if {$cell eq "NULL" || $cell eq ""} {
      error "$name has outputs but no Liberty cell"
    }
    set kind gate
    set functions_of {}
    foreach output $outputs {
      set function [[$cell find_liberty_port $output] function]
      if {[regexp {\mIQN?\M} $function]} {
        set kind flop
      } elseif {[regexp {int_GATE} $function] || [string match sg13g2_*lgcp_* $name]} {
        set kind clock_gate
      } elseif {$function eq ""} {
        error "output $name/$output has no function"
      }
      dict set functions_of $output $function
    }
    if {$kind eq "gate"} {
      foreach output $outputs {
        set body [expression [dict get $functions_of $output]]
        proc ::patch::f::${name}__$output $inputs "expr {$body}"
      }
    }
    set entry [list $kind $inputs $outputs]
  }
  dict set functions $name $entry
  return $entry
}
namespace eval patch::f {}

# Name a register the same way in both netlists. Synthesis appends the flop
# type, which changes when a register gains an enable.
proc patch::register_key {name} {
  regsub {\$_[A-Z0-9]*DFF[A-Z0-9]*_[A-Z0-9]*_$} $name {} name
  return "reg:$name"
}

# Build the simulation model of a block. Cut points are ports, register
# outputs, clock gate outputs and macro outputs; every input pin of a
# register, clock gate or macro and every output port is an endpoint.
proc patch::model {block} {
  set variables {}
  set endpoints {}
  set gates {}
  set drivers {}
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      dict set variables [$net getId] "port:[$bterm getName]"
    } else {
      dict set endpoints "port:[$bterm getName]" [$net getId]
    }
  }
  foreach inst [$block getInsts] {
    lassign [master_kind [$inst getMaster]] kind inputs outputs
    if {$kind eq "other"} {
      continue
    }
    set name [$inst getName]
    if {$kind eq "flop"} {
      set key [lookup $::patch::register_alias $name [register_key $name]]
      if {[dict exists $registers $key]} {
        error "registers [dict get $registers $key] and $name share the key $key"
      }
      dict set registers $key $name
      set prefix $key
    } else {
      set prefix "pin:$name"
    }
    set input_nets {}
    foreach pin $inputs {
      set net [[$inst findITerm $pin] getNet]
      lappend input_nets [expr {$net eq "NULL" ? "" : [$net getId]}]
    }
    foreach pin $outputs {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        continue
      }
      dict set drivers [$net getId] $inst
      if {$kind eq "gate"} {
        lappend gates [list [$net getId] ::patch::f::[[$inst getMaster] getName]__$pin $input_nets]
      } elseif {$kind eq "flop"} {
        dict set variables [$net getId] [expr {$pin eq "Q" ? $key : "$key/$pin"}]
      } else {
        dict set variables [$net getId] "$prefix/$pin"
      }
    }
    if {$kind ne "gate"} {
      foreach pin $inputs net $input_nets {
        if {$kind eq "flop" && $pin in {SCD SCE}} {
          continue
        }
        dict set endpoints "$prefix/$pin" $net
      }
    }
  }

  # Read undriven nets as 0
  set driven $variables
  foreach gate $gates {
    dict set driven [lindex $gate 0] 1
  }
  foreach id [concat {*}[lmap gate $gates {lindex $gate 2}] [dict values $endpoints]] {
    if {$id ne "" && ![dict exists $driven $id]} {
      dict set variables $id const:0
      dict set driven $id 1
    }
  }
  return [list block $block variables $variables endpoints $endpoints gates [order $gates $variables] \
    drivers $drivers registers $registers]
}

# Match unmatched registers whose names differ by a hierarchy prefix, and
# give the revised ones the base key. Returns the count matched so.
proc patch::match_registers {} {
  variable revised
  variable base
  set revised_registers [dict get $revised registers]
  set base_registers [dict get $base registers]
  set unmatched {}
  dict for {key name} $base_registers {
    if {![dict exists $revised_registers $key] && ![string match spare_* $name]} {
      lappend unmatched $key
    }
  }
  set spare {}
  foreach key [dict keys $revised_registers] {
    if {![dict exists $base_registers $key]} {
      dict set spare $key 1
    }
  }
  set alias {}
  foreach key $unmatched {
    set name [string range $key 4 end]
    set found [lmap other [dict keys $spare] {
      set other_name [string range $other 4 end]
      expr {[suffix_of $name $other_name] || [suffix_of $other_name $name] ? $other : [continue]}
    }]
    if {[llength $found] != 1} {
      error "register [dict get $base_registers $key] of the base has no single match in the revised netlist"
    }
    dict set alias [lindex $found 0] $key
    dict unset spare [lindex $found 0]
  }

  # Rename the keys in the revised model
  set variables {}
  dict for {id key} [dict get $revised variables] {
    dict set variables $id [rename_key $key $alias]
  }
  set endpoints {}
  dict for {key id} [dict get $revised endpoints] {
    dict set endpoints [rename_key $key $alias] $id
  }
  set registers {}
  dict for {key name} $revised_registers {
    dict set registers [lookup $alias $key $key] $name
  }
  dict set revised variables $variables
  dict set revised endpoints $endpoints
  dict set revised registers $registers
  return [dict size $alias]
}

# Tell whether a name is another's hierarchy suffix
proc patch::suffix_of {name other} {
  set length [string length $name]
  return [expr {[string length $other] > $length && [string range $other end-$length end] eq ".$name"}]
}

proc patch::rename_key {key alias} {
  set parts [split $key /]
  set owner [lindex $parts 0]
  if {[dict exists $alias $owner]} {
    return [join [lreplace $parts 0 0 [dict get $alias $owner]] /]
  }
  return $key
}

# Sort gates so that each comes after the drivers of its inputs
proc patch::order {gates variables} {
  set known {}
  foreach id [dict keys $variables] {
    dict set known $id 1
  }
  set waiting {}
  set ready {}
  set driven_by {}
  foreach gate $gates {
    dict set driven_by [lindex $gate 0] 1
  }
  foreach gate $gates {
    set missing 0
    foreach id [lindex $gate 2] {
      if {$id ne "" && ![dict exists $known $id] && [dict exists $driven_by $id]} {
        incr missing
        dict lappend waiting $id $gate
      }
    }
    dict set count $gate $missing
    if {!$missing} {
      lappend ready $gate
    }
  }
  set ordered {}
  while {[llength $ready]} {
    set ready [lassign $ready gate]
    lappend ordered $gate
    set id [lindex $gate 0]
    dict set known $id 1
    if {![dict exists $waiting $id]} {
      continue
    }
    foreach next [dict get $waiting $id] {
      dict incr count $next -1
      if {[dict get $count $next] == 0} {
        lappend ready $next
      }
    }
    dict unset waiting $id
  }
  if {[llength $ordered] != [llength $gates]} {
    error "[expr {[llength $gates] - [llength $ordered]}] gates lie on combinational loops"
  }
  return $ordered
}

# Compile a model's gates into one procedure that fills the array of values.
# An input named r<id> reads revised net id from the second array, where a
# moved reader takes a revised net.
proc patch::compile {model name} {
  set body "upvar 1 \$array value \$revised_array revised\n"
  foreach gate [dict get $model gates] {
    lassign $gate output function inputs
    append body "set value($output) \[$function [join [lmap id $inputs {argument $id}] { }]\]\n"
  }
  proc ::patch::evaluate_$name {array revised_array} $body
}

# The Tcl reference to a model input
proc patch::argument {id} {
  if {$id eq ""} {
    return 0
  }
  if {[string index $id 0] eq "r"} {
    return "\$revised([string range $id 1 end])"
  }
  return "\$value($id)"
}

# One random pattern word in which each bit is 1 with the given odds
proc patch::random_word {odds} {
  variable width
  set word 0
  for {set bit 0} {$bit < $width} {incr bit 32} {
    set word [expr {($word << 32) | int(rand() * 4294967296.0)}]
  }
  switch -- $odds {
    half { return $word }
    low { return [expr {$word & [random_word half] & [random_word half] & [random_word half]}] }
    high { return [expr {$word | [random_word half] | [random_word half] | [random_word half]}] }
    quarter { return [expr {$word & [random_word half]}] }
    three_quarters { return [expr {$word | [random_word half]}] }
  }
}

# Simulate both models on the same cut point values and keep the signature
# of every net in each. The odds vary between words, so that wide decodes
# and rare conditions are exercised as well. The revised model is simulated
# a second time with the new registers at 0, where it must act as the base.
proc patch::signatures {{seed 1}} {
  variable revised
  variable base
  variable new_registers
  variable batches
  variable revised_signature
  variable restricted_signature
  variable base_signature
  expr {srand($seed)}
  set keys {}
  foreach model [list $revised $base] {
    foreach key [dict values [dict get $model variables]] {
      dict set keys $key 1
    }
  }
  set plans {half low high quarter three_quarters half mixed mixed low high half mixed}
  set batches {}
  foreach name {revised_signature restricted_signature base_signature} {
    set $name {}
  }
  foreach plan $plans {
    set word_of {}
    foreach key [dict keys $keys] {
      set odds $plan
      if {$plan eq "mixed"} {
        set odds [lindex {half low high quarter three_quarters} [expr {int(rand() * 5)}]]
      }
      dict set word_of $key [expr {$key eq "const:0" ? 0 : [random_word $odds]}]
    }
    simulate_batch $word_of
  }
}

# Simulate one batch of pattern words, given by cut point key, in both
# models and add it to the signatures. The gates added to the revised model
# since it was compiled are simulated after it.
proc patch::simulate_batch {word_of} {
  variable revised
  variable base
  variable new_registers
  variable batches
  variable synthetic
  variable revised_signature
  variable restricted_signature
  variable base_signature
  lappend batches $word_of
  foreach model [list $revised $revised $base] name {revised restricted base} function {revised revised base} {
    array unset value
    dict for {id key} [dict get $model variables] {
      set value($id) [expr {$name eq "restricted" && $key in $new_registers ? 0 : [dict get $word_of $key]}]
    }
    evaluate_$function value value
    if {$function eq "revised"} {
      dict for {id gate} $synthetic {
        lassign $gate gate_function inputs
        set value($id) [$gate_function {*}[lmap input $inputs {set value($input)}]]
      }
    }
    foreach id [array names value] {
      dict lappend ${name}_signature $id $value($id)
    }
  }
}

# Add a batch of patterns around a counterexample of each changed endpoint
# that the random patterns never told apart. Each word holds the
# counterexample with one variable in 16 flipped, so that most patterns
# still show the difference. Returns the count of batches added.
proc patch::counterexamples {keys work {limit 16}} {
  variable revised
  variable base
  variable batches
  set added 0
  foreach key $keys {
    if {$added >= $limit} {
      break
    }
    set revised_id [dict get [dict get $revised endpoints] $key]
    set base_id [dict get [dict get $base endpoints] $key]
    if {[endpoint_words base $key] ne [endpoint_words revised $key]} {
      continue
    }
    set variables [write_miter $revised $base [list [list $revised_id $base_id 0]] $work/cex.blif]
    file delete $work/cex.txt
    exec yosys-abc -c "read_blif $work/cex.blif; strash; sat; write_cex -n $work/cex.txt" > $work/cex.log 2>@1
    if {![file exists $work/cex.txt]} {
      continue
    }
    set file [open $work/cex.txt]
    set values {}
    foreach {match index value} [regexp -all -inline -line {^v([0-9]+)=([01])$} [read $file]] {
      dict set values $index $value
    }
    close $file
    set word_of {}
    dict for {name index} $variables {
      set fixed [expr {[lookup $values $index 0] ? $::patch::mask : 0}]
      dict set word_of $name [expr {$name eq "const:0" ? 0 : $fixed ^ [random_word low] ^ ([random_word low] & [random_word half])}]
    }
    dict set word_of const:0 0
    simulate_batch $word_of
    incr added
  }
  return $added
}

# Simulate the base model, keep the signature of every net and return those
# of the endpoints
proc patch::simulate_base {} {
  variable base
  variable batches
  variable revised_signature
  variable base_signature
  compile $base base
  set needed {}
  foreach gate [dict get $base gates] {
    foreach id [lindex $gate 2] {
      if {[string index $id 0] eq "r"} {
        dict set needed [string range $id 1 end] 1
      }
    }
  }
  foreach id [dict values [dict get $base endpoints]] {
    if {[string index $id 0] eq "r"} {
      dict set needed [string range $id 1 end] 1
    }
  }
  set base_signature {}
  set result {}
  set batch 0
  foreach word_of $batches {
    array unset value
    array unset revised_value
    dict for {id key} [dict get $base variables] {
      set value($id) [dict get $word_of $key]
    }
    foreach id [dict keys $needed] {
      set revised_value($id) [lindex [dict get $revised_signature $id] $batch]
    }
    evaluate_base value revised_value
    foreach id [array names value] {
      dict lappend base_signature $id $value($id)
    }
    dict for {key id} [dict get $base endpoints] {
      if {$id eq ""} {
        set word 0
      } elseif {[string index $id 0] eq "r"} {
        set word $revised_value([string range $id 1 end])
      } else {
        set word $value($id)
      }
      dict lappend result $key $word
    }
    incr batch
  }
  return $result
}

# Endpoints whose base signature differs from the revised one
proc patch::differing {endpoint_signatures keys} {
  variable revised
  variable revised_signature
  set revised_endpoints [dict get $revised endpoints]
  set result {}
  set count [llength [lindex [dict values $endpoint_signatures] 0]]
  foreach key $keys {
    set id [dict get $revised_endpoints $key]
    set word [expr {$id eq "" ? [lrepeat $count 0] : [lrange [dict get $revised_signature $id] 0 $count-1]}]
    if {$word ne [dict get $endpoint_signatures $key]} {
      lappend result $key
    }
  }
  return $result
}

# Readers of each base net, and the endpoints that each net reaches:
# changed (1), unchanged (2) or both (3)
proc patch::reach {changed} {
  variable base
  set gates [dict get $base gates]
  set readers {}
  foreach gate $gates {
    foreach id [lindex $gate 2] {
      if {$id ne ""} {
        dict lappend readers $id [lindex $gate 0]
      }
    }
  }
  set endpoint_readers {}
  dict for {key id} [dict get $base endpoints] {
    if {$id ne ""} {
      dict lappend endpoint_readers $id $key
    }
  }
  set reach {}
  set ids [concat [lreverse [lmap gate $gates {lindex $gate 0}]] [dict keys [dict get $base variables]]]
  foreach id $ids {
    set flags 0
    foreach key [lookup $endpoint_readers $id {}] {
      set flags [expr {$flags | ($key in $changed ? 1 : 2)}]
    }
    foreach reader [lookup $readers $id {}] {
      set flags [expr {$flags | [lookup $reach $reader 0]}]
    }
    dict set reach $id $flags
  }
  return [list $readers $reach $endpoint_readers]
}


# Count of ones in a signature
proc patch::ones {signature} {
  set count 0
  foreach word $signature {
    incr count [regexp -all 1 [format %llb $word]]
  }
  return $count
}

# Complement of a signature
proc patch::complement {signature} {
  variable mask
  return [lmap word $signature {expr {~$word & $mask}}]
}

# Truth table rows of a gate function as BLIF cubes
proc patch::cubes {function count} {
  variable cube_cache
  if {[info exists cube_cache($function)]} {
    return $cube_cache($function)
  }
  set rows {}
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set bits {}
    set arguments {}
    for {set bit 0} {$bit < $count} {incr bit} {
      set value [expr {($row >> ($count - 1 - $bit)) & 1}]
      append bits $value
      lappend arguments [expr {$value ? $::patch::mask : 0}]
    }
    if {[$function {*}$arguments] != 0} {
      lappend rows "$bits 1"
    }
  }
  set cube_cache($function) $rows
  return $rows
}

# Write one model's logic as BLIF nodes named with a prefix. An input r<id>
# is the revised model's net.
proc patch::write_logic {file model prefix keys} {
  dict for {id key} [dict get $model variables] {
    if {$key eq "const:0"} {
      puts $file ".names $prefix$id"
    } else {
      puts $file ".names v[dict get $keys $key] $prefix$id\n1 1"
    }
  }
  foreach gate [dict get $model gates] {
    lassign $gate output function inputs
    set names [lmap id $inputs {blif_name $id $prefix}]
    puts $file ".names [join $names { }] $prefix$output"
    foreach row [cubes $function [llength $inputs]] {
      puts $file [expr {[llength $inputs] ? $row : "1"}]
    }
  }
}

proc patch::blif_name {id prefix} {
  if {$id eq ""} {
    return zero
  }
  if {[string index $id 0] eq "r"} {
    return $id
  }
  return $prefix$id
}

# Prove pairs of nets equal (or complementary) between the revised and the
# base model with ABC's SAT sweeping. Each pair is {revised_id base_id
# inverted}; an empty id reads 0. Returns one flag a pair, 1 where proved.
proc patch::prove {revised base pairs work} {
  write_miter $revised $base $pairs $work/miter.blif

  # Sweep the miter and read which outputs became constant 0
  exec yosys-abc -c "read_blif $work/miter.blif; strash; &get -n; &fraig -C 100000; &put; write_blif $work/swept.blif" \
    > $work/abc.log 2>@1
  set file [open $work/swept.blif]
  set text [string map {"\\\n" ""} [read $file]]
  close $file
  set proved [lrepeat [llength $pairs] 0]
  foreach {match output body} [regexp -all -inline -line {^\.names\s+(p[0-9]+)\n((?:[^.\n][^\n]*\n)*)} $text] {
    if {[string trim $body] in {"" 0}} {
      lset proved [string range $output 1 end] 1
    }
  }
  return $proved
}

# Write the miter of pairs of nets of two models. Returns the index of each
# cut point key among the miter's inputs.
proc patch::write_miter {revised base pairs path} {
  set keys {}
  foreach model [list $revised $base] {
    foreach key [dict values [dict get $model variables]] {
      if {$key ne "const:0" && ![dict exists $keys $key]} {
        dict set keys $key [dict size $keys]
      }
    }
  }
  set file [open $path w]
  puts $file ".model miter"
  puts $file ".inputs [join [lmap index [dict values $keys] {string cat v $index}] { }]"
  puts $file ".outputs [join [lmap index [lsearch -all $pairs *] {string cat p $index}] { }]"
  puts $file ".names zero"
  write_logic $file $revised r $keys
  write_logic $file $base b $keys
  set index 0
  foreach pair $pairs {
    lassign $pair revised_id base_id inverted
    puts $file ".names [blif_name $revised_id r] [blif_name $base_id b] p$index"
    puts $file [expr {$inverted ? "00 1\n11 1" : "01 1\n10 1"}]
    incr index
  }
  puts $file ".end"
  close $file
  return $keys
}

# Find the clock nets of a block: from the clock ports through buffers and
# clock gates
proc patch::clock_nets {block ports} {
  set found {}
  set pending [lmap port $ports {[$block findBTerm $port] getNet}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $found [$net getId]]} {
      continue
    }
    dict set found [$net getId] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_[0-9]+$} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# Index the base nets by signature. Clock nets, hold buffer outputs, nets
# that only feed scan inputs and planned clones are left out, so that new
# logic joins a functional net.
proc patch::index {block base_signature clock_nets} {
  set index {}
  dict for {id signature} $base_signature {
    if {![string is integer $id] || [dict exists $clock_nets $id]} {
      continue
    }
    set net [odb::dbNet_getNet $block $id]
    set functional 0
    set delayed 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set delayed [string match sg13g2_dlygate* [$master getName]]
      } elseif {[[$iterm getMTerm] getName] ne "SCD" && ![string match scan_output* [[$iterm getInst] getName]]} {
        set functional 1
      }
    }
    if {[llength [$net getBTerms]]} {
      set functional 1
    }
    if {$functional && !$delayed} {
      dict lappend index $signature $id
    }
  }
  return $index
}

# Work out how the revised net n is made in the base: from proved equal nets
# (class), their complement (inverse), a constant, a new register or a copy
# of its gate
proc patch::map {n} {
  variable memo
  variable revised
  if {[dict exists $memo $n]} {
    return [dict get $memo $n]
  }
  set entry [resolve $n]
  dict set memo $n $entry
  if {[lindex $entry 0] eq "logic"} {
    foreach id [lindex [dict get $::patch::synthetic $n] 1] {
      map $id
    }
  } elseif {[lindex $entry 0] eq "gate"} {
    set inst [lindex $entry 1]
    lassign [master_kind [$inst getMaster]] kind inputs
    foreach pin $inputs {
      set net [[$inst findITerm $pin] getNet]
      map [expr {$net eq "NULL" ? "" : [$net getId]}]
    }
  }
  return $entry
}

proc patch::resolve {n} {
  variable revised
  variable revised_signature
  variable index
  variable rejected
  variable new_registers
  variable mask
  if {$n eq ""} {
    return {const 0}
  }
  if {[dict exists $::patch::synthetic $n]} {
    return [list logic $n]
  }
  set variables [dict get $revised variables]
  if {[dict exists $variables $n]} {
    set key [dict get $variables $n]
    if {$key in $new_registers} {
      return [list register $key]
    }
    if {$key eq "const:0"} {
      return {const 0}
    }
  }
  set signature [dict get $revised_signature $n]
  set refused [expr {[dict exists $rejected $n] ? [dict get $rejected $n] : {}}]
  foreach value {0 1} {
    if {"const$value" ni $refused && [lsort -unique $signature] eq [expr {$value ? $mask : 0}]} {
      return [list const $value]
    }
  }
  # A rare signal matches many unrelated nets by chance, so it reuses a base
  # net only where a few match, and each of them must still be proved
  set rare [expr {[ones $signature] < 24 || [ones [complement $signature]] < 24}]
  set dependent [dict exists $::patch::revised_dependent $n]
  foreach kind {class inverse} key [list $signature [complement $signature]] {
    if {[dict exists $index $key]} {
      set members {}
      foreach id [dict get $index $key] {
        if {$id ni $refused && !$dependent && ![dict exists $::patch::base_dependent $id]} {
          lappend members $id
        }
      }
      if {[llength $members] && (!$rare || [llength $members] <= 8)} {
        return [list $kind $members]
      }
    }
  }
  set drivers [dict get $revised drivers]
  if {![dict exists $drivers $n] || [lindex [master_kind [[dict get $drivers $n] getMaster]] 0] ne "gate"} {
    error "revised net [[odb::dbNet_getNet [dict get $revised block] $n] getName] has no equal in the base and no gate to copy"
  }
  return [list gate [dict get $drivers $n]]
}

# Nets that depend on the new registers by structure: in the revised model
# through their fan-in, in the base through the moved readers
proc patch::dependence {} {
  variable revised
  variable base
  variable new_registers
  variable revised_dependent
  variable base_dependent
  set revised_dependent {}
  dict for {id key} [dict get $revised variables] {
    if {$key in $new_registers} {
      dict set revised_dependent $id 1
    }
  }
  foreach gate [dict get $revised gates] {
    lassign $gate output function inputs
    foreach id $inputs {
      if {[dict exists $revised_dependent $id]} {
        dict set revised_dependent $output 1
        break
      }
    }
  }
  set base_dependent {}
  foreach gate [dict get $base gates] {
    lassign $gate output function inputs
    foreach id $inputs {
      if {[string index $id 0] eq "r" || [dict exists $base_dependent $id]} {
        dict set base_dependent $output 1
        break
      }
    }
  }
}

# The claims of a plan that need a proof: {revised_id base_id inverted}
proc patch::claims {} {
  variable memo
  set pairs {}
  dict for {n entry} $memo {
    lassign $entry kind value
    switch -- $kind {
      const { lappend pairs [list $n "" $value] }
      class { foreach id $value { lappend pairs [list $n $id 0] } }
      inverse { foreach id $value { lappend pairs [list $n $id 1] } }
    }
  }
  return $pairs
}

# Plan the patch of the given revised endpoint nets, proving every reuse of a
# base net and dropping what fails until all claims hold
proc patch::plan {roots work} {
  variable memo
  variable rejected
  variable revised
  variable base
  set rejected {}
  dependence
  for {set round 1} {$round <= 20} {incr round} {
    set memo {}
    foreach n $roots {
      map $n
    }
    set pairs [claims]
    set proved [prove $revised $base $pairs $work]
    set failed 0
    foreach pair $pairs flag $proved {
      if {!$flag} {
        lassign $pair n id value
        dict lappend rejected $n [expr {$id eq "" ? "const$value" : $id}]
        incr failed
      }
    }
    set gates [llength [lsearch -all -index 0 [dict values $memo] gate]]
    puts "Patch plan, round $round: $gates gates to copy, [llength $pairs] reuses, $failed not proved"
    if {!$failed} {
      return
    }
  }
  error "the patch plan did not settle in 20 rounds"
}

# Centre of an instance in DBU
proc patch::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The base pin of an endpoint
proc patch::endpoint_pin {key} {
  variable block
  lassign [split $key /] owner pin
  if {[string match reg:* $owner]} {
    set inst [$block findInst [dict get $::patch::base registers $owner]]
  } elseif {[string match pin:* $owner]} {
    set inst [$block findInst [string range $owner 4 end]]
  } else {
    error "cannot patch endpoint $key"
  }
  return [$inst findITerm $pin]
}

# Pin places of a net: its driver and up to 24 loads
proc patch::net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $::patch::added} {
      continue
    }
    lappend points [centre [$iterm getInst]]
    if {[llength $points] >= 25} {
      break
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return $points
}

# Nearest of a list of points
proc patch::nearest {x y points} {
  set best {}
  set distance 0
  foreach point $points {
    lassign $point px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $best] || $d < $distance} {
      set best $point
      set distance $d
    }
  }
  return [list $best $distance]
}

# Nearest net of several proved equal ones
proc patch::nearest_net {x y ids} {
  variable block
  variable points_cache
  set best ""
  set distance 0
  foreach id $ids {
    if {![info exists points_cache($id)]} {
      set points_cache($id) [net_points [odb::dbNet_getNet $block $id]]
    }
    lassign [nearest $x $y $points_cache($id)] point d
    if {[llength $point] && ($best eq "" || $d < $distance)} {
      set best $id
      set distance $d
    }
  }
  return [list $best $distance]
}

# Pin count of a net's loads
proc patch::load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Driver instance of a net, or NULL
proc patch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Trace a clock pin back to its port through buffers, inverters and clock
# gates
proc patch::clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst [driver $net]
    if {$inst eq "NULL"} {
      return ""
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The pin that a chain link from a net reaches: the next flop's scan input
# or a scan output buffer, through buffers and delay cells
proc patch::next_link {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_output* [$inst getName]]} {
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return NULL
}

# Walk every chain from its scan input and write the chain list in the form
# of the scan chain stage's report
proc patch::write_chains {path max_length} {
  variable block
  set dbu [$block getDefUnits]
  set report {}
  set total 0
  set problems {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set walked {}
    set length 0.0
    set previous {}
    set net $in_net
    set reached 0
    while {1} {
      set link [next_link $net]
      if {$link eq "NULL"} {
        break
      }
      set inst [$link getInst]
      if {[string match scan_output* [$inst getName]]} {
        set reached [expr {[[$inst findITerm X] getNet] eq [[$block findBTerm "scan_out\[$index\]"] getNet]}]
        break
      }
      if {[llength $walked] > 2 * $max_length} {
        break
      }
      lassign [centre $inst] x y
      set x [expr {$x / $dbu}]
      set y [expr {$y / $dbu}]
      if {[llength $previous]} {
        set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
      lappend walked [list [$inst getName] $x $y]
      set net [[$inst findITerm Q] getNet]
    }
    if {!$reached} {
      lappend problems "chain $index does not reach scan_out\[$index\]"
      continue
    }
    set port [clock_port [[$block findInst [lindex $walked 0 0]] findITerm CLK]]
    foreach entry $walked {
      if {[clock_port [[$block findInst [lindex $entry 0]] findITerm CLK]] ne $port} {
        lappend problems "[lindex $entry 0] on chain $index is not clocked by $port"
      }
    }
    if {[llength $walked] > $max_length * 1.05} {
      lappend problems "chain $index holds [llength $walked] flops"
    }
    incr total [llength $walked]
    lappend report [list $index $port $walked $length]
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$total != $flops} {
    lappend problems "$total of $flops scan flops are on a chain"
  }
  if {[llength $problems]} {
    error "scan chains: [join [lrange $problems 0 9] {; }]"
  }

  set file [open $path w]
  puts $file "Scan chains of $::design: $flops scan flops on [llength $report] chains, at most $max_length a chain\n"
  puts $file [format "%-6s %-9s %6s %10s  %-40s %s" chain clock flops "wire (um)" "first flop" "last flop"]
  foreach entry $report {
    lassign $entry index port walked length
    puts $file [format "%-6d %-9s %6d %10.0f  %-40s %s" $index $port [llength $walked] $length \
      [lindex $walked 0 0] [lindex $walked end 0]]
  }
  foreach entry $report {
    lassign $entry index port walked length
    puts $file "\nChain $index ($port): scan_in\[$index\] to scan_out\[$index\]"
    foreach member $walked {
      puts $file [format "  %-60s %9.2f %9.2f" {*}$member]
    }
  }
  close $file
  return [llength $report]
}

# Legalize with every cell locked that kept its master and place since the
# snapshot, so that only new and resized cells move
proc patch::legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$state eq [lrange [dict get $before $name] 0 2]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error $message
  }
}

# Size up cells on failing setup paths, with every other cell locked, for at
# most $passes passes of repair_timing with the given setup margin. A resized
# cell that legalization moves by more than 10 um goes back to its master and
# is left alone by the next passes, so that only the resized cells' nets need
# new routes. Sizing that let legalization move neighbours made the routed
# database worse twice (runs/r15). Global routing must be incremental.
proc patch::size_in_place {passes margin} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set untouchable {}
  for {set pass 1} {$pass <= $passes && [sta::worst_slack -max] < 0.05} {incr pass} {
    set state [::snapshot]
    repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_buffering -skip_buffer_removal \
      -skip_gate_cloning -skip_size_down -skip_vt_swap
    set resized {}
    dict for {name now} [::snapshot] {
      if {[lindex [dict get $state $name] 0] ne [lindex $now 0]} {
        lappend resized $name
      }
    }
    patch::legalize $state
    set reverted 0
    foreach name $resized {
      set inst [$block findInst $name]
      lassign [dict get $state $name] master location
      lassign [$inst getLocation] x y
      if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) > 10 * $dbu} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setLocation {*}$location
        $inst setDoNotTouch 1
        lappend untouchable $inst
        incr reverted
      }
    }
    patch::legalize $state
    check_placement
    puts [format "Setup pass %d: %d cells resized, %d moved more than 10 um and were reverted, WNS %.3f ns" \
      $pass [llength $resized] $reverted [sta::worst_slack -max]]
    if {[llength $resized] == $reverted} {
      break
    }
  }
  foreach inst $untouchable {
    $inst setDoNotTouch 0
  }
}

# Functions of the gates that the patch adds to either model
namespace eval patch::f {
  proc hold_select {q d enable} {
    expr {(($enable & $d) | (~$enable & $q)) & $::patch::mask}
  }
  proc guard_or {signal guard} {
    expr {($signal | $guard) & $::patch::mask}
  }
  proc guard_or_inverse {signal guard} {
    expr {($signal | ~$guard) & $::patch::mask}
  }
  proc guard_and {signal guard} {
    expr {$signal & ~$guard & $::patch::mask}
  }
  proc guard_and_inverse {signal guard} {
    expr {$signal & $guard & $::patch::mask}
  }
  proc select_or {signal register select} {
    expr {($signal | ($register & $select)) & $::patch::mask}
  }
  proc select_or_inverse {signal register select} {
    expr {($signal | (~$register & $select)) & $::patch::mask}
  }
  proc select_and {signal register select} {
    expr {$signal & ~($register & $select) & $::patch::mask}
  }
  proc select_and_inverse {signal register select} {
    expr {$signal & ~(~$register & $select) & $::patch::mask}
  }
  proc select_both_or {signal register select other} {
    expr {($signal | ($register & $select & $other)) & $::patch::mask}
  }
  proc select_both_or_inverse {signal register select other} {
    expr {($signal | (~$register & $select & $other)) & $::patch::mask}
  }
  proc select_both_and {signal register select other} {
    expr {$signal & ~($register & $select & $other) & $::patch::mask}
  }
  proc select_both_and_inverse {signal register select other} {
    expr {$signal & ~(~$register & $select & $other) & $::patch::mask}
  }
}

# Add a gate to the revised model with its signatures. Its id is a name of
# its own, so that it never meets a net id of either block.
proc patch::add_gate {id function inputs} {
  variable revised
  variable synthetic
  variable revised_signature
  variable restricted_signature
  set gates [dict get $revised gates]
  lappend gates [list $id ::patch::f::$function $inputs]
  dict set revised gates $gates
  dict set synthetic $id [list ::patch::f::$function $inputs]
  foreach name {revised_signature restricted_signature} {
    set words {}
    set count [llength [lindex [dict values [set $name]] 0]]
    for {set batch 0} {$batch < $count} {incr batch} {
      set arguments [lmap input $inputs {lindex [dict get [set $name] $input] $batch}]
      lappend words [::patch::f::$function {*}$arguments]
    }
    dict set $name $id $words
  }
  return $id
}

# Give every new register behind a clock gate a hold select on the gate's
# enable, since its spare flop runs on the free clock. Returns the revised
# data net of each new register.
proc patch::hold_selects {work} {
  variable revised
  variable new_registers
  set block [dict get $revised block]
  set data {}
  set selects {}
  foreach key $new_registers {
    set flop [$block findInst [dict get $revised registers $key]]
    set d [[[$flop findITerm D] getNet] getId]
    set q [[[$flop findITerm Q] getNet] getId]
    set gate [driver [[$flop findITerm CLK] getNet]]
    dict set data $key $d
    if {$gate ne "NULL" && [lindex [master_kind [$gate getMaster]] 0] eq "clock_gate"} {
      set enable [[[$gate findITerm GATE] getNet] getId]
      lappend selects [list $key [add_gate hold[llength $selects] hold_select [list $q $d $enable]] $d]
    }
  }

  # Drop a select where the register's own enable already holds it whenever
  # the clock gate is shut
  set pairs [lmap select $selects {list [lindex $select 1] [lindex $select 2] 0}]
  foreach select $selects flag [prove $revised $revised $pairs $work] {
    lassign $select key id
    if {!$flag} {
      dict set data $key $id
      dict set revised endpoints $key/D $id
    }
  }
  puts "[llength $selects] new registers lie behind a clock gate, [llength [lsearch -all -not -regexp [dict values $data] {^[0-9]+$}]] need a hold select"
  return $data
}

# Revised nets that depend on the new registers alone, with their value when
# the registers are 0
proc patch::register_functions {} {
  variable revised
  variable new_registers
  variable revised_signature
  variable restricted_signature
  variable mask
  set alone {}
  set other {}
  dict for {id key} [dict get $revised variables] {
    if {$key in $new_registers} {
      dict set alone $id 1
    } elseif {$key ne "const:0"} {
      dict set other $id 1
    }
  }
  set result {}
  foreach gate [dict get $revised gates] {
    lassign $gate output function inputs
    set mixed 0
    set reads 0
    foreach id $inputs {
      if {[dict exists $other $id]} {
        set mixed 1
      } elseif {[dict exists $alone $id]} {
        set reads 1
      }
    }
    if {$mixed || !$reads} {
      dict set other $output 1
      continue
    }
    dict set alone $output 1
    set value [lsort -unique [dict get $restricted_signature $output]]
    set full [lsort -unique [dict get $revised_signature $output]]
    if {[llength $value] == 1 && $value in [list 0 $mask] && [llength $full] > 1} {
      lappend result [list $output [expr {$value == 0 ? 0 : 1}]]
    }
  }
  return $result
}

# Reader pins of a base net and of the buffers after it that a move takes:
# gates whose output reaches changed endpoints only, gates that reach both
# kinds if mixed is set, and changed endpoints. Returns {inst pin} pairs.
proc patch::movable_readers {net reach changed mixed} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    lassign [master_kind [$inst getMaster]] kind inputs outputs
    if {$kind ne "gate"} {
      set key [expr {$kind eq "flop" ? [register_key [$inst getName]] : "pin:[$inst getName]"}]
      if {"$key/$pin" in $changed} {
        lappend pins [list $inst $pin]
      }
      continue
    }
    set output [[$inst findITerm [lindex $outputs 0]] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set flags [lookup $reach [$output getId] 0]
    if {$flags == 3 && [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]]} {
      lappend pins {*}[movable_readers $output $reach $changed $mixed]
    } elseif {$flags == 1 || ($flags == 3 && $mixed)} {
      lappend pins [list $inst $pin]
    }
  }
  return $pins
}

# Look for guarded signals. The readers on the changed side of a base signal
# take a new gate that ORs the signal with a guard (or ANDs it with the
# guard's complement), while its other readers keep it. A guard is a revised
# net that depends on the new registers alone and is 0 with them at 0, or a
# new register ANDed with a base net, for an endpoint that differs only
# where that register is set. A move is kept when no unchanged endpoint
# changes and the proof finds fewer changed endpoints. Returns the moves and
# the endpoints that still differ, and leaves the base model edited.
proc patch::guard_moves {changed prover {trials 200}} {
  variable base
  variable revised
  variable batches
  variable revised_signature
  variable restricted_signature
  variable base_signature
  variable new_registers
  variable block
  set count [llength $batches]
  set zero [lrepeat $count 0]

  # Differences of the changed endpoints
  set revised_endpoints [dict get $revised endpoints]
  set differences {}
  foreach key $changed {
    dict set differences $key [lmap a [endpoint_words base $key] b [endpoint_words revised $key] {expr {$a ^ $b}}]
  }

  # Guards that cover the differences of some endpoints
  set guards {}
  set seen {}
  foreach entry [register_functions] {
    lassign $entry id value
    set words [dict get $revised_signature $id]
    if {$value} {
      set words [complement $words]
    }
    if {[dict exists $seen $words]} {
      continue
    }
    dict set seen $words 1
    set covered {}
    dict for {key difference} $differences {
      if {[subset $difference $words] && [lsort -unique $difference] ne 0} {
        lappend covered $difference
      }
    }
    if {[llength $covered]} {
      lappend guards [list $id $value $covered]
    }
  }

  # Rank the base cut points for each guard by the endpoints whose
  # differences they fit: for OR a signal that is 0 wherever the endpoint
  # differs, for AND one that is 1 there
  lassign [reach $changed] readers reach
  set candidates {}
  dict for {id key} [dict get $base variables] {
    if {!([lookup $reach $id 0] & 1) || ![string is integer $id]} {
      continue
    }
    set words [dict get $base_signature $id]
    set inverse [complement $words]
    foreach guard $guards {
      lassign $guard guard_id value covered
      set fits {or 0 and 0}
      foreach difference $covered {
        dict incr fits or [subset $difference $inverse]
        dict incr fits and [subset $difference $words]
      }
      dict for {form fit} $fits {
        if {$fit} {
          set function guard_$form[expr {$value ? "_inverse" : ""}]
          lappend candidates [list $fit $id $function [list r$guard_id]]
        }
      }
    }
  }
  set candidates [lsort -integer -decreasing -index 0 $candidates]

  set moves {}
  set tried 0
  set last 0
  foreach candidate $candidates {
    if {$tried >= $trials || $tried - $last > 60 || ![llength $changed]} {
      break
    }
    lassign $candidate fit id function inputs
    foreach mixed {1 0} {
      incr tried
      set result [try_guard $id $function $inputs $mixed $changed $reach $prover]
      if {[llength $result]} {
        lassign $result changed move
        lappend moves $move
        set last $tried
        lassign [reach $changed] readers reach
        puts "Guarded the readers of [lindex $move 0] with [lindex $move 1] at [llength [lindex $move 4]] pins,\
          [llength $changed] endpoints still differ"
        break
      }
    }
  }
  puts "Tried $tried guarded signals of [llength $candidates] candidates"

  # Select a new register into what is left with a base net: at the
  # endpoint itself, or at a net of its fan-in that equals a revised net
  # while the new registers are 0
  set register_net {}
  dict for {id key} [dict get $revised variables] {
    dict set register_net $key $id
  }
  set matches {}
  dict for {id signature} $restricted_signature {
    if {$signature ne [dict get $revised_signature $id]} {
      dict lappend matches $signature $id
    }
  }
  set inputs_of {}
  foreach gate [dict get $base gates] {
    dict set inputs_of [lindex $gate 0] [lindex $gate 2]
  }
  set ::patch::known_selects {}
  foreach key [concat $changed $changed] {
    set id [dict get [dict get $base endpoints] $key]
    if {$key ni $changed || ![string is integer -strict $id]} {
      continue
    }
    set trials [list [list $id [endpoint_words revised $key]]]
    set level [list $id]
    set seen [dict create $id 1]
    for {set depth 1} {$depth <= 4} {incr depth} {
      set next {}
      foreach net $level {
        foreach input [lookup $inputs_of $net {}] {
          if {[string is integer -strict $input] && ![dict exists $seen $input]} {
            dict set seen $input 1
            lappend next $input
            foreach match [lrange [lookup $matches [dict get $base_signature $input] {}] 0 2] {
              lappend trials [list $input [dict get $revised_signature $match]]
            }
          }
        }
      }
      set level $next
    }
    foreach trial $trials {
      lassign $trial id target
      set result [try_select $key $id $target $register_net $changed $reach $prover]
      if {[llength $result]} {
        lassign $result changed move
        lappend moves $move
        lassign [reach $changed] readers reach
        puts "Selected [lindex $move 1] into [lindex $move 0], [llength $changed] endpoints still differ"
        break
      }
    }
  }
  return [list $moves $changed]
}

# Try to OR a new register ANDed with a base net into a base signal (or to
# AND in its complement) so that it reaches the target words, for the sake
# of an endpoint. Each base net that fits the patterns is tried, nearest the
# endpoint first, up to ten. Returns what try_guard returns.
proc patch::try_select {key id target register_net changed reach prover} {
  variable revised_signature
  variable base_signature
  variable new_registers
  variable block
  set signal [dict get $base_signature $id]
  set lost [lmap t $target b $signal {expr {$b & ~$t}}]
  set gained [lmap t $target b $signal {expr {$t & ~$b}}]
  if {[lsort -unique $lost] eq 0} {
    set form or
    set needed $gained
  } elseif {[lsort -unique $gained] eq 0} {
    set form and
    set needed $lost
  } else {
    return {}
  }
  lassign [centre [[endpoint_pin $key] getInst]] x y
  foreach register $new_registers {
    set q [dict get $register_net $register]
    foreach inverted {0 1} {
      set words [dict get $revised_signature $q]
      if {$inverted} {
        set words [complement $words]
      }
      if {![subset $needed $words]} {
        continue
      }

      # The select must cover what the signal needs and stay 0 where the
      # register is set and the signal must not change. It is one base net,
      # or the AND of two near the endpoint.
      set forbidden [lmap w $words t $target {expr {$form eq "or" ? ($w & ~$t) : ($w & $t)}}]
      set covering {}
      dict for {s select_words} $base_signature {
        if {![string is integer $s] || ![subset $needed $select_words]} {
          continue
        }
        set driver [driver [odb::dbNet_getNet $block $s]]
        if {$driver ne "NULL"} {
          lassign [centre $driver] dx dy
          lappend covering [list [expr {abs($dx - $x) + abs($dy - $y)}] $s $select_words]
        }
      }
      set covering [lsort -real -index 0 $covering]
      set selects {}
      foreach entry $covering {
        lassign $entry distance s select_words
        if {[disjoint $select_words $forbidden]} {
          lappend selects [list $distance $s]
        }
      }
      set pairs {}
      set near [lrange $covering 0 149]
      for {set first 0} {$first < [llength $near]} {incr first} {
        lassign [lindex $near $first] distance s words_s
        set left [lmap w $words_s f $forbidden {expr {$w & $f}}]
        foreach entry [lrange $near [expr {$first + 1}] end] {
          lassign $entry other t words_t
          if {[disjoint $words_t $left]} {
            lappend pairs [list [expr {$distance + $other}] $s $t]
          }
        }
      }
      set suffix [expr {$inverted ? "_inverse" : ""}]
      set known [lmap entry $::patch::known_selects {list 0 {*}$entry}]
      foreach entry [concat $known [lrange $selects 0 9] [lrange [lsort -real -index 0 $pairs] 0 9]] {
        set function [expr {[llength $entry] == 2 ? "select_$form$suffix" : "select_both_$form$suffix"}]
        set result [try_guard $id $function [concat [list r$q] [lrange $entry 1 end]] 0 $changed $reach $prover]
        if {[llength $result]} {
          if {[lrange $entry 1 end] ni $::patch::known_selects} {
            lappend ::patch::known_selects [lrange $entry 1 end]
          }
          return $result
        }
      }
    }
  }
  return {}
}

# Pattern words of an endpoint in a model
proc patch::endpoint_words {side key} {
  set id [dict get [dict get [set ::patch::$side] endpoints] $key]
  if {$id eq ""} {
    return [lrepeat [llength $::patch::batches] 0]
  }
  if {$side eq "revised" || [string index $id 0] eq "r"} {
    return [dict get $::patch::revised_signature [string trimleft $id r]]
  }
  return [dict get $::patch::base_signature $id]
}

# Tell whether two signatures share no set bit
proc patch::disjoint {one other} {
  foreach a $one b $other {
    if {$a & $b} {
      return 0
    }
  }
  return 1
}

# Tell whether every bit of one signature is set in another
proc patch::subset {inner outer} {
  foreach i $inner o $outer {
    if {$i & ~$o} {
      return 0
    }
  }
  return 1
}

# Try one guarded signal: a new base gate of the given function on the
# signal and the guard inputs (r<id> for a revised net, else a base net).
# Returns the endpoints that still differ and the move, or nothing if the
# move is refused.
proc patch::try_guard {id function inputs mixed changed reach prover} {
  variable base
  variable batches
  variable revised_signature
  variable base_signature
  variable block
  variable revised
  variable guard_count
  set count [llength $batches]
  set net [odb::dbNet_getNet $block $id]
  set pins [movable_readers $net $reach $changed $mixed]
  if {![llength $pins]} {
    return {}
  }
  if {![info exists guard_count]} {
    set guard_count 0
  }
  set output guard$guard_count

  # Simulate the new gate
  set arguments [concat [list $id] $inputs]
  set result {}
  for {set batch 0} {$batch < $count} {incr batch} {
    set values [lmap argument $arguments {
      if {[string index $argument 0] eq "r"} {
        lindex [dict get $revised_signature [string range $argument 1 end]] $batch
      } else {
        lindex [dict get $base_signature $argument] $batch
      }
    }]
    lappend result [::patch::f::$function {*}$values]
  }
  set words [dict create $output $result]

  # Rewire the reader pins in a copy of the base model
  set moved {}
  set endpoints [dict get $base endpoints]
  set swapped {}
  foreach entry $pins {
    lassign $entry inst pin
    lassign [master_kind [$inst getMaster]] kind pin_names outputs
    if {$kind eq "gate"} {
      set reader [[[$inst findITerm [lindex $outputs 0]] getNet] getId]
      dict lappend moved $reader [lsearch $pin_names $pin]
    } else {
      set key [expr {$kind eq "flop" ? [register_key [$inst getName]] : "pin:[$inst getName]"}]
      set key [lookup $::patch::register_alias [$inst getName] $key]
      dict set endpoints "$key/$pin" $output
      dict set swapped "$key/$pin" 1
    }
  }
  set gates {}
  foreach gate [dict get $base gates] {
    lassign $gate reader gate_function gate_inputs
    if {[dict exists $moved $reader]} {
      foreach position [dict get $moved $reader] {
        lset gate_inputs $position $output
      }
      set gate [list $reader $gate_function $gate_inputs]
    }
    lappend gates $gate
    set recompute [dict exists $moved $reader]
    foreach input $gate_inputs {
      if {[dict exists $words $input]} {
        set recompute 1
      }
    }
    if {!$recompute} {
      continue
    }
    set result {}
    for {set batch 0} {$batch < $count} {incr batch} {
      set values {}
      foreach input $gate_inputs {
        if {$input eq ""} {
          lappend values 0
        } elseif {[string index $input 0] eq "r"} {
          lappend values [lindex [dict get $revised_signature [string range $input 1 end]] $batch]
        } elseif {[dict exists $words $input]} {
          lappend values [lindex [dict get $words $input] $batch]
        } else {
          lappend values [lindex [dict get $base_signature $input] $batch]
        }
      }
      lappend result [$gate_function {*}$values]
    }
    dict set words $reader $result
  }
  lappend gates [list $output ::patch::f::$function $arguments]

  # Compare every endpoint that the move reaches
  set affected {}
  set fixed 0
  set broken 0
  dict for {key endpoint} $endpoints {
    if {![dict exists $words $endpoint] || ![dict exists [dict get $revised endpoints] $key]} {
      continue
    }
    lappend affected $key
    set same [expr {[dict get $words $endpoint] eq [endpoint_words revised $key]}]
    if {$key in $changed} {
      incr fixed $same
    } elseif {!$same} {
      incr broken
    }
  }
  if {!$fixed || $broken} {
    return {}
  }

  # Keep the move if the proof agrees
  set saved $base
  dict set base gates $gates
  dict set base endpoints $endpoints
  set remaining [dict keys [$prover $affected $base]]
  set left [lmap key $changed {expr {$key in $affected && $key ni $remaining ? [continue] : $key}}]
  if {[llength [lmap key $remaining {expr {$key in $changed ? [continue] : $key}}]]
      || [llength $left] >= [llength $changed]} {
    set base $saved
    return {}
  }
  incr guard_count
  dict for {reader list} $words {
    dict set base_signature $reader $list
  }
  set names [lmap argument $inputs {
    if {[string index $argument 0] eq "r"} {
      [odb::dbNet_getNet [dict get $revised block] [string range $argument 1 end]] getName
    } else {
      [odb::dbNet_getNet $block $argument] getName
    }
  }]
  set pin_names [lmap entry $pins {string cat [[lindex $entry 0] getName] / [lindex $entry 1]}]
  set source [[[[lindex $pins 0 0] findITerm [lindex $pins 0 1]] getNet] getId]
  return [list $left [list [$net getName] "$function of [join $names { and }]" $function $output $pin_names $pins \
    $id $inputs $source]]
}

# Write the planned logic as one BLIF model from base nets and new register
# outputs to the roots that need new logic, and to the guard gates, given as
# {name function inputs} with inputs named n<revised id> or b<base id>.
# Returns the outputs written.
proc patch::write_patch {path roots guards} {
  variable memo
  variable synthetic
  set inputs {}
  set nodes {}
  set guard_outputs {}
  foreach guard $guards {
    lassign $guard name function names
    foreach input $names {
      if {[string index $input 0] eq "b" && $input ni $inputs} {
        lappend inputs $input
      }
    }
    lappend nodes ".names [join $names { }] $name" {*}[cubes ::patch::f::$function [llength $names]]
    lappend guard_outputs $name
  }
  foreach {n entry} $memo {
    lassign $entry kind value
    switch -- $kind {
      const {
        lappend nodes ".names n$n" {*}[expr {$value ? 1 : {}}]
      }
      class - register {
        lappend inputs n$n
      }
      inverse {
        lappend inputs i$n
        lappend nodes ".names i$n n$n" "0 1"
      }
      gate {
        set master [$value getMaster]
        lassign [master_kind $master] kind pins outputs
        foreach output $outputs {
          set net [[$value findITerm $output] getNet]
          if {$net ne "NULL" && [$net getId] == $n} {
            set function ::patch::f::[$master getName]__$output
          }
        }
        set ids [lmap pin $pins {
          set net [[$value findITerm $pin] getNet]
          expr {$net eq "NULL" ? "" : [$net getId]}
        }]
        lappend nodes {*}[blif_node $function $ids n$n]
      }
      logic {
        lassign [dict get $synthetic $n] function ids
        lappend nodes {*}[blif_node $function $ids n$n]
      }
    }
  }
  set outputs {}
  foreach n [lsort -unique $roots] {
    if {[lindex [dict get $memo $n] 0] in {gate logic inverse const}} {
      lappend outputs $n
    }
  }
  set outputs [concat [lmap n $outputs {string cat n $n}] $guard_outputs]
  set file [open $path w]
  puts $file ".model patch"
  puts $file ".inputs [join $inputs { }]"
  puts $file ".outputs [join $outputs { }]"
  puts $file ".names zero"
  puts $file [join $nodes "\n"]
  puts $file ".end"
  close $file
  return $outputs
}

proc patch::blif_node {function ids output} {
  set names [lmap id $ids {expr {$id eq "" ? "zero" : "n$id"}}]
  set lines [list ".names [join $names { }] $output"]
  foreach row [cubes $function [llength $ids]] {
    lappend lines [expr {[llength $ids] ? $row : "1"}]
  }
  return $lines
}

# Write a Liberty file that holds only the given cells of another, each
# with an area of 1, so that mapping counts cells: every spare costs the same
# whatever its size.
proc patch::liberty_subset {source path cells} {
  set file [open $source]
  set lines [split [read $file] "\n"]
  close $file
  set starts [lsearch -all -regexp $lines {^\s*cell\s*\(}]
  set text [lrange $lines 0 [lindex $starts 0]-1]
  lappend starts [expr {[lsearch -regexp -start [lindex $starts end] $lines {^\}}]}]
  foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
    regexp {cell\s*\(\s*"?([^")\s]+)} [lindex $lines $start] match name
    if {$name in $cells} {
      foreach line [lrange $lines $start $end-1] {
        lappend text [regsub {^(\s*area\s*:\s*)[0-9.eE+-]+} $line {\11}]
      }
    }
  }
  lappend text "\}"
  set file [open $path w]
  puts $file [join $text "\n"]
  close $file
}

# Map the patch model onto the given cells with ABC and read the result,
# for delay or for area. Several scripts are run and the one with the fewest
# cells is kept. Returns
# a list of {master {pin name ...}}, with the names of the BLIF model and the
# prefix before ABC's own, and a dictionary of outputs that equal another
# name.
proc patch::map_patch {blif liberty work prefix goal} {
  set resyn "balance; rewrite; refactor; balance; rewrite; rewrite -z; balance; refactor -z; rewrite -z; balance"
  set map [expr {$goal eq "area" ? "map -a" : "map"}]
  set scripts [list \
    "strash; dch -f; $map; topo" \
    "strash; $resyn; dch -f; $map; topo" \
    "strash; dc2; dch -f; $map; topo" \
    "strash; $resyn; $resyn; dch -f; $map; topo"]
  set best {}
  set index 0
  foreach script $scripts {
    set out $work/${prefix}mapped$index.blif
    exec yosys-abc -c "read_lib -w $liberty; read_blif $blif; $script; write_blif $out" > $work/${prefix}map$index.log 2>@1
    set result [read_mapped $out $prefix]
    if {![llength $best] || [llength [lindex $result 0]] < [llength [lindex $best 0]]} {
      set best $result
    }
    incr index
  }
  return $best
}

proc patch::read_mapped {path prefix} {
  set file [open $path]
  set text [string map {"\\\n" ""} [read $file]]
  close $file
  set gates {}
  set aliases {}
  set ports {}
  foreach {match names} [regexp -all -inline -line {^\.(?:inputs|outputs)\s+(.*)$} $text] {
    foreach name $names {
      dict set ports $name 1
    }
  }
  set renamed {}
  foreach word [regexp -all -inline {\S+} $text] {
    regexp {^[^=]+=(.*)$} $word match word
    if {![dict exists $ports $word] && [regexp {^new_|^n[0-9]+$} $word]} {
      dict set renamed $word $prefix$word
    }
  }
  set lines [lmap line [split $text "\n"] {
    if {[regexp {^\.(gate|names)\s} $line]} {
      join [lmap word [split $line " "] {
        if {[regexp {^([^=]+=)(.*)$} $word match pin name]} {
          string cat $pin [lookup $renamed $name $name]
        } else {
          lookup $renamed $word $word
        }
      }] " "
    } else {
      set line
    }
  }]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    if {[regexp {^\.gate\s+(\S+)\s+(.*)$} $line match master pins]} {
      lappend gates [list $master [string map {= " "} $pins]]
    } elseif {[regexp {^\.names\s+(.*)$} $line match names]} {
      set body [string trim [lindex $lines $index+1]]
      if {[llength $names] == 2 && $body eq "1 1"} {
        dict set aliases [lindex $names 1] [lindex $names 0]
      } elseif {[llength $names] == 1} {
        dict set aliases [lindex $names 0] [expr {$body eq "1" ? "const1" : "const0"}]
      } else {
        error "unexpected node in $path: $line"
      }
    }
  }
  return [list $gates $aliases]
}
