# -----------------------------------------------------------------------------
# check_vt.tcl : SLVT share of the placed cells
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

# Requirements, Floorplan and power: SLVT is capped at 35% of cells.
set slvt_cap_pct 35.0

set cells 0
set slvt  0
set lvt   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  } elseif {[string match *_L [$master getName]]} {
    incr lvt
  }
}

if {$cells == 0} {
  check_fail "no cells"
} else {
  set percent [expr {100.0 * $slvt / $cells}]
  set text [format "SLVT %d of %d cells, %.2f%% (LVT %d, %.2f%%)" $slvt $cells $percent \
    $lvt [expr {100.0 * $lvt / $cells}]]
  if {$percent > $slvt_cap_pct} {
    check_fail "$text, over $slvt_cap_pct%"
  } else {
    check_pass $text
  }
}

check_end check_vt
