# -----------------------------------------------------------------------------
# check_pins.tcl : every port on the edge of its interface
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

# Architecture, Names and Floorplan: command link, reset and clock north;
# rows east at mid-height (middle half of the edge); fill and miss west;
# scan south.
set edge_of_port {
  cmd_*      north
  core_rst_n north
  core_clk   north
  row_*      east
  fill_*     west
  miss_*     west
  scan_*     south
}

set die     [$block getDieArea]
set quarter [expr {[$die dy] / 4}]
set counts  [dict create north 0 east 0 west 0 south 0]
set wrong   0

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern edge} $edge_of_port {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    check_fail "$name has no edge in the plan"
    incr wrong
    continue
  }

  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    check_fail "$name is not placed"
    incr wrong
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }

  if {$edge ne $wanted} {
    check_fail "$name on the $edge edge, not $wanted"
    incr wrong
  } elseif {$wanted eq "east" && ([$box yMin] < [$die yMin] + $quarter || [$box yMax] > [$die yMax] - $quarter)} {
    check_fail [format "%s at y = %.3f um, outside the middle half of the east edge" $name [um [$box yMin]]]
    incr wrong
  } else {
    dict incr counts $edge
  }
}

if {$wrong == 0} {
  check_pass "ports by edge: $counts"
}

check_end check_pins
