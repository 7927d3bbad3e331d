# Ankaa-RDC patch procedures for the metal-only ECO

# These are sourced after flow/patch.tcl. The procedures named here replace
# that file's, which the all-layer ECO still uses as they are.

namespace eval patch {
  variable width 256
  variable mask [expr {(1 << 256) - 1}]
  variable functions {}
  variable register_alias {}
  variable synthetic {}
}

namespace eval patch::f {}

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
