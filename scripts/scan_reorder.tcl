# -----------------------------------------------------------------------------
# scan_reorder.tcl : scan chains reordered by clock leaf after the tree
# -----------------------------------------------------------------------------

# Each chain keeps its flops, its ports and its inversions; only the order
# changes. Flops on one leaf net of the tree follow each other, so that a
# shift path crosses from one leaf to another once per leaf and not at every
# few flops. Groups are taken in the order of their mean place in the chain
# as stitched, so the chain still runs north and back through its stripe.
source [file join [file dirname [info script]] scan_stitch.tcl]

# Flops whose SI a net reaches, directly or through buffers and pairs of
# inverters that repair put in. Repair also takes CKINVDC cells as data
# inverters (a CKINVDCx20 in chain 5's way at the derivative's placement).
proc scan_loads {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master_name]} {
        if {!$inverted} {
          lappend found $inst
        }
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^(INV|CKINV)} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return $found
}

# Input pin of the cell nearest the last flop on the way to scan_out[i]:
# the way runs back from the port through buffers and inverters to a QN.
# It stops below a buffer whose output also feeds other cells: such a buffer
# was put in by timing repair and carries the last flop's functional loads,
# so rewiring its input would change the logic.
proc scan_out_source {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set input ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $input
    }
    if {$input ne "" && [input_count $net] > 1} {
      return $input
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $input
    }
    set input [$inst findITerm A]
    set net [$input getNet]
  }
}

# Net behind the buffers and inverters that drive a net
proc buffered_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Cell inputs and ports that a net drives
proc input_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Flops of chain i in shift order, from scan_in[i].
proc chain_flops {block chain} {
  set order {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {$flop in $order} {
      break
    }
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $order
}

# Order with neither end a spare flop and the last flop no first stage.
proc chain_ends_kept {order} {
  set first 0
  while {$first < [llength $order] - 1 && [string match spare_* [[lindex $order $first] getName]]} {
    incr first
  }
  set order [concat [lrange $order $first end] [lrange $order 0 [expr {$first - 1}]]]
  set end [expr {[llength $order] - 1}]
  set last $end
  while {$last > 0 && ([string match spare_* [[lindex $order $last] getName]] || [first_stage [lindex $order $last]])} {
    incr last -1
  }
  if {$last == $end} {
    return $order
  }
  return [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
}

# Reorders every chain and returns a list of {chain length first last leaves}.
proc reorder_scan_chains {block chain_count} {
  set summary {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [chain_flops $block $chain]
    if {[llength $order] == 0} {
      puts "Error: scan chain $chain has no flop behind scan_in\[$chain\]"
      exit 1
    }

    # Net into the first SI, and the buffer that drives scan_out[i]
    set head_net [[[lindex $order 0] findITerm SI] getNet]
    set out_input [scan_out_source $block $chain]
    if {$out_input eq "" || [buffered_source [$out_input getNet]] ne [[[lindex $order end] findITerm QN] getNet]} {
      puts "Error: scan_out\[$chain\] is not driven through buffers from the chain's last flop"
      exit 1
    }

    # Leaf groups
    set groups [dict create]
    set index 0
    foreach flop $order {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      dict lappend groups $leaf [list $index $flop]
      incr index
    }
    set ranked {}
    dict for {leaf members} $groups {
      set total 0
      foreach member $members {
        incr total [lindex $member 0]
      }
      lappend ranked [list [expr {double($total) / [llength $members]}] $members]
    }
    set new_order {}
    foreach group [lsort -real -index 0 $ranked] {
      foreach member [lindex $group 1] {
        lappend new_order [lindex $member 1]
      }
    }

    # Spare flops sit in islands on small leaves of their own, up to 50 ps
    # after the other flops; at a chain's end they would be port registers
    # that far from the mean clock arrival. They move inwards, and so does a
    # first stage behind a port from the chain's end.
    set new_order [chain_ends_kept $new_order]

    # Rewire: SI from the previous QN, scan_out's buffer from the last QN
    set old_nets {}
    set previous $head_net
    foreach flop $new_order {
      set scan_input [$flop findITerm SI]
      set old_net [$scan_input getNet]
      if {$old_net ne $previous} {
        $scan_input disconnect
        $scan_input connect $previous
        lappend old_nets $old_net
      }
      set previous [net_of_pin $block [$flop findITerm QN]]
    }
    if {[$out_input getNet] ne $previous} {
      lappend old_nets [$out_input getNet]
      $out_input disconnect
      $out_input connect $previous
    }

    # Buffers that fed only the old links; a net may already be gone with
    # the buffers of an earlier one.
    foreach name [lsort -unique [lmap net $old_nets {$net getName}]] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        remove_unloaded_drivers $block $net
      }
    }

    # The chain as wired now holds every flop once
    set walked [chain_flops $block $chain]
    if {[llength $walked] != [llength $order]} {
      puts "Error: scan chain $chain holds [llength $walked] flops after reordering, [llength $order] before"
      exit 1
    }

    lappend summary [list $chain [llength $new_order] \
      [[lindex $new_order 0] getName] [[lindex $new_order end] getName] [dict size $groups]]
  }
  return $summary
}
