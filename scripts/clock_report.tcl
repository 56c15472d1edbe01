# -----------------------------------------------------------------------------
# clock_report.tcl : insertion delay, skew and port registers per corner
# -----------------------------------------------------------------------------

# Early and late arrival of core_clk's rising edge at a pin, in ps, in one
# scene; empty if the clock does not reach it.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Registers that a port reaches through buffers alone, or that reach it so.
proc port_registers {} {
  set found {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_name $port] eq "scan_en"} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      if {[get_full_name $cell] ne "" && [string match SDFH* [get_property $cell ref_name]]} {
        lappend found [get_full_name $cell]
      }
    }
  }
  return [lsort -unique $found]
}

# Lines of the clock report of one scene: insertion delay and skew of the
# scan flops, latency of each macro clock pin against the flops' mean, and
# the port register farthest from the mean (sign-off holds these to 30 ps).
proc clock_report {scene} {
  set flop_pins {}
  set macro_pins {}
  foreach pin [all_registers -clock_pins] {
    set master_name [get_property [$pin instance] ref_name]
    if {$master_name in $::macro_masters} {
      lappend macro_pins $pin
    } elseif {[string match SDFH* $master_name]} {
      lappend flop_pins $pin
    }
  }

  set middle [dict create]
  set earliest 1e9
  set latest -1e9
  foreach pin $flop_pins {
    set arrival [clock_arrival $pin $scene]
    if {$arrival eq ""} {
      continue
    }
    lassign $arrival early late
    dict set middle [get_full_name [$pin instance]] [expr {($early + $late) / 2}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  set values [dict values $middle]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set lines {}
  lappend lines [format "%s: %d flops, insertion mean %.1f ps (%.1f to %.1f midway), early %.1f to late %.1f ps with derates" \
    $scene [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $earliest $latest]
  lappend lines [format "  skew %.1f ps midway, %.1f ps with derates" \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [expr {$latest - $earliest}]]

  foreach pin $macro_pins {
    set arrival [clock_arrival $pin $scene]
    if {$arrival eq ""} {
      lappend lines "  [get_full_name $pin]: no clock"
      continue
    }
    lassign $arrival early late
    lappend lines [format "  %-46s %6.1f ps, %+6.1f ps from the flops' mean" [get_full_name $pin] \
      [expr {($early + $late) / 2}] [expr {($early + $late) / 2 - $mean}]]
  }

  set worst 0.0
  set worst_name ""
  set port_flops [port_registers]
  foreach name $port_flops {
    if {[dict exists $middle $name]} {
      set offset [expr {[dict get $middle $name] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
  }
  lappend lines [format "  port registers: %d, farthest %+.1f ps from the mean (%s)" \
    [llength $port_flops] $worst $worst_name]
  return $lines
}
