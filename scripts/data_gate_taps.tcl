# -----------------------------------------------------------------------------
# data_gate_taps.tcl : tap and size of each data bank clock gate
# -----------------------------------------------------------------------------

# Sourced by the tree stage of the low-power revision, with the tree built
# and timed on estimated wires. A bank gate adds an ICG stage to the macros'
# clock that the flops' branches do not have, and the latency of that stage
# scales differently from a buffer's between SS and FF. Each gate therefore
# takes the tap, among the branches above its nearest leaves, and the size
# that put its macro pins closest to the flops' mean at both corners.

source [file join $project_dir scripts clock_report.tcl]

set gate_scenes  {func_ss func_ff}
set gate_sizes   {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set gate_levels  {1 2 3}
set gate_leaves  4

# Midway arrival of core_clk at a pin in one scene, in ps
proc midway_arrival {pin scene} {
  set arrival [clock_arrival $pin $scene]
  if {$arrival eq ""} {
    error "no clock at [get_full_name $pin] in $scene"
  }
  lassign $arrival early late
  return [expr {($early + $late) / 2.0}]
}

proc flops_mean {scene} {
  set values {}
  foreach pin [all_registers -clock_pins] {
    if {![string match SDFH* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set arrival [clock_arrival $pin $scene]
    if {$arrival eq ""} {
      continue
    }
    lassign $arrival early late
    lappend values [expr {($early + $late) / 2.0}]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean midway arrival at a gate's macro clock pins
proc gate_macro_arrival {gate scene} {
  set values [lmap iterm [gate_macro_pins $gate] {
    midway_arrival [sta::db_to_sta_pin $iterm] $scene
  }]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Nearest ungated leaf buffers to a point, nearest first
proc nearest_leaves {leaves x y count} {
  set ranked {}
  foreach leaf $leaves {
    lassign [$leaf getAvgXY] found leaf_x leaf_y
    lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] [$leaf getInst]]
  }
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# Candidate taps of a gate: each branch net up to three levels above its
# nearest leaves, once each, with the driver pin whose arrival stands for it
proc candidate_taps {gate leaves} {
  global gate_levels gate_leaves
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  set taps [dict create]
  foreach leaf [nearest_leaves $leaves $x $y $gate_leaves] {
    foreach level $gate_levels {
      set net [branch_above $leaf $level]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [dict exists $taps [$net getName]]} {
        continue
      }
      dict set taps [$net getName] [list $net $driver]
    }
  }
  return [dict values $taps]
}

# Offset of a gate's macro pins from the flops' mean at each corner, and
# the worse of the two
proc gate_offsets {gate mean_name} {
  global gate_scenes
  upvar $mean_name mean
  return [join [lmap scene $gate_scenes {
    format "%s %+.1f ps" $scene [expr {[gate_macro_arrival $gate $scene] - $mean($scene)}]
  }] ", "]
}

proc gate_cost {gate mean_name} {
  global gate_scenes
  upvar $mean_name mean
  set cost 0.0
  foreach scene $gate_scenes {
    set cost [expr {max($cost, abs([gate_macro_arrival $gate $scene] - $mean($scene)))}]
  }
  return $cost
}

# Every tap and size of a gate with its predicted cost, best first
proc ranked_choices {gate leaves name delay_name correction_name mean_name} {
  global gate_scenes gate_sizes
  upvar $delay_name delay $correction_name correction $mean_name mean
  set entries {}
  foreach tap [candidate_taps $gate $leaves] {
    lassign $tap net driver
    foreach scene $gate_scenes {
      set tap_arrival($scene) [midway_arrival [sta::db_to_sta_pin $driver] $scene]
    }
    foreach size $gate_sizes {
      set cost 0.0
      foreach scene $gate_scenes {
        set offset [expr {$tap_arrival($scene) + $delay($name,$size,$scene) \
                          + $correction($name,$scene) - $mean($scene)}]
        set cost [expr {max($cost, abs($offset))}]
      }
      lappend entries [list $cost $net $size $driver]
    }
  }
  return [lsort -real -index 0 $entries]
}

proc apply_gate_choice {gate choice} {
  lassign $choice net size driver
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $net
  $gate swapMaster [[ord::get_db] findMaster $size]
}

proc choose_data_gate_taps {block gate_pins leaves} {
  global gate_scenes gate_sizes

  foreach scene $gate_scenes {
    set mean($scene) [flops_mean $scene]
  }
  set gates [lmap pin $gate_pins {$pin getInst}]

  # Delay from each gate's clock pin to its macro pins, for each size
  foreach size $gate_sizes {
    set master [[ord::get_db] findMaster $size]
    foreach gate $gates {
      $gate swapMaster $master
    }
    estimate_parasitics -placement
    foreach gate $gates {
      foreach scene $gate_scenes {
        set clock_pin [sta::db_to_sta_pin [$gate findITerm CLK]]
        set delay([$gate getName],$size,$scene) \
          [expr {[gate_macro_arrival $gate $scene] - [midway_arrival $clock_pin $scene]}]
      }
    }
  }

  # Candidates by predicted offset from the flops' mean; the worse corner
  # decides. The second round corrects each gate's prediction by what the
  # first measured, which holds the wire from tap to gate.
  foreach gate $gates {
    set name [$gate getName]
    set correction($name,func_ss) 0.0
    set correction($name,func_ff) 0.0
  }
  for {set round 1} {$round <= 2} {incr round} {
    foreach gate $gates {
      set name [$gate getName]
      set ranked($name) [ranked_choices $gate $leaves $name delay correction mean]
      set choice($name) [lrange [lindex $ranked($name) 0] 1 end]
      apply_gate_choice $gate $choice($name)
    }
    estimate_parasitics -placement
    foreach gate $gates {
      set name [$gate getName]
      lassign $choice($name) net size driver
      foreach scene $gate_scenes {
        set predicted [expr {[midway_arrival [sta::db_to_sta_pin $driver] $scene] + $delay($name,$size,$scene)}]
        set correction($name,$scene) [expr {[gate_macro_arrival $gate $scene] - $predicted}]
      }
      puts [format "data gate round %d: %s %s from %s, %s" $round $name $size [$net getName] \
        [gate_offsets $gate mean]]
    }
  }

  # Gates that share a tap move each other's latency, so the last round
  # tries each gate's best predicted choices one at a time, measured.
  foreach gate $gates {
    set name [$gate getName]
    set best_cost [gate_cost $gate mean]
    set best_choice $choice($name)
    foreach entry [lrange [lsort -real -index 0 [ranked_choices $gate $leaves $name delay correction mean]] 0 4] {
      set candidate [lrange $entry 1 end]
      apply_gate_choice $gate $candidate
      estimate_parasitics -placement
      set cost [gate_cost $gate mean]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_choice $candidate
      }
    }
    set choice($name) $best_choice
    apply_gate_choice $gate $best_choice
    estimate_parasitics -placement
    puts [format "data gate kept: %s %s from %s, %s" $name [lindex $best_choice 1] \
      [[lindex $best_choice 0] getName] [gate_offsets $gate mean]]
  }

  set lines {}
  foreach scene $gate_scenes {
    lappend lines [format "  flops' mean %s %.1f ps" $scene $mean($scene)]
  }
  foreach gate $gates {
    set name [$gate getName]
    lassign $choice($name) net size driver
    set fields {}
    foreach scene $gate_scenes {
      set output [midway_arrival [sta::db_to_sta_pin [$gate findITerm GCLK]] $scene]
      set pins [gate_macro_arrival $gate $scene]
      lappend fields [format "%s gate output %.1f, macro pins %.1f ps (%+.1f)" \
        $scene $output $pins [expr {$pins - $mean($scene)}]]
    }
    lappend lines [format "  %-34s %-18s from %-26s %s" $name $size [$net getName] [join $fields ", "]]
  }
  return $lines
}

# Worst setup slack at SS and hold slack at FF into each gated bank's macro
# inputs, pads counted
proc data_bank_slacks {gate_pins} {
  set lines {}
  foreach gate_pin $gate_pins {
    set gate [$gate_pin getInst]
    set inputs {}
    foreach iterm [gate_macro_pins $gate] {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "clk"} {
          lappend inputs [sta::db_to_sta_pin $pin]
        }
      }
    }
    set setup [find_timing_paths -path_delay max -scene func_ss -to $inputs -group_path_count 1]
    set hold [find_timing_paths -path_delay min -scene func_ff -to $inputs -group_path_count 1]
    lappend lines [format "  %-34s setup %+6.1f ps (func_ss)  hold %+6.1f ps (func_ff)" [$gate getName] \
      [expr {[$setup slack] * 1e12}] [expr {[$hold slack] * 1e12}]]
  }
  return $lines
}
