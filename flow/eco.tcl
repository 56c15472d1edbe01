# -----------------------------------------------------------------------------
# eco.tcl : netlist compare and patch procedures of the ECO stages
# -----------------------------------------------------------------------------

# A functional ECO takes the routed base to the netlist that synthesis gives
# for the patched RTL. Registers, clock gates, macros and ports keep their
# names through synthesis and layout, so each net is known by its logic back
# to those named objects. Synthesis of the patched RTL restructures logic far
# from the change, and timing repair restructured the layout, so no tool
# lists the change: the inputs of the named objects are compared by
# structure, by random simulation and by SAT sweeping. Each changed input is
# rebuilt from the new netlist down to nets that the layout already carries,
# proven equal, with spare cells where they lie near.

namespace eval eco {
  variable next_id  0
  variable width    2048
  variable mask     [expr {(1 << 2048) - 1}]
  variable prefix   eco
  variable serial   0
  variable touched  {}
  variable added    {}
  variable used_spares {}
  variable log      {}
  variable proofs   0
  variable proof_folder /tmp
}

# -----------------------------------------------------------------------------
# Names and cell kinds
# -----------------------------------------------------------------------------

# The database escapes brackets in names; the netlist escapes whole names.
# Both are compared without their escapes.
proc eco::plain {name} {
  return [string map {\\ ""} $name]
}

proc eco::escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Glob match in which brackets stand for themselves, as in bus bits
proc eco::matches {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

proc eco::matches_any {patterns name} {
  foreach pattern $patterns {
    if {[matches $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Kind of a master: its name without drive strength and threshold voltage
proc eco::cell_class {master_name} {
  if {[regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master_name -> class]} {
    return $class
  }
  return $master_name
}

proc eco::role {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch -regexp -- [cell_class [$master getName]] {
    {^(DFF|SDF)}              { return flop }
    {^ICG}                    { return gate }
    {^TIELO}                  { return low }
    {^TIEHI}                  { return high }
    {^(BUF|HB[0-9])}          { return buffer }
    {^(INV|CKINV)}            { return inverter }
    {^(TAPCELL|FILLER|DECAP)} { return physical }
  }
  return logic
}

proc eco::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "master $name is in no LEF"
  }
  return $master
}

proc eco::output_pin {master_name pin} {
  variable output_pins
  if {![info exists output_pins($master_name)]} {
    set output_pins($master_name) {}
    foreach mterm [[master $master_name] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend output_pins($master_name) [$mterm getName]
      }
    }
  }
  return [expr {$pin in $output_pins($master_name)}]
}

proc eco::note {text} {
  variable log
  lappend log $text
}

# -----------------------------------------------------------------------------
# Structures
# -----------------------------------------------------------------------------

# Each structure gets a number: a named object (port, register, clock gate,
# macro pin, constant), or a logic cell kind with the numbers of its inputs.
proc eco::intern {key} {
  variable ids
  variable next_id
  if {![info exists ids($key)]} {
    set ids($key) [incr next_id]
  }
  return $ids($key)
}

# An inverter of an inverter is its input.
proc eco::complement {id} {
  variable inverted_from
  if {[info exists inverted_from($id)]} {
    return $inverted_from($id)
  }
  set result [intern "INV($id)"]
  set inverted_from($result) $id
  return $result
}

# Inputs of one letter group (A1, A2, A3) can be swapped among themselves,
# and groups of one size among each other: AOI22, OA211, NAND3, MAJ and the
# adders. The AxOx and OxAx cells nest their groups and keep their order.
proc eco::logic_key {class output inputs} {
  set fixed {}
  set groups [dict create]
  foreach {pin id} $inputs {
    if {![regexp {^(A[0-9]O|O[0-9]A)} $class] && [regexp {^([A-Z]|CI)([0-9]*)$} $pin -> letter]} {
      dict lappend groups $letter $id
    } else {
      lappend fixed "$pin=$id"
    }
  }
  set keys {}
  dict for {letter ids} $groups {
    lappend keys [list [llength $ids] [join [lsort -integer $ids] ,]]
  }
  # lsort is stable: by content, then by size
  set keys [lsort -integer -index 0 [lsort -index 1 $keys]]
  return "${class}.${output}([join [lmap key $keys {lindex $key 1}] |];[join $fixed ,])"
}

# Key of a named object that bounds the logic, or "" for logic
proc eco::bound_key {role inst_name output} {
  switch $role {
    macro { return "M:$inst_name:$output" }
    flop  { return "R:$inst_name" }
    gate  { return "G:$inst_name" }
    low   { return C0 }
    high  { return C1 }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# Reads a flat gate netlist as synthesis writes it (one module; ports, wires
# and cells with named pins, bus pins as concatenations) under a tag. Fills
# TAG_master(INST), TAG_pins(INST) {pin net ...}, TAG_driver(NET) {INST PIN},
# TAG_inputs(PORT) and TAG_outputs.
proc eco::read_netlist {tag file} {
  variable ${tag}_master
  variable ${tag}_pins
  variable ${tag}_driver
  variable ${tag}_inputs
  variable ${tag}_outputs {}
  upvar 0 ${tag}_master nl_master ${tag}_pins nl_pins ${tag}_driver nl_driver \
          ${tag}_inputs nl_inputs ${tag}_outputs nl_outputs
  array unset nl_master
  array unset nl_pins
  array unset nl_driver
  array unset nl_inputs

  set channel [open $file]
  set text [read $channel]
  close $channel

  set inst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range high low name]} {
      if {$range eq ""} {
        set bits [list $name]
      } else {
        set bits {}
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend bits "$name\[$bit\]"
        }
      }
      foreach bit $bits {
        if {$direction eq "input"} {
          set nl_inputs($bit) 1
        } else {
          lappend nl_outputs $bit
        }
      }
    } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master name]} {
      set inst [plain [string trimleft $name \\]]
      set nl_master($inst) $master
      set nl_pins($inst) {}
    } elseif {$inst ne "" && [regexp {^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$} $line -> pin net]} {
      set net [string trim $net]
      if {$net eq ""} {
        continue
      }
      # A bus pin takes a concatenation, most significant bit first.
      if {[regexp {^\{(.*)\}$} $net -> items]} {
        set items [lmap item [split $items ,] {string trim $item}]
        set width [llength $items]
        set connections {}
        foreach item $items {
          incr width -1
          lappend connections "$pin\[$width\]" $item
        }
      } else {
        set connections [list $pin $net]
      }
      foreach {bit net} $connections {
        set net [plain [string trimleft $net \\]]
        lappend nl_pins($inst) $bit $net
        if {[output_pin $nl_master($inst) $bit]} {
          set nl_driver($net) [list $inst $bit]
        }
      }
    } elseif {[regexp {^\s*\);} $line]} {
      set inst ""
    }
  }
  if {[array size nl_master] == 0} {
    error "no cells read from $file"
  }
}

# Structure of a net of a netlist; nets of one structure in TAG_nets(ID).
proc eco::netlist_id {tag net} {
  variable ${tag}_id
  variable ${tag}_nets
  variable ${tag}_master
  variable ${tag}_pins
  variable ${tag}_driver
  variable ${tag}_inputs
  upvar 0 ${tag}_id nl_id ${tag}_nets nl_nets ${tag}_master nl_master \
          ${tag}_pins nl_pins ${tag}_driver nl_driver ${tag}_inputs nl_inputs
  if {[info exists nl_id($net)]} {
    return $nl_id($net)
  }
  if {[info exists nl_inputs($net)]} {
    set id [intern "P:$net"]
  } elseif {![info exists nl_driver($net)]} {
    set id [intern "U:$net"]
  } else {
    lassign $nl_driver($net) inst output
    set master_name $nl_master($inst)
    set role [role [master $master_name]]
    set pins $nl_pins($inst)
    set key [bound_key $role $inst $output]
    if {$key ne ""} {
      set id [intern $key]
    } elseif {$role eq "buffer"} {
      set id [netlist_id $tag [dict get $pins A]]
    } elseif {$role eq "inverter"} {
      set id [complement [netlist_id $tag [dict get $pins A]]]
    } else {
      set nl_id($net) [intern "LOOP:$net"]
      set inputs {}
      foreach {pin input} $pins {
        if {![output_pin $master_name $pin]} {
          lappend inputs $pin [netlist_id $tag $input]
        }
      }
      set id [intern [logic_key [cell_class $master_name] $output $inputs]]
    }
  }
  set nl_id($net) $id
  lappend nl_nets($id) $net
  return $id
}

# -----------------------------------------------------------------------------
# The layout
# -----------------------------------------------------------------------------

proc eco::index_layout {block} {
  variable layout_inst
  variable layout_net
  array unset layout_inst
  array unset layout_net
  foreach inst [$block getInsts] {
    set layout_inst([plain [$inst getName]]) $inst
  }
  foreach net [$block getNets] {
    set layout_net([plain [$net getName]]) $net
  }
}

# Structure of a net of the database; nets of one structure in
# layout_nets(ID).
proc eco::layout_id {net} {
  variable layout_id
  variable layout_nets
  if {$net eq "NULL"} {
    return [intern "U:open"]
  }
  if {[info exists layout_id($net)]} {
    return $layout_id($net)
  }
  set id ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set id [intern "P:[plain [$bterm getName]]"]
    }
  }
  if {$id eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set id [intern "U:[plain [$net getName]]"]
    } else {
      set inst   [$driver getInst]
      set master [$inst getMaster]
      set output [[$driver getMTerm] getName]
      set role   [role $master]
      set key    [bound_key $role [plain [$inst getName]] $output]
      if {$key ne ""} {
        set id [intern $key]
      } elseif {$role eq "buffer"} {
        set id [layout_id [[$inst findITerm A] getNet]]
      } elseif {$role eq "inverter"} {
        set id [complement [layout_id [[$inst findITerm A] getNet]]]
      } else {
        set layout_id($net) [intern "LOOP:[$net getName]"]
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName] [layout_id [$iterm getNet]]
          }
        }
        set id [intern [logic_key [cell_class [$master getName]] $output $inputs]]
      }
    }
  }
  set layout_id($net) $id
  lappend layout_nets($id) $net
  return $id
}

# -----------------------------------------------------------------------------
# Random simulation
# -----------------------------------------------------------------------------

# Every named object that bounds the logic gets a random word of 'width'
# bits, the same in every netlist; each net's word follows from the cells'
# Liberty functions. Unequal words show a change; equal words only pick the
# candidates that a proof then decides.
proc eco::random_word {key} {
  variable words
  variable width
  if {![info exists words($key)]} {
    set word 0
    for {set bit 0} {$bit < $width} {incr bit 30} {
      set word [expr {($word << 30) | int(rand() * (1 << 30))}]
    }
    set words($key) [expr {$word & $::eco::mask}]
  }
  return $words($key)
}

# Liberty function of an output pin as a tree: {or X Y}, {and X Y},
# {xor X Y}, {not X}, {pin NAME} or {const 0|1}, from ! * + ^ ' and
# parentheses.
proc eco::function_tree {master_name pin} {
  variable function_trees
  if {[info exists function_trees($master_name,$pin)]} {
    return $function_trees($master_name,$pin)
  }
  set lib_pin [lindex [get_lib_pins -quiet */$master_name/$pin] 0]
  if {$lib_pin eq ""} {
    error "no Liberty pin $master_name/$pin"
  }
  set text [get_property $lib_pin function]
  if {$text eq ""} {
    error "no Liberty function for $master_name/$pin"
  }
  variable tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()|&']|[01]} $text]
  variable position 0
  return [set function_trees($master_name,$pin) [parse_or]]
}

proc eco::next_token {} {
  variable tokens
  variable position
  return [lindex $tokens $position]
}

proc eco::parse_or {} {
  variable position
  set result [parse_and]
  while {[next_token] in {+ |}} {
    incr position
    set result [list or $result [parse_and]]
  }
  return $result
}

proc eco::parse_and {} {
  variable position
  set result [parse_xor]
  while {[next_token] ni {+ | ) ""}} {
    if {[next_token] in {* &}} {
      incr position
    }
    set result [list and $result [parse_xor]]
  }
  return $result
}

proc eco::parse_xor {} {
  variable position
  set result [parse_unary]
  while {[next_token] eq "^"} {
    incr position
    set result [list xor $result [parse_unary]]
  }
  return $result
}

proc eco::parse_unary {} {
  variable position
  set token [next_token]
  incr position
  if {$token eq "!"} {
    set result [list not [parse_unary]]
  } elseif {$token eq "("} {
    set result [parse_or]
    incr position
  } elseif {$token in {0 1}} {
    set result [list const $token]
  } else {
    set result [list pin $token]
  }
  while {[next_token] eq "'"} {
    incr position
    set result [list not $result]
  }
  return $result
}

# The tree as a Tcl expression over v(PIN) and the all-ones word m
proc eco::tree_expr {tree} {
  lassign $tree operator first second
  switch $operator {
    or    { return "([tree_expr $first] | [tree_expr $second])" }
    and   { return "([tree_expr $first] & [tree_expr $second])" }
    xor   { return "([tree_expr $first] ^ [tree_expr $second])" }
    not   { return "(\$m ^ [tree_expr $first])" }
    const { return [expr {$first ? "\$m" : 0}] }
    pin   { return "\$v($first)" }
  }
}

# A procedure per master and output pin evaluates the function on words.
proc eco::function_proc {master_name pin} {
  variable function_procs
  if {[info exists function_procs($master_name,$pin)]} {
    return $function_procs($master_name,$pin)
  }
  set expression [tree_expr [function_tree $master_name $pin]]
  set name ::eco::function_[array size function_procs]
  proc $name {values} "upvar 1 \$values v; set m \$::eco::mask; expr {$expression}"
  return [set function_procs($master_name,$pin) $name]
}

proc eco::netlist_word {tag net} {
  variable ${tag}_word
  variable ${tag}_master
  variable ${tag}_pins
  variable ${tag}_driver
  variable ${tag}_inputs
  upvar 0 ${tag}_word nl_word ${tag}_master nl_master ${tag}_pins nl_pins \
          ${tag}_driver nl_driver ${tag}_inputs nl_inputs
  if {[info exists nl_word($net)]} {
    return $nl_word($net)
  }
  if {[info exists nl_inputs($net)] || ![info exists nl_driver($net)]} {
    return [set nl_word($net) [random_word "P:$net"]]
  }
  lassign $nl_driver($net) inst output
  set master_name $nl_master($inst)
  set role [role [master $master_name]]
  set key [bound_key $role $inst $output]
  if {$key eq "C0"} {
    set word 0
  } elseif {$key eq "C1"} {
    set word $::eco::mask
  } elseif {$key ne ""} {
    set word [random_word $key]
  } else {
    set nl_word($net) 0
    array unset values
    foreach {pin input} $nl_pins($inst) {
      if {![output_pin $master_name $pin]} {
        set values($pin) [netlist_word $tag $input]
      }
    }
    set word [[function_proc $master_name $output] values]
  }
  return [set nl_word($net) $word]
}

proc eco::layout_word {net} {
  variable layout_word
  if {$net eq "NULL"} {
    return 0
  }
  if {[info exists layout_word($net)]} {
    return $layout_word($net)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set layout_word($net) [random_word "P:[plain [$bterm getName]]"]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [set layout_word($net) [random_word "U:[plain [$net getName]]"]]
  }
  set inst   [$driver getInst]
  set master [$inst getMaster]
  set output [[$driver getMTerm] getName]
  set key    [bound_key [role $master] [plain [$inst getName]] $output]
  if {$key eq "C0"} {
    set word 0
  } elseif {$key eq "C1"} {
    set word $::eco::mask
  } elseif {$key ne ""} {
    set word [random_word $key]
  } else {
    set layout_word($net) 0
    array unset values
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set values([[$iterm getMTerm] getName]) [layout_word [$iterm getNet]]
      }
    }
    set word [[function_proc [$master getName] $output] values]
  }
  return [set layout_word($net) $word]
}

# -----------------------------------------------------------------------------
# Compare
# -----------------------------------------------------------------------------

# Inputs of registers, clock gates, macros and output ports of the new
# netlist that the ECO changes, as {INST PIN NET} (INST empty for a port).
# An input whose structure equals the base netlist's is unchanged. Synthesis
# of the patched RTL restructures logic far from the change (8,197 inputs
# for a change of the fill claims alone), so each other one is compared with
# the layout's by simulation and, on the named registers, by SAT sweeping.
# Ports that match a pattern of 'skip_ports' (the scan outputs, which the
# RTL ties low) are left out. Returns {changes new_registers outside}:
# 'outside' lists the changes on registers that no pattern of 'expected'
# names, and registers of the base that the new netlist lacks.
proc eco::changes {block skip_ports expected} {
  variable new_master
  variable new_pins
  variable new_outputs
  variable base_master
  variable base_pins
  variable layout_inst
  variable new_registers {}
  variable candidates 0

  set changes {}
  set pairs {}
  set sinks {}
  foreach inst [lsort [array names new_master]] {
    set role [role [master $new_master($inst)]]
    if {$role ni {flop gate macro}} {
      continue
    }
    if {![info exists base_master($inst)]} {
      if {$role ne "flop"} {
        error "$inst ($new_master($inst)) is new: an ECO adds no clock gate or macro"
      }
      lappend new_registers $inst
      lappend changes [list $inst D [dict get $new_pins($inst) D]]
      continue
    }
    if {![info exists layout_inst($inst)]} {
      error "$inst of the base netlist is not in the layout"
    }
    foreach {pin net} $new_pins($inst) {
      if {[output_pin $new_master($inst) $pin]
          || [netlist_id new $net] == [netlist_id base [dict get $base_pins($inst) $pin]]} {
        continue
      }
      lappend sinks [list $inst $pin $net] [[$layout_inst($inst) findITerm $pin] getNet]
    }
  }
  foreach port $new_outputs {
    if {[matches_any $skip_ports $port] || [netlist_id new $port] == [netlist_id base $port]} {
      continue
    }
    lappend sinks [list "" $port $port] [[$block findBTerm $port] getNet]
  }
  set candidates [expr {[llength $sinks] / 2}]

  # Unlike words: a change. Like words on a named register: the proof
  # decides. Like words elsewhere: taken as unchanged, which the proof of
  # the final netlist confirms.
  variable proven 0
  set to_prove {}
  foreach {sink layout_net} $sinks {
    lassign $sink inst pin net
    if {[netlist_word new $net] != [layout_word $layout_net]} {
      lappend changes $sink
    } elseif {[matches_any $expected [expr {$inst eq "" ? $pin : $inst}]]
              && [netlist_id new $net] != [layout_id $layout_net]} {
      lappend to_prove $sink
      lappend pairs [list $net $layout_net]
    }
  }
  foreach sink $to_prove answer [prove_pairs $pairs] {
    if {$answer} {
      incr proven
    } else {
      lappend changes $sink
    }
  }

  set outside {}
  foreach change $changes {
    lassign $change inst pin
    set name [expr {$inst eq "" ? $pin : $inst}]
    if {$inst ni $new_registers && ![matches_any $expected $name]} {
      lappend outside [expr {$inst eq "" ? $pin : "$inst/$pin"}]
    }
  }
  foreach inst [array names base_master] {
    if {![info exists new_master($inst)] && [role [master $base_master($inst)]] in {flop gate macro}} {
      lappend outside "$inst (dropped)"
    }
  }
  return [list $changes $new_registers $outside]
}

# Whether a net of the new netlist depends on a new register: the layout
# cannot hold it yet, however its simulation looks.
proc eco::depends_on_new {net} {
  variable new_depends
  variable new_driver
  variable new_master
  variable new_pins
  variable layout_inst
  if {[info exists new_depends($net)]} {
    return $new_depends($net)
  }
  set new_depends($net) 0
  if {![info exists new_driver($net)]} {
    return 0
  }
  lassign $new_driver($net) inst output
  set role [role [master $new_master($inst)]]
  if {$role eq "flop"} {
    variable new_registers
    return [set new_depends($net) [expr {$inst in $new_registers}]]
  }
  if {$role in {macro gate low high}} {
    return 0
  }
  foreach {pin input} $new_pins($inst) {
    if {![output_pin $new_master($inst) $pin] && [depends_on_new $input]} {
      return [set new_depends($net) 1]
    }
  }
  return 0
}

# Structure and word of every net of the layout before the edits; nets by
# word in word_nets(WORD).
proc eco::index_structures {block} {
  variable word_nets
  array unset word_nets
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    layout_id $net
    lappend word_nets([layout_word $net]) $net
  }
  return [array size word_nets]
}

# -----------------------------------------------------------------------------
# Proof of equal nets
# -----------------------------------------------------------------------------

# A net of the new netlist and a net of the layout are equal when SAT
# sweeping of their miter reduces it to zero. Each side's logic goes into a
# BLIF file down to the named objects (ports, registers, clock gates, macro
# pins), which both files take as inputs under the same names; one output a
# pair. ABC's miter and &fraig do the proof.
proc eco::blif_bound {key} {
  variable blif_bounds
  if {$key eq "C0"} {
    return zero
  }
  if {$key eq "C1"} {
    return one
  }
  if {![dict exists $blif_bounds $key]} {
    dict set blif_bounds $key "b[dict size $blif_bounds]"
  }
  return [dict get $blif_bounds $key]
}

# Signal of a function tree over the signals in 'names' (pin -> signal)
proc eco::blif_tree {side tree names} {
  variable blif_lines
  variable blif_count
  lassign $tree operator first second
  switch $operator {
    pin   { return [dict get $names $first] }
    const { return [expr {$first ? "one" : "zero"}] }
  }
  set signal "${side}[incr blif_count]"
  switch $operator {
    not { lappend blif_lines($side) ".names [blif_tree $side $first $names] $signal" "0 1" }
    and { lappend blif_lines($side) ".names [blif_tree $side $first $names] [blif_tree $side $second $names] $signal" "11 1" }
    or  { lappend blif_lines($side) ".names [blif_tree $side $first $names] [blif_tree $side $second $names] $signal" "1- 1" "-1 1" }
    xor { lappend blif_lines($side) ".names [blif_tree $side $first $names] [blif_tree $side $second $names] $signal" "10 1" "01 1" }
  }
  return $signal
}

proc eco::blif_expression {tree} {
  lassign $tree operator first second
  if {$operator eq "net"} {
    return [blif_layout $first]
  }
  set names [dict create]
  set shape [list $operator [list pin A]]
  dict set names A [blif_expression $first]
  if {$second ne ""} {
    lappend shape [list pin B]
    dict set names B [blif_expression $second]
  }
  return [blif_tree l $shape $names]
}

proc eco::blif_new {net} {
  variable blif_new
  variable new_master
  variable new_pins
  variable new_driver
  variable new_inputs
  if {[info exists blif_new($net)]} {
    return $blif_new($net)
  }
  if {[info exists new_inputs($net)]} {
    return [set blif_new($net) [blif_bound "P:$net"]]
  }
  if {![info exists new_driver($net)]} {
    return [set blif_new($net) [blif_bound "U:$net"]]
  }
  lassign $new_driver($net) inst output
  set master_name $new_master($inst)
  set key [bound_key [role [master $master_name]] $inst $output]
  if {$key ne ""} {
    return [set blif_new($net) [blif_bound $key]]
  }
  set names [dict create]
  foreach {pin input} $new_pins($inst) {
    if {![output_pin $master_name $pin]} {
      dict set names $pin [blif_new $input]
    }
  }
  return [set blif_new($net) [blif_tree n [function_tree $master_name $output] $names]]
}

proc eco::blif_layout {net} {
  variable blif_layout
  if {$net eq "NULL"} {
    return [blif_bound "U:open"]
  }
  if {[info exists blif_layout($net)]} {
    return $blif_layout($net)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set blif_layout($net) [blif_bound "P:[plain [$bterm getName]]"]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [set blif_layout($net) [blif_bound "U:[plain [$net getName]]"]]
  }
  set inst   [$driver getInst]
  set master [$inst getMaster]
  set output [[$driver getMTerm] getName]
  set key    [bound_key [role $master] [plain [$inst getName]] $output]
  if {$key ne ""} {
    return [set blif_layout($net) [blif_bound $key]]
  }
  set names [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set names [[$iterm getMTerm] getName] [blif_layout [$iterm getNet]]
    }
  }
  return [set blif_layout($net) [blif_tree l [function_tree [$master getName] $output] $names]]
}

# Each pair {NEW_NET LAYOUT_NET} (or {NEW_NET LAYOUT_NET not} for the
# complement) proven equal or not: returns 1 or 0 for each. LAYOUT_NET may
# also be {expr TREE}, logic not yet built: a tree of {and X Y}, {or X Y},
# {not X} over {net NET} of the layout.
proc eco::prove_pairs {pairs} {
  variable blif_lines
  variable blif_bounds [dict create]
  variable blif_count 0
  variable blif_new
  variable blif_layout
  variable proof_folder
  variable proofs
  array unset blif_lines
  array unset blif_new
  array unset blif_layout
  set blif_lines(n) {}
  set blif_lines(l) {}
  if {[llength $pairs] == 0} {
    return {}
  }

  # The miter sorts outputs by name: the numbers are padded to keep order.
  set outputs {}
  set index 0
  foreach pair $pairs {
    lassign $pair new_net layout_net opposite
    set left [blif_new $new_net]
    if {[lindex $layout_net 0] eq "expr"} {
      set right [blif_expression [lindex $layout_net 1]]
    } else {
      set right [blif_layout $layout_net]
    }
    set output [format p%07d $index]
    lappend blif_lines(n) ".names $left $output" "1 1"
    lappend blif_lines(l) ".names $right $output" [expr {$opposite eq "not" ? "0 1" : "1 1"}]
    lappend outputs $output
    incr index
  }

  set folder [file join $proof_folder "proof[incr proofs]"]
  file mkdir $folder
  set inputs [dict values $blif_bounds]
  foreach side {n l} {
    set channel [open [file join $folder $side.blif] w]
    puts $channel ".model $side"
    puts $channel ".inputs [join $inputs { }]"
    puts $channel ".outputs [join $outputs { }]"
    puts $channel ".names zero"
    puts $channel ".names one\n1"
    puts $channel [join $blif_lines($side) "\n"]
    puts $channel ".end"
    close $channel
  }
  set script "miter -m [file join $folder n.blif] [file join $folder l.blif]; &get -n; &fraig -x; &put; write_blif [file join $folder miter.blif]"
  if {[catch {exec timeout 900 yosys-abc -c $script > [file join $folder abc.log] 2>@1}]} {
    error "the proof in $folder did not run, see [file join $folder abc.log]"
  }
  set zero [miter_zero_outputs [file join $folder miter.blif]]
  if {[dict size $zero] != [llength $outputs]} {
    error "the miter in $folder has [dict size $zero] outputs for [llength $outputs] pairs"
  }
  file delete -force $folder
  return [lmap output $outputs {dict get $zero $output}]
}

# Outputs of the swept miter, by the name of the pair's output, with 1 for
# those that are constant zero. The miter keeps the order of our outputs
# under names of its own.
proc eco::miter_zero_outputs {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  # ABC continues long lines with a backslash
  set text [string map [list "\\\n" " "] $text]
  regexp -line {^\.outputs (.*)$} $text -> names
  set names [regexp -all -inline {\S+} $names]
  set constant {}
  foreach {all name cover} [regexp -all -inline -line {^\.names (\S+)\n((?: ?0)?)$} $text] {
    lappend constant $name
  }
  set zero [dict create]
  set index 0
  foreach name $names {
    dict set zero [format p%07d $index] [expr {$name in $constant}]
    incr index
  }
  return $zero
}

# After the edits: every input of a register, clock gate, macro and output
# port of the new netlist against the layout, on fresh random words. Returns
# the inputs that differ. Random words miss a difference that shows in few
# cases; the proof of equivalence follows the stage.
proc eco::verify {block skip_ports seed} {
  variable words
  variable layout_word
  variable new_word
  variable new_master
  variable new_pins
  variable new_outputs
  variable layout_inst
  array unset words
  array unset layout_word
  array unset new_word
  expr {srand($seed)}

  set differ {}
  foreach inst [lsort [array names new_master]] {
    set role [role [master $new_master($inst)]]
    if {$role ni {flop gate macro}} {
      continue
    }
    if {![info exists layout_inst($inst)]} {
      lappend differ "$inst (missing)"
      continue
    }
    foreach {pin net} $new_pins($inst) {
      if {[output_pin $new_master($inst) $pin]} {
        continue
      }
      set iterm [$layout_inst($inst) findITerm $pin]
      if {$iterm eq "NULL" || [netlist_word new $net] != [layout_word [$iterm getNet]]} {
        lappend differ "$inst/$pin"
      }
    }
  }
  foreach port $new_outputs {
    if {[matches_any $skip_ports $port]} {
      continue
    }
    if {[netlist_word new $port] != [layout_word [[$block findBTerm $port] getNet]]} {
      lappend differ $port
    }
  }
  return $differ
}

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

proc eco::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Place of the cell that drives a net, or of its first port
proc eco::net_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc eco::mean_place {places} {
  set places [lsearch -all -inline -not -exact $places ""]
  if {[llength $places] == 0} {
    return ""
  }
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# Every net whose pins change is listed, so that its wires are routed anew.
proc eco::touch {net} {
  variable touched
  if {$net ne "NULL"} {
    lappend touched [$net getName]
  }
}

proc eco::connect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc eco::new_net {} {
  variable prefix
  variable serial
  set block [ord::get_db_block]
  while {[$block findNet "${prefix}_net_[incr serial]"] ne "NULL"} {}
  return [odb::dbNet_create $block "${prefix}_net_$serial"]
}

proc eco::new_inst {master_name name place} {
  variable added
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master $master_name] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master_name)"
  }
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
  lappend added [$inst getName]
  return $inst
}

# Free spare of a kind nearest a place within 'reach', or ""; a spare is free
# while its output drives no net.
proc eco::free_spare {kind place reach} {
  variable spares
  set best ""
  set best_distance $reach
  foreach inst [dict get $spares $kind] {
    set output [$inst getFirstOutput]
    if {$kind ne "flop" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      continue
    }
    if {$kind eq "flop" && ![string match spare_* [$inst getName]]} {
      continue
    }
    set distance [distance [center $inst] $place]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Spare cells by kind: the gates of every island and its flops
proc eco::find_spares {block} {
  variable spares [dict create flop {} NAND2 {} NOR2 {} AOI22 {} AO22 {} INV {}]
  variable spare_ties {}
  foreach inst [$block getInsts] {
    if {![string match spare_island* [$inst getName]]} {
      continue
    }
    set class [cell_class [[$inst getMaster] getName]]
    if {$class eq "TIELO"} {
      lappend spare_ties $inst
    } elseif {[string match SDFH* $class]} {
      dict lappend spares flop $inst
    } elseif {[dict exists $spares $class]} {
      dict lappend spares $class $inst
    }
  }
  set counts {}
  dict for {kind insts} $spares {
    lappend counts "$kind [llength $insts]"
  }
  return [join $counts ", "]
}

# A spare gate in use: its tied inputs come off the island's tie net, and
# repair may size it.
proc eco::take_spare {inst} {
  variable used_spares
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  lappend used_spares [$inst getName]
}

# -----------------------------------------------------------------------------
# Layout nets for new-netlist nets
# -----------------------------------------------------------------------------

# Nets of the layout by named object: ports, registers, clock gates, macro
# pins and constants.
proc eco::bound_net {id} {
  variable layout_inst
  set key [key_of $id]
  set block [ord::get_db_block]
  switch -regexp -matchvar match -- $key {
    {^P:(.*)$} {
      set bterm [$block findBTerm [lindex $match 1]]
      return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    {^R:(.*)$} - {^G:(.*)$} {
      set name [lindex $match 1]
      if {![info exists layout_inst($name)]} {
        return NULL
      }
      set output [$layout_inst($name) getFirstOutput]
      return [$output getNet]
    }
    {^M:(.*):([^:]*)$} {
      lassign $match all name pin
      return [[$layout_inst($name) findITerm $pin] getNet]
    }
  }
  return NULL
}

proc eco::key_of {id} {
  variable ids
  variable id_keys
  if {![info exists id_keys($id)]} {
    foreach {key value} [array get ids] {
      set id_keys($value) $key
    }
  }
  return $id_keys($id)
}

# Layout net that carries the new netlist's 'net', built where the layout
# lacks it; 'place' is where it is needed. A layout net of the same
# structure serves as it is. Otherwise the base net of that structure (by
# name) and the six nearest nets of the same simulation word are tried, and
# the first that SAT sweeping proves equal serves; then the same for the
# opposite, through an inverter. Words alone never decide: a net that
# differs from another only in rare cases (a fill claim with and without a
# rarely true term) has the same word. With 'fresh' the net itself is
# always built (the input of a changed register).
proc eco::layout_net_for {net place reach {fresh 0}} {
  variable made
  variable layout_net
  variable layout_nets
  variable base_nets
  variable word_nets
  variable new_driver
  variable new_master
  variable new_pins
  variable spare_ties
  variable mask
  if {[info exists made($net)]} {
    return $made($net)
  }
  set id   [netlist_id new $net]
  set word [netlist_word new $net]
  set key  [key_of $id]

  # Ports, registers, clock gates and macro pins by name
  if {[regexp {^[PRGM]:} $key]} {
    set found [bound_net $id]
    if {$found eq "NULL"} {
      error "the layout has no net for $key"
    }
    return [set made($net) $found]
  }

  # Constant low: the tie cell of the nearest island
  if {$key eq "C0" && [llength $spare_ties] > 0} {
    set best [nearest $spare_ties $place]
    return [set made($net) [[$best findITerm L] getNet]]
  }

  if {!$fresh && ![depends_on_new $net]} {
    # Same structure: equal by construction
    if {[info exists layout_nets($id)]} {
      set same [lmap candidate $layout_nets($id) {
        if {[layout_word $candidate] != $word} continue
        set candidate
      }]
      if {[llength $same] > 0} {
        return [set made($net) [nearest_net $same $place]]
      }
    }

    # The base net of that structure by name, then nets of the same word,
    # nearest first, each proven equal
    set candidates {}
    if {[info exists base_nets($id)]} {
      foreach name $base_nets($id) {
        if {[info exists layout_net($name)]} {
          lappend candidates $layout_net($name)
        }
      }
    }
    if {[info exists word_nets($word)]} {
      lappend candidates {*}[nearest_nets $word_nets($word) $place 6]
    }
    foreach candidate [lsort -unique $candidates] {
      if {[layout_word $candidate] == $word && [prove_pairs [list [list $net $candidate]]]} {
        note "proven: $net = [$candidate getName]"
        return [set made($net) $candidate]
      }
    }

    # The opposite through an inverter
    set opposite [expr {$word ^ $mask}]
    set sources {}
    if {[info exists layout_nets([complement $id])]} {
      lappend sources {*}$layout_nets([complement $id])
    }
    if {[info exists word_nets($opposite)]} {
      lappend sources {*}[nearest_nets $word_nets($opposite) $place 6]
    }
    foreach source [lsort -unique $sources] {
      if {[layout_word $source] == $opposite && [prove_pairs [list [list $net $source not]]]} {
        set inverter [place_cell INV INVx1_ASAP7_75t_R [mean_place [list $place [net_place $source]]] $reach "inverse of $net"]
        connect [$inverter findITerm A] $source
        set output_net [new_net]
        connect [$inverter findITerm Y] $output_net
        layout_id $output_net
        note "proven: $net = not [$source getName]"
        return [set made($net) $output_net]
      }
    }
  }

  # Otherwise the cell that drives it in the new netlist, on nets found or
  # built the same way
  if {![info exists new_driver($net)]} {
    error "net $net of the new netlist has no driver and no partner in the layout"
  }
  lassign $new_driver($net) inst output
  set master_name $new_master($inst)
  set role [role [master $master_name]]
  if {$role eq "buffer"} {
    return [set made($net) [layout_net_for [dict get $new_pins($inst) A] $place $reach]]
  }
  if {$role ni {logic inverter high low}} {
    error "net $net comes from $inst ($master_name), which the layout lacks"
  }
  set inputs {}
  set input_places {}
  foreach {pin input} $new_pins($inst) {
    if {![output_pin $master_name $pin]} {
      set input_net [layout_net_for $input $place $reach]
      lappend inputs $pin $input_net
      lappend input_places [net_place $input_net]
    }
  }
  set cell_place [mean_place [concat [list $place $place] $input_places]]
  set cell [place_cell [cell_class $master_name] $master_name $cell_place $reach "$inst ($master_name)"]
  foreach {pin input_net} $inputs {
    connect [$cell findITerm $pin] $input_net
  }
  set output_net [new_net]
  connect [$cell findITerm $output] $output_net
  layout_id $output_net
  return [set made($net) $output_net]
}

# A cell of a kind at a place: the nearest free spare of the kind within
# 'reach', else a new cell of the master.
proc eco::place_cell {class master_name place reach purpose} {
  variable prefix
  variable serial
  set spare ""
  if {$class in {NAND2 NOR2 AOI22 AO22 INV}} {
    set spare [free_spare $class $place $reach]
  }
  if {$spare ne ""} {
    take_spare $spare
    note "spare [$spare getName] for $purpose"
    return $spare
  }
  set cell [new_inst $master_name "${prefix}_cell_[incr serial]" $place]
  note "new [$cell getName] $master_name for $purpose"
  return $cell
}

proc eco::nearest {insts place} {
  set best ""
  foreach inst $insts {
    if {$best eq "" || [distance [center $inst] $place] < [distance [center $best] $place]} {
      set best $inst
    }
  }
  return $best
}

# Up to 'count' nets, nearest first
proc eco::nearest_nets {nets place count} {
  set ranked {}
  foreach net $nets {
    set net_place [net_place $net]
    if {$net_place ne ""} {
      lappend ranked [list [distance $net_place $place] $net]
    }
  }
  return [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

proc eco::nearest_net {nets place} {
  set best ""
  set best_distance ""
  foreach net $nets {
    set net_place [net_place $net]
    if {$net_place eq ""} {
      continue
    }
    set distance [distance $net_place $place]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [lindex $nets 0]
  }
  return $best
}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Place for a new register: the mean place of the registers, macros and
# ports of the layout that its output feeds in the new netlist, else of
# those that its input logic reads. The loads come first: a counter beside
# the claim that it sets, not amid the logic that its request comes from.
proc eco::register_place {block name} {
  variable new_master
  variable new_pins
  variable new_loads
  if {![info exists new_loads]} {
    foreach inst [array names new_master] {
      foreach {pin net} $new_pins($inst) {
        if {![output_pin $new_master($inst) $pin]} {
          lappend new_loads($net) $inst
        }
      }
    }
  }
  set outputs {}
  foreach {pin net} $new_pins($name) {
    if {[output_pin $new_master($name) $pin]} {
      lappend outputs $net
    }
  }
  set place [mean_place [bound_places $outputs forward]]
  if {$place eq ""} {
    set place [mean_place [bound_places [list [dict get $new_pins($name) D]] back]]
  }
  if {$place eq ""} {
    set core [$block getCoreArea]
    set place [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  return $place
}

# Places of the layout's registers, macros and clock gates that the logic
# of the new netlist joins to 'nets', forward to its loads or back to its
# drivers, up to 2,000 nets
proc eco::bound_places {nets direction} {
  variable new_master
  variable new_pins
  variable new_driver
  variable new_loads
  variable layout_inst
  set places {}
  set pending $nets
  set seen [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 2000} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {$direction eq "forward"} {
      set insts [expr {[info exists new_loads($net)] ? $new_loads($net) : {}}]
    } else {
      set insts [expr {[info exists new_driver($net)] ? [list [lindex $new_driver($net) 0]] : {}}]
    }
    foreach inst $insts {
      if {[role [master $new_master($inst)]] in {flop macro gate}} {
        if {[info exists layout_inst($inst)]} {
          lappend places [center $layout_inst($inst)]
        }
        continue
      }
      foreach {pin next} $new_pins($inst) {
        if {[output_pin $new_master($inst) $pin] == ($direction eq "forward")} {
          lappend pending $next
        }
      }
    }
  }
  return $places
}

# New register: a free spare flop on the same clock near its place, renamed,
# or a new scan flop on the leaf net of the nearest flop of the same clock,
# inserted in that flop's chain just before it. Returns the instance.
proc eco::add_register {block name place reach} {
  variable new_master
  variable new_pins
  variable layout_inst
  variable prefix
  variable added
  variable chain_inserts

  set clock_id [netlist_id new [dict get $new_pins($name) CLK]]

  # Spare flops are on core_clk, ungated
  set spare ""
  if {[key_of $clock_id] eq "P:core_clk"} {
    set spare [free_spare flop $place $reach]
  }
  if {$spare ne ""} {
    variable spares
    dict set spares flop [lsearch -all -inline -not -exact [dict get $spares flop] $spare]
    set old_name [$spare getName]
    touch [[$spare findITerm D] getNet]
    [$spare findITerm D] disconnect
    $spare rename [escaped $name]
    variable used_spares
    lappend used_spares $old_name
    set layout_inst($name) $spare
    note "spare flop $old_name is $name"
    return $spare
  }

  # Nearest flop of the same clock: its leaf net and its place in a chain
  set neighbour ""
  foreach inst [$block getInsts] {
    if {[role [$inst getMaster]] ne "flop" || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [layout_id $clock_net] != $clock_id} {
      continue
    }
    if {$neighbour eq "" || [distance [center $inst] $place] < [distance [center $neighbour] $place]} {
      set neighbour $inst
    }
  }
  if {$neighbour eq ""} {
    error "no flop of the layout shares the clock of $name"
  }

  regsub {^DFFHQN(x[0-9]+)} $new_master($name) {SDFH\1} scan_master
  set flop [new_inst $scan_master [escaped $name] [center $neighbour]]
  set layout_inst($name) $flop
  connect [$flop findITerm CLK] [[$neighbour findITerm CLK] getNet]
  connect [$flop findITerm SE] [[$neighbour findITerm SE] getNet]

  # Chain: ... -> SI of the neighbour becomes ... -> new flop -> neighbour
  set scan_net [[$neighbour findITerm SI] getNet]
  set qn [new_net]
  connect [$flop findITerm SI] $scan_net
  connect [$flop findITerm QN] $qn
  connect [$neighbour findITerm SI] $qn
  layout_id $qn
  lappend chain_inserts [list $name [$neighbour getName]]
  note "new flop $name ($scan_master) on [[[$neighbour findITerm CLK] getNet] getName], before [$neighbour getName] in its chain"
  return $flop
}

# -----------------------------------------------------------------------------
# Inputs rebuilt
# -----------------------------------------------------------------------------

# The pin that a changed input is rebuilt at: back from a register, macro or
# clock gate pin, or an output port, through buffers that drive nothing else
# (hold buffers, port buffers), so that they stay in the path.
proc eco::rebuild_point {block inst_name pin} {
  variable layout_inst
  if {$inst_name eq ""} {
    set bterm [$block findBTerm $pin]
    set net [$bterm getNet]
    set iterm ""
  } else {
    set iterm [$layout_inst($inst_name) findITerm $pin]
    set net [$iterm getNet]
  }
  while {$net ne "NULL"} {
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL" || [role [[$driver getInst] getMaster]] ne "buffer"} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
    set net [$iterm getNet]
  }
  return $iterm
}

proc eco::rebuild_input {block inst_name pin net reach} {
  variable layout_inst
  if {$inst_name ne "" && ![info exists layout_inst($inst_name)]} {
    error "$inst_name is in the new netlist but not in the layout"
  }
  set iterm [rebuild_point $block $inst_name $pin]
  if {$iterm eq ""} {
    # an output port driven straight by logic: the port moves to the new net
    set bterm [$block findBTerm $pin]
    set place [net_place [$bterm getNet]]
    set target [layout_net_for $net $place $reach 1]
    touch [$bterm getNet]
    $bterm disconnect
    $bterm connect $target
    touch $target
    return
  }
  set target [layout_net_for $net [center [$iterm getInst]] $reach 1]
  connect $iterm $target
}

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------

# Cells whose outputs drive nothing after the edits are removed, and so on
# back through their inputs. Registers, macros, clock gates, ties and cells
# kept from repair (dont_touch, the spares) stay.
proc eco::sweep {block} {
  variable touched
  set pending [lsort -unique $touched]
  while {[llength $pending] > 0} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [input_count $net] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[role [$inst getMaster]] ni {logic buffer inverter} || [$inst isDoNotTouch]} {
      continue
    }
    # a cell with a second output still in use stays
    set in_use 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [input_count [$iterm getNet]] > 0} {
        set in_use 1
      }
    }
    if {$in_use} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        lappend pending [[$iterm getNet] getName]
      }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
  }
}

# Cell inputs and ports that a net drives
proc eco::input_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# -----------------------------------------------------------------------------
# Placement and wires
# -----------------------------------------------------------------------------

# New and resized cells are legalised; every other cell is LOCKED meanwhile
# and gets its own status back after, so that none of them moves.
proc eco::legalise {block movable} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $movable} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED}} {
      lappend statuses $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# Wires of every touched net go, and the nets of cells that moved.
proc eco::clear_wires {block} {
  variable touched
  set count 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# -----------------------------------------------------------------------------
# Counts against the base
# -----------------------------------------------------------------------------

# Master and place of every cell but fill and taps, by name
proc eco::snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[role [$inst getMaster]] eq "physical"} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Cells added, removed, resized and moved from one snapshot to another, each
# a list of names, as a dict.
proc eco::differences {before after} {
  set result [dict create added {} removed {} resized {} moved {}]
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      dict lappend result added $name
      continue
    }
    lassign [dict get $before $name] master x y
    lassign $entry new_master new_x new_y
    if {$master ne $new_master} {
      dict lappend result resized $name
    }
    if {$x != $new_x || $y != $new_y} {
      dict lappend result moved $name
    }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      dict lappend result removed $name
    }
  }
  return $result
}

# Nets of cells that changed since a snapshot, for the router
proc eco::touch_changed {block before} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[role [$inst getMaster]] eq "physical"} {
      continue
    }
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y
      if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        touch [$iterm getNet]
      }
    }
  }
}

# Worst slack of each scene, in ns
proc eco::slack_lines {} {
  set lines {}
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    lappend lines [format "  %-9s setup %7.3f  hold %7.3f  tns %8.3f" $scene \
      [expr {[worst_slack -max -scene $scene] / 1000.0}] \
      [expr {[worst_slack -min -scene $scene] / 1000.0}] \
      [expr {[total_negative_slack -max -scene $scene] / 1000.0}]]
  }
  return $lines
}

proc eco::timing_met {} {
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
      return 0
    }
  }
  return 1
}

# -----------------------------------------------------------------------------
# Stage report
# -----------------------------------------------------------------------------

# Chain lengths, chain 0 first, as scan_reorder.tcl walks them
proc eco::chain_lengths {block} {
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend lengths [llength [chain_flops $block $chain]]
  }
  return $lengths
}

# Counts, route, slack and the edit, appended to the stage's report; the
# chain lengths go to eco_chains.txt for the flush test.
proc eco::report_stage {report block final limits violations m7_status m7_log base_chains} {
  variable used_spares
  variable log
  variable new_registers
  set chains [chain_lengths $block]
  lassign $limits most_added most_moved
  puts $report ""
  puts $report "cells_added        [llength [dict get $final added]] (limit $most_added)"
  puts $report "cells_moved        [llength [dict get $final moved]] (limit $most_moved)"
  puts $report "cells_removed      [llength [dict get $final removed]]"
  puts $report "cells_resized      [llength [dict get $final resized]]"
  puts $report "spares_used        [llength $used_spares]"
  puts $report "scan_chains        [join $chains { }] flops (base [join $base_chains { }])"
  puts $report ""
  puts $report "detailed route"
  puts $report "  violations       $violations"
  puts $report "  wiring faults    [check_wiring]"
  puts $report "  M7 reservation   [expr {$m7_status == 0 ? "kept" : "broken"}] (scripts/check_m7.tcl, $m7_log)"
  puts $report ""
  puts $report "worst slack, ns (extracted)"
  puts $report [join [slack_lines] "\n"]
  puts $report ""
  puts $report "new registers"
  foreach name $new_registers {
    puts $report "  $name"
  }
  puts $report ""
  puts $report "edit log"
  puts $report [join $log "\n"]
  puts $report ""
  puts $report "cells added"
  puts $report [join [lsort [dict get $final added]] "\n"]
  puts $report ""
  puts $report "cells removed"
  puts $report [join [lsort [dict get $final removed]] "\n"]

  set chain_file [open [file join $::report_dir eco_chains.txt] w]
  puts $chain_file [join $chains " "]
  close $chain_file
}

# -----------------------------------------------------------------------------
# Steps of a stage
# -----------------------------------------------------------------------------

# New registers added, inputs of the change rebuilt, dead logic swept, then
# every input checked against the patched netlist by simulation. 'recipe',
# if given, is a command of the ECO's stage that builds some inputs its own
# way and returns them as INST/PIN; the rest come from the new netlist.
# Returns the inputs that differ.
proc eco::edit {block changes new_registers reach recipe} {
  foreach name $new_registers {
    add_register $block $name [register_place $block $name] $reach
  }
  set handled {}
  if {$recipe ne ""} {
    set handled [uplevel #0 [list $recipe $block $reach]]
  }
  foreach change $changes {
    lassign $change inst pin
    if {"$inst/$pin" ni $handled} {
      rebuild_input $block {*}$change $reach
    }
  }
  sweep $block
  return [verify $block {scan_out*} 7]
}

# A repair that would take the cell counts against the base past the
# limits is undone. 'body' runs in the caller's frame; returns 1 if kept.
proc eco::within_limits {block base_cells limits report what body} {
  lassign $limits most_added most_moved
  begin_trial
  uplevel 1 $body
  set trial [differences $base_cells [snapshot $block]]
  set added [llength [dict get $trial added]]
  set moved [llength [dict get $trial moved]]
  if {$added > $most_added || $moved > $most_moved} {
    end_trial -undo
    puts $report "$what undone: it took the ECO to $added cells added, $moved moved"
    return 0
  }
  end_trial -keep
  puts $report "$what kept: $added cells added, $moved moved"
  return 1
}

# Misses of the stage: cell counts over the limits, routing violations, a
# broken M7 reservation. Prints each and returns their count.
proc eco::stage_misses {final limits violations drc_file m7_status m7_log} {
  lassign $limits most_added most_moved
  set misses 0
  if {[llength [dict get $final added]] > $most_added} {
    puts "Error: [llength [dict get $final added]] cells added, over $most_added"
    incr misses
  }
  if {[llength [dict get $final moved]] > $most_moved} {
    puts "Error: [llength [dict get $final moved]] cells moved, over $most_moved"
    incr misses
  }
  if {$violations > 0} {
    puts "Error: $violations routing violations are left, see $drc_file"
    incr misses
  }
  if {$m7_status != 0} {
    puts "Error: the M7 reservation or the routing layers are broken, see $m7_log"
    incr misses
  }
  return $misses
}

# -----------------------------------------------------------------------------
# The stage
# -----------------------------------------------------------------------------

# Spares within 20 um of where a cell is wanted, about two island pitches
# beside the banks' claims; one further off costs more wire than a new cell
# costs area.
set eco::spare_reach_um 20.0

# Limits of the requirements for each ECO: cells added, cells moved
set eco::limits {300 1000}

# The whole stage on the base database that is loaded: change, edit,
# repair, detailed route, route.odb and route.def, reports. A miss ends the
# run with exit 1. 'changed_registers' names the registers that the patch
# may change; 'recipe' is as for eco::edit.
proc eco::run_stage {changed_registers {recipe ""}} {
  global build_dir report_dir project_dir platform_dir thread_count netlist_file
  variable limits
  variable spare_reach_um
  variable proof_folder
  variable candidates
  variable proven
  variable added
  set block [ord::get_db_block]
  set spare_reach [ord::microns_to_dbu $spare_reach_um]

  set report_file [file join $report_dir eco.rpt]
  set report [open $report_file w]

  # Change

  # The base's synthesized netlist against the patched RTL's
  read_netlist base $::env(BASE_NETLIST)
  read_netlist new $netlist_file
  index_layout $block
  set spare_counts [find_spares $block]

  set proof_folder [file join $report_dir eco_proofs]
  file mkdir $proof_folder
  lassign [changes $block {scan_out*} $changed_registers] changes new_registers outside
  puts $report "inputs compared    $candidates (structure unlike the base netlist's)"
  puts $report "proven unchanged   $proven (named registers, by SAT sweeping)"
  puts $report "changed inputs     [llength $changes]"
  puts $report "new registers      [llength $new_registers]"
  puts $report "spares in base     $spare_counts"
  if {[llength $outside] > 0} {
    puts $report "changes outside the named registers"
    puts $report "  [join $outside "\n  "]"
    close $report
    puts "Error: [llength $outside] inputs change outside the registers that the stage names, see $report_file"
    exit 1
  }
  if {[llength $changes] == 0} {
    close $report
    puts "Error: the patched netlist changes nothing"
    exit 1
  }

  set base_cells [snapshot $block]
  set base_chains [chain_lengths $block]

  # Edit

  # The router follows every change from here to -end_incremental.
  global_route -start_incremental
  index_structures $block

  set differ [edit $block $changes $new_registers $spare_reach $recipe]
  puts $report "inputs that differ [llength $differ] (random simulation after the edit)"
  if {[llength $differ] > 0} {
    puts $report "  [join [lrange $differ 0 19] "\n  "]"
    close $report
    puts "Error: [llength $differ] inputs differ from the patched netlist, see $report_file"
    exit 1
  }

  # New cells only; every other cell is LOCKED meanwhile.
  legalise $block $added
  touch_changed $block $base_cells
  puts $report "wires cleared      [clear_wires $block] (nets routed again)"
  global_route -end_incremental

  set edited_cells [snapshot $block]
  estimate_parasitics -global_routing
  puts $report ""
  puts $report "worst slack, ns (after the edit, global routes)"
  puts $report [join [slack_lines] "\n"]

  # Repair

  # Setup and hold as the route stage repairs them, inside the ECO's limits:
  # a repair that would take the cell counts past them is undone. Setup repair
  # changes a few cells at a time and moves none, and places nothing again: in
  # full, it resized 2,322 cells for a 35 ps miss of a stand-in edit.
  if {![timing_met]} {
    within_limits $block $base_cells $limits $report "repair on global routes" {
      global_route -start_incremental
      set_opt_config -keep_reset_gates 1
      repair_design
      repair_timing -setup -few_cells -skip_cell_moves -skip_placing_again
      repair_timing -hold -hold_margin 5 -hold_missed_only
      set repaired [differences $edited_cells [snapshot $block]]
      legalise $block [concat [dict get $repaired added] [dict get $repaired resized]]
      touch_changed $block $edited_cells
      clear_wires $block
      global_route -end_incremental
    }
    estimate_parasitics -global_routing
    puts $report ""
    puts $report "worst slack, ns (after repair, global routes)"
    puts $report [join [slack_lines] "\n"]
  }

  # Detailed route

  # Nets without wires are routed; the rest keep theirs.
  set drc_file [file join $report_dir eco_drc.rpt]
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $drc_file \
    -verbose 1
  set violations [finish_route]

  # Repair on extracted parasitics as the route stage ends, inside the limits
  set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
  extract_parasitics -for_timing
  puts $report ""
  puts $report "worst slack, ns (after the detailed route, extracted)"
  puts $report [join [slack_lines] "\n"]
  if {![timing_met]} {
    set routed_violations $violations
    set kept [within_limits $block $base_cells $limits $report "repair on extracted wires" {
      repair_routed_timing -hold_margin 2 -hold_args {-hold_missed_only} \
        -repair_args {-few_cells -skip_cell_moves -skip_placing_again}
      set violations [finish_route]
    }]
    if {!$kept} {
      set violations $routed_violations
    }
    extract_parasitics -for_timing
  }

  write_db [file join $build_dir route.odb]
  write_def [file join $build_dir route.def]

  set m7_log [file join $report_dir eco_check_m7.log]
  set m7_status [catch {
    exec env DEF=[file join $build_dir route.def] openroad -no_init -exit \
      [file join $project_dir scripts check_m7.tcl] > $m7_log 2>@1
  }]

  # Reports

  set final [differences $base_cells [snapshot $block]]
  report_stage $report $block $final $limits \
    $violations $m7_status $m7_log $base_chains
  close $report

  report_checks -path_delay max -scenes func_ss -digits 1 > [file join $report_dir eco_paths.rpt]
  report_checks -path_delay min -scenes func_ff -digits 1 >> [file join $report_dir eco_paths.rpt]

  # Stage checks

  if {[stage_misses $final $limits $violations $drc_file $m7_status $m7_log] > 0} {
    exit 1
  }
}
