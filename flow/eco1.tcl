# -----------------------------------------------------------------------------
# eco1.tcl : ECO 1, fill priority, on the routed base
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco.tcl]
source [file join $project_dir scripts scan_reorder.tcl]
set_thread_count $thread_count

# Registers whose next state the patch changes: the fill claim of each bank.
# Simulation and SAT sweeping find the changes; one outside these names
# stops the stage. Registers that only the patched netlist has (the fill
# age of each bank) are found by name.
set eco::prefix eco1
set changed_registers {
  {g_bank[*].u_dbank.claim$*}
}

# -----------------------------------------------------------------------------
# Claim by age
# -----------------------------------------------------------------------------

# The change as it reads, bank by bank: the claim takes its old next state
# (d0, the net into its D pin) or a waiting request whose age is 3, and the
# age counts while the request waits without a claim:
#   claim.D    = d0 | wait & a1 & a0
#   age[0].D   = wait & ~d0 & ~(a1 & a0) & ~a0
#   age[1].D   = wait & ~d0 & ~(a1 & a0) & (a1 | a0)
# with wait = ~rst & wr_req & ~claim. Wait is a net of d0's cone in the base,
# found by proof: each net of the cone, and its complement, is tried until
# claim.D is proven equal to the patched netlist's. A bank without one is
# left to the netlist copy. The flops have QN only, so q = ~a.
proc fill_priority {block reach} {
  set handled {}
  foreach name [lsort [array names eco::layout_inst]] {
    if {![eco::matches {g_bank[*].u_dbank.claim$*} $name]} {
      continue
    }
    regexp {^(.*)\.claim\$} $name -> bank
    set ages {}
    foreach bit {0 1} {
      lappend ages [lsearch -inline -glob $eco::new_registers [string map {[ \\[ ] \\]} "$bank.fill_age\[$bit\]"]*]
    }
    if {"" in $ages} {
      continue
    }
    lassign [lmap age $ages {[[set eco::layout_inst($age)] findITerm QN] getNet}] q0 q1
    set claim_input [eco::rebuild_point $block $name D]
    set d0 [$claim_input getNet]
    set claim_next [dict get $eco::new_pins($name) D]
    set old_age [list and [list not [list net $q1]] [list not [list net $q0]]]

    # Every candidate in one proof
    set trials {}
    set pairs {}
    foreach polarity {plain not} {
      foreach candidate [cone_nets $d0 8] {
        set term [expr {$polarity eq "not" ? [list not [list net $candidate]] : [list net $candidate]}]
        lappend trials [list $polarity $candidate]
        lappend pairs [list $claim_next [list expr [list or [list net $d0] [list and $term $old_age]]]]
      }
    }
    set wait ""
    foreach trial $trials proven [eco::prove_pairs $pairs] {
      if {$proven} {
        set wait $trial
        break
      }
    }
    if {$wait eq ""} {
      eco::note "no wait net in the claim cone of $name: the netlist copy builds its bank"
      continue
    }
    lassign $wait polarity wait_net
    eco::note "wait of $name: [expr {$polarity eq "not" ? "not " : ""}][$wait_net getName]"

    set place [eco::center [set eco::layout_inst($name)]]
    if {$polarity eq "not"} {
      set wait_net [gate INV INVx1_ASAP7_75t_R $place $reach "wait of $name" A $wait_net]
    }
    set old  [gate NOR2 NOR2x1_ASAP7_75t_R $place $reach "age 3 of $bank" A $q1 B $q0]
    set next [gate AO22 AO22x1_ASAP7_75t_R $place $reach "claim of $bank" A1 $wait_net A2 $old B1 $d0 B2 $d0]
    set idle [gate NOR2 NOR2x1_ASAP7_75t_R $place $reach "no claim, age under 3, of $bank" A $d0 B $old]
    set some [gate NAND2 NAND2x1_ASAP7_75t_R $place $reach "age over 0 of $bank" A $q1 B $q0]
    set age0 [gate AND3 AND3x1_ASAP7_75t_R $place $reach "age bit 0 of $bank" A $wait_net B $idle C $q0]
    set age1 [gate AND3 AND3x1_ASAP7_75t_R $place $reach "age bit 1 of $bank" A $wait_net B $idle C $some]

    eco::connect $claim_input $next
    foreach age $ages net [list $age0 $age1] {
      eco::connect [eco::rebuild_point $block $age D] $net
    }
    foreach register [concat [list $name] $ages] {
      set built [[eco::rebuild_point $block $register D] getNet]
      if {![eco::prove_pairs [list [list [dict get $eco::new_pins($register) D] $built]]]} {
        error "the recipe's $register/D is not proven equal to the patched netlist's"
      }
      lappend handled "$register/D"
    }
  }
  return $handled
}

# Output net of a new or spare cell on the given input nets
proc gate {class master place reach purpose args} {
  set cell [eco::place_cell $class $master $place $reach $purpose]
  foreach {pin net} $args {
    eco::connect [$cell findITerm $pin] $net
  }
  set output [eco::new_net]
  eco::connect [$cell getFirstOutput] $output
  eco::layout_id $output
  return $output
}

# Nets of a net's cone through logic, breadth first, up to 'depth' levels
proc cone_nets {net depth} {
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
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $found} {
          lappend found [$iterm getNet]
          lappend next [$iterm getNet]
        }
      }
    }
    set level $next
  }
  return $found
}

read_kit_scenes
read_db $::env(BASE_ODB)
read_constraints_scenes
reread_constraints_scenes

# Repair buffers need no SLVT; its share is capped at 35% of cells.
set_dont_use *_ASAP7_75t_SL

eco::run_stage $changed_registers fill_priority
