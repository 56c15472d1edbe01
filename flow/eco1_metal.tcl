# -----------------------------------------------------------------------------
# eco1_metal.tcl : ECO 1 in metal only, on the base's spare cells
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco.tcl]
source [file join $project_dir scripts scan_reorder.tcl]
set_thread_count $thread_count

# A metal-only revision: the base layers stay as they are. No cell is added,
# removed, moved, resized or given another master; only the inputs and
# outputs of spare cells, the D pins of the changed registers and the wires
# of M1 to M7 change. Spare flops keep their names and act as the new
# registers; the proofs and simulation of eco.tcl take them by the new
# netlist's names through an alias.
set eco::prefix eco1m
set changed_registers {
  {g_bank[*].u_dbank.claim$*}
}

# -----------------------------------------------------------------------------
# Reach of the spares
# -----------------------------------------------------------------------------

# The claim path and the age logic behind the late d0 stay within the ten
# islands beside the claims, all within 11 um of every claim flop. The wait
# without age 3 arrives about 200 ps before d0 and may take islands up to
# 60 um away (islands 42, 43 and 49). Age 3, fed by the age flops alone,
# arrives 600 ps before d0 and may take islands up to 80 um away (islands 8,
# 38 and 44 besides).
set near_reach_um  20.0
set early_reach_um 60.0
set far_reach_um   80.0

# Options come in order of preference: each later option, and each inverter
# that an option needs, counts as this much further away. A spare kind that
# serves another function better is then left to it, unless the preferred
# one lies far.
set option_cost_um 5.0

# -----------------------------------------------------------------------------
# Spare flops by the new netlist's names
# -----------------------------------------------------------------------------

namespace eval eco {
  variable aliases [dict create]
}

rename eco::bound_key eco::bound_key_by_name
proc eco::bound_key {role inst_name output} {
  variable aliases
  if {$role eq "flop" && [dict exists $aliases $inst_name]} {
    set inst_name [dict get $aliases $inst_name]
  }
  return [bound_key_by_name $role $inst_name $output]
}

# -----------------------------------------------------------------------------
# Spare allocation
# -----------------------------------------------------------------------------

# Each use of a spare: {bank purpose spare kind distance_um}
set assignments {}

proc island_of {inst} {
  regexp {^spare_island([0-9]+)_} [$inst getName] -> index
  return $index
}

proc low_net {inst} {
  set block [ord::get_db_block]
  return [$block findNet "spare_island[island_of $inst]_low"]
}

proc distance_um {inst place} {
  return [ord::dbu_to_microns [eco::distance [eco::center $inst] $place]]
}

# Complement of a net, one inverter per net, built on the nearest free spare
# that can invert (an inverter, or a NAND2 or NOR2 with both inputs joined).
proc complement {bank net place reach} {
  global complements
  if {[info exists complements($net)]} {
    return $complements($net)
  }
  set inverse [spare_gate $bank "inverse of [$net getName]" $place $reach [list \
    [list INV   [list A $net]] \
    [list NAND2 [list A $net B $net]] \
    [list NOR2  [list A $net B $net]]]]
  set complements($net) $inverse
  set complements($inverse) $net
  return $inverse
}

# A gate on the nearest free spare among 'options', each {KIND PINS}. PINS
# gives each input a net, 'low' (the island's tie) or {not NET}, which an
# inverter makes. The output drives 'output' if given, else a new net.
# Returns the output net.
proc spare_gate {bank purpose place reach options {output ""}} {
  global assignments option_cost_um
  set best ""
  set best_cost ""
  set rank 0
  foreach option $options {
    incr rank
    lassign $option kind pins
    set spare [eco::free_spare $kind $place $reach]
    if {$spare eq ""} {
      continue
    }
    set inverters [llength [lsort -unique [lmap {pin value} $pins {
      if {[lindex $value 0] ne "not"} continue
      set value
    }]]]
    set cost [expr {[distance_um $spare $place] + ($rank - 1 + $inverters) * $option_cost_um}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $spare $kind $pins]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free spare of [lsort -unique [lmap option $options {lindex $option 0}]] within [ord::dbu_to_microns $reach] um for $purpose of bank $bank"
  }
  lassign $best spare kind pins

  # Inputs that need an inverter are built first, since they take spares too.
  set inputs {}
  foreach {pin value} $pins {
    if {[lindex $value 0] eq "not"} {
      set value [complement $bank [lindex $value 1] $place $reach]
    }
    lappend inputs $pin $value
  }

  eco::take_spare $spare
  foreach {pin value} $inputs {
    eco::connect [$spare findITerm $pin] [expr {$value eq "low" ? [low_net $spare] : $value}]
  }
  set result [expr {$output eq "" ? [eco::new_net] : $output}]
  eco::connect [$spare getFirstOutput] $result
  $spare setDoNotTouch 1
  lappend assignments [list $bank $purpose [$spare getName] $kind [format %.1f [distance_um $spare $place]]]
  eco::note "spare [$spare getName] ($kind) for $purpose of bank $bank"
  return $result
}

# A free spare flop near the claim acts as a new register: its D pin leaves
# the island's tie, and its name stays. It is a sink of core_clk and a link
# of its scan chain already.
proc spare_register {bank name place reach} {
  global assignments
  set spare [eco::free_spare flop $place $reach]
  if {$spare eq ""} {
    error "no free spare flop within [ord::dbu_to_microns $reach] um of the claim of bank $bank"
  }
  dict set eco::spares flop [lsearch -all -inline -not -exact [dict get $eco::spares flop] $spare]
  eco::touch [[$spare findITerm D] getNet]
  [$spare findITerm D] disconnect
  dict set eco::aliases [$spare getName] $name
  set eco::layout_inst($name) $spare
  lappend eco::used_spares [$spare getName]
  lappend assignments [list $bank "register $name" [$spare getName] flop [format %.1f [distance_um $spare $place]]]
  eco::note "spare flop [$spare getName] acts as $name"
  return $spare
}

# -----------------------------------------------------------------------------
# Inventory
# -----------------------------------------------------------------------------

# Region of an island: the unit that most of the 12 registers nearest to it
# belong to (the first part of their names).
proc island_regions {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[eco::role [$inst getMaster]] eq "flop" && ![string match spare_* [$inst getName]]} {
      lappend registers [list [eco::center $inst] [lindex [split [eco::plain [$inst getName]] .] 0]]
    }
  }
  set regions [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_island([0-9]+)_tie$} [$inst getName] -> index]} {
      continue
    }
    set place [eco::center $inst]
    set ranked [lsort -integer -index 0 [lmap register $registers {
      list [eco::distance $place [lindex $register 0]] [regsub {\[[0-9]+\]$} [lindex $register 1] {[*]}]
    }]]
    set votes [dict create]
    foreach entry [lrange $ranked 0 11] {
      dict incr votes [lindex $entry 1]
    }
    set unit [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    dict set regions $index $unit
  }
  return $regions
}

# Free spares by region and kind, as lines of a table
proc inventory {block regions} {
  set counts [dict create]
  dict for {kind insts} $eco::spares {
    foreach inst $insts {
      if {$kind ne "flop"} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          continue
        }
      }
      dict incr counts "[dict get $regions [island_of $inst]] $kind"
    }
  }
  set kinds {flop NAND2 NOR2 AOI22 AO22 INV}
  set lines [list [format "  %-16s %s" region [join [lmap kind $kinds {format %6s $kind}] ""]]]
  foreach region [lsort -unique [dict values $regions]] {
    set row [format "  %-16s" $region]
    foreach kind $kinds {
      append row [format %6d [expr {[dict exists $counts "$region $kind"] ? [dict get $counts "$region $kind"] : 0}]]
    }
    lappend lines $row
  }
  return $lines
}

# Every cell with its master, place and orientation, fill and taps too
proc layer_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# -----------------------------------------------------------------------------
# Fill priority, bank by bank
# -----------------------------------------------------------------------------

# The claim takes its old next state d0 or a waiting request whose age is 3;
# the age counts while the request waits without a claim (wait = ~rst &
# wr_req & ~claim, found in d0's cone by proof). With the age flops' QN
# outputs q = ~a and nd0 = ~d0:
#   old      = a1 & a0                  NOR2 (q1, q0)
#   claim.D  = d0 | wait & old          AO22
#   waiting  = wait & ~old              NOR2 (~wait, old)
#   no_fill  = ~(waiting & nd0)         NAND2
#   age[0].D = ~no_fill & q0            NOR2 (no_fill, ~q0)
#   age[1].D = ~(no_fill | q1 & q0)     AOI22
# nd0 arrives last, about 1,160 ps after the edge at SS: it passes at most
# two gates on its way to a flop.

# Nets of d0's cone through logic, breadth first, 'depth' levels
proc cone {net depth} {
  set found {}
  set level [list $net]
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach current $level {
      set driver [$current getFirstOutput]
      if {$driver eq "NULL" || [eco::role [[$driver getInst] getMaster]] ni {logic buffer inverter}} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && $input ni $found} {
          lappend found $input
          lappend next $input
        }
      }
    }
    set level $next
  }
  return $found
}

# Nets of one bank: d0, nd0, wait and its complement, the age flops' QN
proc bank_nets {block name ages} {
  set claim_input [eco::rebuild_point $block $name D]
  set d0 [$claim_input getNet]
  lassign [lmap age $ages {[$eco::layout_inst($age) findITerm QN] getNet}] q0 q1
  set old [list and [list not [list net $q1]] [list not [list net $q0]]]
  set claim_next [dict get $eco::new_pins($name) D]

  # wait, or its complement, by proof among d0's cone
  set trials {}
  set pairs {}
  foreach candidate [cone $d0 3] {
    foreach polarity {plain not} {
      set term [expr {$polarity eq "not" ? [list not [list net $candidate]] : [list net $candidate]}]
      lappend trials [list $polarity $candidate]
      lappend pairs [list $claim_next [list expr [list or [list net $d0] [list and $term $old]]]]
    }
  }
  set wait ""
  set not_wait ""
  foreach trial $trials proven [eco::prove_pairs $pairs] {
    lassign $trial polarity candidate
    if {$proven && $polarity eq "plain" && $wait eq ""} {
      set wait $candidate
    }
    if {$proven && $polarity eq "not" && $not_wait eq ""} {
      set not_wait $candidate
    }
  }
  if {$wait eq "" && $not_wait eq ""} {
    error "no wait net in the claim cone of $name"
  }

  # nd0: the input of d0's inverter where there is one
  set nd0 ""
  set driver [$d0 getFirstOutput]
  if {$driver ne "NULL" && [eco::role [[$driver getInst] getMaster]] eq "inverter"} {
    set nd0 [[[$driver getInst] findITerm A] getNet]
  }
  return [dict create claim_input $claim_input d0 $d0 nd0 $nd0 wait $wait not_wait $not_wait q0 $q0 q1 $q1]
}

# -----------------------------------------------------------------------------
# Load and compare
# -----------------------------------------------------------------------------

read_kit_scenes
read_db $::env(BASE_ODB)
read_constraints_scenes
reread_constraints_scenes
set block [ord::get_db_block]
set near_reach  [ord::microns_to_dbu $near_reach_um]
set early_reach [ord::microns_to_dbu $early_reach_um]
set far_reach   [ord::microns_to_dbu $far_reach_um]

set report_file [file join $report_dir eco.rpt]
set report [open $report_file w]

eco::read_netlist base $::env(BASE_NETLIST)
eco::read_netlist new $netlist_file
eco::index_layout $block
set spare_counts [eco::find_spares $block]
set regions [island_regions $block]
set inventory_before [inventory $block $regions]

set eco::proof_folder [file join $report_dir eco_proofs]
file mkdir $eco::proof_folder
lassign [eco::changes $block {scan_out*} $changed_registers] changes new_registers outside
puts $report "inputs compared    $eco::candidates (structure unlike the base netlist's)"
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

set base_layers [layer_snapshot $block]
set base_cells [eco::snapshot $block]
set base_chains [eco::chain_lengths $block]

# -----------------------------------------------------------------------------
# Edit
# -----------------------------------------------------------------------------

# The router follows every change from here to -end_incremental.
global_route -start_incremental

# Registers: two spare flops beside each claim
set banks {}
foreach name [lsort [array names eco::layout_inst {g_bank*claim$*}]] {
  if {![eco::matches {g_bank[*].u_dbank.claim$*} $name]} {
    continue
  }
  regexp {^g_bank\[([0-9]+)\]} $name -> bank
  set place [eco::center $eco::layout_inst($name)]
  set ages {}
  foreach bit {0 1} {
    set age [lsearch -inline -glob $new_registers [eco::escaped "g_bank\[$bank\].u_dbank.fill_age\[$bit\]"]*]
    if {$age eq ""} {
      error "the patched netlist has no fill_age\[$bit\] in bank $bank"
    }
    spare_register $bank $age $place $near_reach
    lappend ages $age
  }
  lappend banks [list $bank $name $ages $place]
}
if {[llength $banks] * 2 != [llength $new_registers]} {
  error "[llength $new_registers] new registers for [llength $banks] banks"
}

# The spare flops now stand for the new registers: structures and words are
# taken again.
array unset eco::layout_id
array unset eco::layout_nets
array unset eco::layout_word

# Nets of each bank, and one net for each gate output that a later step
# builds, so that the gates on the late nets take the nearest spares first.
foreach entry $banks {
  lassign $entry bank name ages place
  set nets($bank) [bank_nets $block $name $ages]
  set found {}
  foreach key {d0 nd0 wait not_wait} {
    set net [dict get $nets($bank) $key]
    lappend found "$key [expr {$net eq "" ? "none" : [$net getName]}]"
  }
  eco::note "bank $bank: [join $found {, }]"
  foreach net {old waiting} {
    dict set nets($bank) $net [eco::new_net]
  }
}

# Late nets: claim, no fill, ages, beside the claims. Each function is built
# for every bank before the next, the one with a single spare kind first, so
# that no bank is left without the kind it needs.
foreach entry $banks {
  lassign $entry bank name ages place
  if {[dict get $nets($bank) nd0] eq ""} {
    dict set nets($bank) nd0 [complement $bank [dict get $nets($bank) d0] $place $near_reach]
  }
  if {[dict get $nets($bank) wait] eq ""} {
    dict set nets($bank) wait [complement $bank [dict get $nets($bank) not_wait] $place $early_reach]
  }
  dict set nets($bank) no_fill [eco::new_net]
}

foreach entry $banks {
  lassign $entry bank name ages place
  lassign [lmap key {no_fill q0 q1} {dict get $nets($bank) $key}] no_fill q0 q1
  set age1 [spare_gate $bank "age bit 1" $place $near_reach [list \
    [list AOI22 [list A1 $no_fill A2 $no_fill B1 $q1 B2 $q0]]]]
  eco::connect [$eco::layout_inst([lindex $ages 1]) findITerm D] $age1
}

foreach entry $banks {
  lassign $entry bank name ages place
  lassign [lmap key {d0 wait old} {dict get $nets($bank) $key}] d0 wait old
  set claim_next [spare_gate $bank "claim" $place $near_reach [list \
    [list AO22 [list A1 $wait A2 $old B1 $d0 B2 $d0]]]]
  eco::connect [dict get $nets($bank) claim_input] $claim_next
}

foreach entry $banks {
  lassign $entry bank name ages place
  lassign [lmap key {nd0 waiting no_fill} {dict get $nets($bank) $key}] nd0 waiting no_fill
  spare_gate $bank "no fill this cycle" $place $near_reach [list \
    [list NAND2 [list A $waiting B $nd0]] \
    [list AOI22 [list A1 $waiting A2 $nd0 B1 low B2 low]]] $no_fill
}

foreach entry $banks {
  lassign $entry bank name ages place
  lassign [lmap key {no_fill q0} {dict get $nets($bank) $key}] no_fill q0
  set age0 [spare_gate $bank "age bit 0" $place $near_reach [list \
    [list NOR2  [list A $no_fill B [list not $q0]]] \
    [list AOI22 [list A1 $no_fill A2 $no_fill B1 [list not $q0] B2 [list not $q0]]]]]
  eco::connect [$eco::layout_inst([lindex $ages 0]) findITerm D] $age0
}

# Early nets, from what is left: the wait without age 3 first, since its
# wait input arrives up to 960 ps after the edge at SS, then age 3, which
# only the age flops feed and which may stand furthest off.
foreach entry $banks {
  lassign $entry bank name ages place
  lassign [lmap key {old wait not_wait waiting} {dict get $nets($bank) $key}] old wait not_wait waiting
  if {$not_wait eq ""} {
    set not_wait [list not $wait]
  }
  spare_gate $bank "wait without age 3" $place $early_reach [list \
    [list NOR2  [list A $not_wait B $old]] \
    [list AOI22 [list A1 $not_wait A2 $not_wait B1 $old B2 $old]] \
    [list AO22  [list A1 $wait A2 [list not $old] B1 low B2 low]]] $waiting
}
foreach entry $banks {
  lassign $entry bank name ages place
  lassign [lmap key {q0 q1 old} {dict get $nets($bank) $key}] q0 q1 old
  spare_gate $bank "age 3" $place $far_reach [list \
    [list NOR2  [list A $q0 B $q1]] \
    [list AOI22 [list A1 $q0 A2 $q0 B1 $q1 B2 $q1]] \
    [list AO22  [list A1 [list not $q0] A2 [list not $q1] B1 low B2 low]]] $old
}

# Each changed register's D against the patched netlist, by proof
set pairs {}
foreach entry $banks {
  lassign $entry bank name ages place
  foreach register [concat [list $name] $ages] {
    set built [[eco::rebuild_point $block $register D] getNet]
    lappend pairs [list [dict get $eco::new_pins($register) D] $built]
  }
}
set proven [eco::prove_pairs $pairs]
puts $report "registers proven   [llength [lsearch -all $proven 1]] of [llength $pairs] (claims and ages, by SAT sweeping)"
if {0 in $proven} {
  close $report
  puts "Error: a rebuilt register input is not proven equal to the patched netlist's, see $report_file"
  exit 1
}

# Every input of the new netlist against the layout, on fresh random words
set differ [eco::verify $block {scan_out*} 7]
puts $report "inputs that differ [llength $differ] (random simulation after the edit)"
if {[llength $differ] > 0} {
  puts $report "  [join [lrange $differ 0 19] "\n  "]"
  close $report
  puts "Error: [llength $differ] inputs differ from the patched netlist, see $report_file"
  exit 1
}

puts $report "wires cleared      [eco::clear_wires $block] (nets routed again)"
global_route -end_incremental

estimate_parasitics -global_routing
puts $report ""
puts $report "worst slack, ns (after the edit, global routes)"
puts $report [join [eco::slack_lines] "\n"]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# Nets without wires are routed; the rest keep theirs.
set drc_file [file join $report_dir eco_drc.rpt]
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $drc_file \
  -verbose 1
set violations [finish_route]

set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing

write_db [file join $build_dir route.odb]
write_def [file join $build_dir route.def]

set m7_log [file join $report_dir eco_check_m7.log]
set m7_status [catch {
  exec env DEF=[file join $build_dir route.def] openroad -no_init -exit \
    [file join $project_dir scripts check_m7.tcl] > $m7_log 2>@1
}]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Slack at the D pins of the changed registers, worst over the scenes
set register_slacks {}
foreach entry $banks {
  lassign $entry bank name ages place
  foreach register [concat [list $name] $ages] {
    set pin [get_pins "[eco::escaped [eco::plain [$eco::layout_inst($register) getName]]]/D"]
    lappend register_slacks [format "  %-44s setup %6.1f  hold %6.1f" $register \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}

set final [eco::differences $base_cells [eco::snapshot $block]]
eco::report_stage $report $block $final {0 0} $violations $m7_status $m7_log $base_chains

# Base layers: every cell, taps included, against the base
set layer_changes {}
set after [layer_snapshot $block]
dict for {name entry} $base_layers {
  if {![dict exists $after $name]} {
    lappend layer_changes "$name removed"
  } elseif {[dict get $after $name] ne $entry} {
    lappend layer_changes "$name [dict get $after $name] was $entry"
  }
}
dict for {name entry} $after {
  if {![dict exists $base_layers $name]} {
    lappend layer_changes "$name added"
  }
}
puts $report ""
puts $report "base layers        [expr {[llength $layer_changes] == 0 ? "unchanged" : "[llength $layer_changes] cells differ"}] ([dict size $after] cells, taps included)"
foreach line [lrange $layer_changes 0 19] {
  puts $report "  $line"
}

puts $report ""
puts $report "slack at the changed registers' D pins, ps (extracted, worst scene)"
puts $report [join $register_slacks "\n"]

puts $report ""
puts $report "spares used, by bank (distance from the bank's claim flop, um)"
puts $report [format "  %-4s %-42s %-26s %-6s %s" bank purpose spare kind distance]
foreach entry [lsort -integer -index 0 $assignments] {
  lassign $entry bank purpose spare kind distance
  puts $report [format "  %-4s %-42s %-26s %-6s %6s" $bank [string range $purpose 0 41] $spare $kind $distance]
}
set used_kinds [dict create]
foreach entry $assignments {
  dict incr used_kinds [lindex $entry 3]
}
puts $report "  by kind: [join [lmap {kind count} [lsort -stride 2 -index 0 $used_kinds] {list $kind $count}] {, }]"

puts $report ""
puts $report "free spares by region, before"
puts $report [join $inventory_before "\n"]
puts $report ""
puts $report "free spares by region, after"
puts $report [join [inventory $block $regions] "\n"]
puts $report ""
puts $report "island regions"
foreach {index unit} [lsort -integer -stride 2 -index 0 $regions] {
  set tie [$block findInst "spare_island${index}_tie"]
  lassign [lmap value [eco::center $tie] {format %.1f [ord::dbu_to_microns $value]}] x y
  puts $report [format "  island %-3s %-16s at (%s, %s) um" $index $unit $x $y]
}
close $report

# Spare flop and the register it acts as, for the proof's copy of the final
# netlist (scripts/rename_instances.py)
set names_file [open [file join $report_dir eco_register_names.txt] w]
dict for {spare register} $eco::aliases {
  puts $names_file "$spare $register"
}
close $names_file

report_checks -path_delay max -scenes func_ss -digits 1 > [file join $report_dir eco_paths.rpt]
report_checks -path_delay min -scenes func_ff -digits 1 >> [file join $report_dir eco_paths.rpt]

# -----------------------------------------------------------------------------
# Stage checks
# -----------------------------------------------------------------------------

set misses [eco::stage_misses $final {0 0} $violations $drc_file $m7_status $m7_log]
if {[llength $layer_changes] > 0} {
  puts "Error: [llength $layer_changes] cells differ from the base layers, see $report_file"
  incr misses
}
if {[eco::chain_lengths $block] ne $base_chains} {
  puts "Error: the scan chains hold [eco::chain_lengths $block] flops, the base [join $base_chains { }]"
  incr misses
}
if {![eco::timing_met]} {
  puts "Error: setup or hold is missed on extracted wires, see $report_file"
  incr misses
}
if {$misses > 0} {
  exit 1
}
