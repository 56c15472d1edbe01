# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location
# -----------------------------------------------------------------------------

# The flops are cut into 'chain_count' stripes of equal count, west to east;
# stripe i is chain i, from scan_in[i] to scan_out[i] on the south edge. A
# chain runs north through the west half of its stripe and back south through
# the east half. Each SI takes the previous flop's QN, so the chains invert.

# Net on a pin, made if the pin has none.
proc net_of_pin {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A flop whose D comes from an input port, directly or through one buffer or
# inverter, is the first stage behind that port. A chain does not end on one.
proc first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$driver getName]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"
              && [llength [[$input getNet] getBTerms]] > 0} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Removes what drove a scan output before stitching (the RTL ties the
# outputs low): each driver whose outputs drive nothing is taken out, then
# the drivers of its inputs, unless they still drive something else.
proc remove_unloaded_drivers {block net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach driver $drivers {
      if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Stitches the chains and returns a list of {chain length first last}.
proc stitch_scan_chains {block chain_count} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                          [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]

  set summary {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first  [expr {$chain * $total / $chain_count}]
    set last   [expr {($chain + 1) * $total / $chain_count - 1}]
    set stripe [lrange $flops $first $last]
    set half   [expr {[llength $stripe] / 2}]
    set west   [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set east   [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    set order  [lmap entry [concat $west $east] {lindex $entry 2}]

    # Move a first-stage flop away from the chain's end
    set end [expr {[llength $order] - 1}]
    for {set position $end} {$position > 0 && [first_stage [lindex $order $end]]} {incr position -1} {
      set swap [lindex $order [expr {$position - 1}]]
      lset order [expr {$position - 1}] [lindex $order $end]
      lset order $end $swap
    }

    # scan_in[i] -> SI ... QN -> SI ... QN -> scan_out[i]
    set input_term [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input_term connect $previous
    }
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [net_of_pin $block [$flop findITerm QN]]
    }

    set output_term [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output_term getNet]
    if {$tied ne "NULL"} {
      $output_term disconnect
      remove_unloaded_drivers $block $tied
    }
    $output_term connect $previous

    lappend summary [list $chain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  return $summary
}
