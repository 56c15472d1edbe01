# -----------------------------------------------------------------------------
# check_macros.tcl : macro places, orientations and keep-outs
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

# Architecture, Floorplan: each data bank pair flush with the north or south
# core edge, the 256x128 mirrored so that its pins face those of the 256x32
# across one channel; the tag banks in the north-east quarter; the centre
# channel free of macros; no cell within the keep-out round a macro.
set channel_least  8.0
set channel_most   12.0
set keep_out       1.0
set flush_slack    0.1

set core [$block getCoreArea]
set low  {}
set high {}
set tags {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128   { lappend low $inst }
    fakeram7_256x32   { lappend high $inst }
    fakeregfile_32x46 { lappend tags $inst }
  }
}
if {[llength $low] != 8 || [llength $high] != 8 || [llength $tags] != 8} {
  check_fail "macros: [llength $low] 256x128, [llength $high] 256x32, [llength $tags] 32x46, not 8 each"
}

# Pins of these macros are on the west edge in R0 and MX, east in MY and R180.
proc pin_side {inst} {
  if {[$inst getOrient] in {R0 MX}} {
    return west
  }
  if {[$inst getOrient] in {MY R180}} {
    return east
  }
  return other
}

proc flush_edge {inst} {
  set box [$inst getBBox]
  if {abs([um [$box yMax]] - [um [$::core yMax]]) <= $::flush_slack} {
    return north
  }
  if {abs([um [$box yMin]] - [um [$::core yMin]]) <= $::flush_slack} {
    return south
  }
  return none
}

# Each 256x128 pairs with the nearest 256x32 east of it in the same row.
foreach inst $low {
  set box  [$inst getBBox]
  set edge [flush_edge $inst]
  set partner ""
  set gap 1e9
  foreach other $high {
    set other_box [$other getBBox]
    set distance [um [expr {[$other_box xMin] - [$box xMax]}]]
    if {[flush_edge $other] eq $edge && $distance >= 0 && $distance < $gap} {
      set partner $other
      set gap $distance
    }
  }
  set name [$inst getName]
  if {$edge eq "none"} {
    check_fail "$name is flush with neither the north nor the south core edge"
  } elseif {$partner eq ""} {
    check_fail "$name has no 256x32 east of it in its row"
  } elseif {[pin_side $inst] ne "east" || [pin_side $partner] ne "west"} {
    check_fail "$name ([$inst getOrient]) and [$partner getName] ([$partner getOrient]) do not face each other"
  } elseif {$gap < $channel_least || $gap > $channel_most} {
    check_fail [format "%s: channel of %.3f um to %s, not %.0f-%.0f um" $name $gap [$partner getName] $channel_least $channel_most]
  } else {
    check_pass [format "%s %s faces %s %s across %.3f um, %s row" $name [$inst getOrient] \
      [$partner getName] [$partner getOrient] $gap $edge]
  }
}

# Tag banks in the north-east quarter
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $tags {
  set box [$inst getBBox]
  if {[$box xMin] < $middle_x || [$box yMin] < $middle_y} {
    check_fail "[$inst getName] lies outside the north-east quarter"
  }
}

# Macros inside the core, apart from each other, off the centre line
set macros [concat $low $high $tags]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    check_fail "[$inst getName] leaves the core"
  }
  if {[$box yMin] < $middle_y && [$box yMax] > $middle_y} {
    check_fail "[$inst getName] crosses the centre channel"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check_fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Keep-outs: no placed cell within 1 um of a macro
set margin [ord::microns_to_dbu $keep_out]
set intruders 0
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
    continue
  }
  set cell_box [$cell getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$cell_box xMax] > [$box xMin] - $margin && [$cell_box xMin] < [$box xMax] + $margin
        && [$cell_box yMax] > [$box yMin] - $margin && [$cell_box yMin] < [$box yMax] + $margin} {
      if {$intruders < 5} {
        check_fail "[$cell getName] lies within $keep_out um of [$inst getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  check_pass "no cell within $keep_out um of a macro"
} elseif {$intruders > 5} {
  check_fail "$intruders cells in all lie within $keep_out um of a macro"
}

check_end check_macros
