# -----------------------------------------------------------------------------
# check_m7.tcl : reserved M7 tracks and routing layers
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

# Requirements, Floorplan and power: the top reserves every third M7 track
# over the whole block, counted from the first track of the block's grid.
# Each reserved track carries an obstruction over the die's height, and no
# signal or supply shape touches it. Signals route on M2 to M7.
set tech   [ord::get_db_tech]
set m7     [$tech findLayer M7]
set half   [expr {[$m7 getWidth] / 2}]
set die    [$block getDieArea]
set grid   [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  check_fail "no M7 tracks in the layout"
  check_end check_m7
}
set tracks [$grid getGridX]
set origin [lindex $tracks 0]
set step   [expr {3 * ([lindex $tracks 1] - $origin)}]

# Reserved track that a shape from x_low to x_high touches, or "" if none.
proc reserved_track_under {x_low x_high} {
  set first [expr {int(floor(double($x_low - $::origin - $::half) / $::step))}]
  set last  [expr {int(ceil(double($x_high - $::origin + $::half) / $::step))}]
  for {set k [expr {max(0, $first)}]} {$k <= $last} {incr k} {
    set x [expr {$::origin + $k * $::step}]
    if {$x - $::half < $x_high && $x + $::half > $x_low} {
      return $x
    }
  }
  return ""
}

# Obstructions
set covered [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7 || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    continue
  }
  set first [expr {int(ceil(double([$box xMin] + $half - $origin) / $step))}]
  set last  [expr {int(floor(double([$box xMax] - $half - $origin) / $step))}]
  for {set k $first} {$k <= $last} {incr k} {
    dict set covered [expr {$origin + $k * $step}] 1
  }
}
set reserved 0
set bare 0
for {set x $origin} {$x <= [lindex $tracks end]} {incr x $step} {
  incr reserved
  if {![dict exists $covered $x]} {
    if {$bare < 5} {
      check_fail [format "reserved M7 track at x = %.3f um has no full-height obstruction" [um $x]]
    }
    incr bare
  }
}
if {$bare == 0} {
  check_pass "$reserved reserved M7 tracks, each under an obstruction"
} elseif {$bare > 5} {
  check_fail "$bare of $reserved reserved M7 tracks in all have no obstruction"
}

# Signal wires and vias
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
set on_reserved   0
set off_layers    0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set boxes {}
      if {[$shape isVia]} {
        lassign [$shape getViaXY] via_x via_y
        foreach box [[$shape getTechVia] getBoxes] {
          lappend boxes [[$box getTechLayer] getName] \
            [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}] via
        }
      } else {
        lappend boxes [[$shape getTechLayer] getName] [$shape xMin] [$shape xMax] wire
      }
      # A via's M1 enclosure is the access to a cell's M1 pin; M1 wires are
      # signal routing.
      foreach {layer x_low x_high kind} $boxes {
        if {$layer in {M8 M9 Pad} || ($layer eq "M1" && $kind eq "wire")} {
          if {$off_layers < 5} {
            check_fail "[$net getName] has a signal shape on $layer"
          }
          incr off_layers
        }
        if {$layer eq "M7" && [reserved_track_under $x_low $x_high] ne ""} {
          if {$on_reserved < 5} {
            check_fail [format "%s has an M7 shape at x = %.3f-%.3f um on a reserved track" \
              [$net getName] [um $x_low] [um $x_high]]
          }
          incr on_reserved
        }
      }
    }
  }
}

# Supply wires and vias
set supply_on_reserved 0
set supply_m7 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes {}
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          lappend boxes [[$box getTechLayer] getName] \
            [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]
        }
      } else {
        lappend boxes [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox xMax]
      }
      foreach {layer x_low x_high} $boxes {
        if {$layer eq "M7"} {
          incr supply_m7
        }
        if {$layer eq "M7" && [reserved_track_under $x_low $x_high] ne ""} {
          if {$supply_on_reserved < 5} {
            check_fail [format "%s has an M7 shape at x = %.3f-%.3f um on a reserved track" \
              [$net getName] [um $x_low] [um $x_high]]
          }
          incr supply_on_reserved
        }
      }
    }
  }
}

foreach {count text} [list $on_reserved "signal shapes on reserved M7 tracks" \
                           $supply_on_reserved "of $supply_m7 M7 supply shapes on reserved tracks" \
                           $off_layers "signal wires on M1, or shapes on M8 or M9"] {
  if {$count == 0} {
    check_pass "0 $text"
  } else {
    check_fail "$count $text"
  }
}

check_end check_m7
