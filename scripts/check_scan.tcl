# -----------------------------------------------------------------------------
# check_scan.tcl : scan chains from scan_in to scan_out
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

# Architecture, Scan: 8 chains, scan_in[i] to scan_out[i], every flop a scan
# flop on exactly one chain with SE on scan_en. Chains are balanced to within
# 1% of their mean length, since the longest sets the shift time.
set chain_count    8
set balance_pct    1.0

# Inversions between the port and the net, through buffers and inverters
# that repair added: 0 or 1, or -1 if the net does not come from the port.
proc inversions_from_port {net port} {
  if {$net eq "NULL"} {
    return -1
  }
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set before [inversions_from_port [[$inst findITerm A] getNet] $port]
      if {$before < 0} {
        return -1
      }
      return [expr {[string match *INV* $master_name] ? 1 - $before : $before}]
    }
  }
  return -1
}

set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    check_fail "[$inst getName] ($master_name) is no scan flop"
  }
  if {[string match SDFH* $master_name]} {
    lappend flops $inst
    if {[inversions_from_port [[$inst findITerm SE] getNet] scan_en] != 0} {
      check_fail "[$inst getName]: SE is not on scan_en"
    }
  }
}

# The one scan input on a net, past buffers and inverters that repair added.
proc next_scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_scan_inputs [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Whether the net reaches the port, past buffers and inverters.
proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_term [$block findBTerm "scan_in\[$chain\]"]
  if {$input_term eq "NULL" || [$input_term getNet] eq "NULL"} {
    check_fail "scan_in\[$chain\] is missing or drives nothing"
    continue
  }
  set net [$input_term getNet]
  set length 0
  set ended 0
  while {1} {
    if {[reaches_port $net "scan_out\[$chain\]"]} {
      set ended 1
      break
    }
    set next [next_scan_inputs $net]
    if {[llength $next] != 1} {
      check_fail "chain $chain splits or stops after $length flops ([llength $next] scan inputs)"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      check_fail "chain $chain meets [$flop getName] a second time"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      check_fail "chain $chain stops at [$flop getName], whose QN is open"
      break
    }
  }
  if {$ended} {
    lappend lengths $length
    check_pass "chain $chain: $length flops, scan_in\[$chain\] to scan_out\[$chain\]"
  }
}

if {[llength $lengths] != $chain_count} {
  check_fail "[llength $lengths] complete chains, not $chain_count"
}
set unchained [expr {[llength $flops] - [dict size $on_chain]}]
if {$unchained != 0} {
  check_fail "$unchained of [llength $flops] scan flops are on no chain"
} else {
  check_pass "all [llength $flops] scan flops on a chain"
}
if {[llength $lengths] > 0} {
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > max(1.0, $mean * $balance_pct / 100)} {
    check_fail [format "chain lengths %s differ by %d flops, over %.1f%% of the mean" $lengths $spread $balance_pct]
  }
}

check_end check_scan
