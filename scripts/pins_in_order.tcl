# -----------------------------------------------------------------------------
# pins_in_order.tcl : another layout's pin order in a new outline
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] pins_from_def.tcl]

# Track centre nearest to 'value' (dbu) on a grid of 'origin' and 'step'
proc nearest_track {value origin step} {
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# Gives every signal port the layer and shape of its pin in DEF, on the same
# edge and in the same order along it. East pins keep their height. North
# and west pins are packed two tracks apart, centred in the window that
# 'windows' gives for the edge (a dict of edge to {low high} in dbu). South
# pins keep their place in proportion to the die's width, held inside the
# south window. Returns the number of pins placed; fails where a window is
# too short for its pins.
proc place_pins_in_order {block def_file windows} {
  set copied [copy_pins_from_def $block $def_file]

  set text [read [open $def_file]]
  if {![regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $text -> def_units]} {
    error "no UNITS line in $def_file"
  }
  if {![regexp {\nDIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;} $text -> old_x0 old_y0 old_x1 old_y1]} {
    error "no DIEAREA line in $def_file"
  }
  set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) / $def_units}]
  foreach name {old_x0 old_y0 old_x1 old_y1} {
    set $name [expr {round([set $name] * $scale)}]
  }
  set die [$block getDieArea]

  # Pins by edge of the old outline
  set by_edge [dict create north {} east {} south {} west {}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    if {[$box xMin] <= $old_x0} {
      dict lappend by_edge west [list [$box yMin] $pin $box]
    } elseif {[$box xMax] >= $old_x1} {
      dict lappend by_edge east [list [$box yMin] $pin $box]
    } elseif {[$box yMin] <= $old_y0} {
      dict lappend by_edge south [list [$box xMin] $pin $box]
    } elseif {[$box yMax] >= $old_y1} {
      dict lappend by_edge north [list [$box xMin] $pin $box]
    } else {
      error "pin [[$pin getBTerm] getName] of $def_file lies on no edge"
    }
  }

  foreach edge {north east south west} {
    set pins [lsort -integer -index 0 [dict get $by_edge $edge]]
    if {[llength $pins] == 0} {
      continue
    }
    set layer [[lindex [lindex $pins 0] 2] getTechLayer]
    set grid  [$block findTrackGrid $layer]
    if {$edge in {north south}} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set origin [lindex $tracks 0]
    set step   [expr {[lindex $tracks 1] - $origin}]
    set pitch  [expr {2 * $step}]

    # Centre of each pin along its edge
    set centres {}
    switch $edge {
      east {
        foreach entry $pins {
          set box [lindex $entry 2]
          lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      south {
        lassign [dict get $windows south] low high
        set ratio [expr {double([$die dx]) / ($old_x1 - $old_x0)}]
        set last -1e12
        foreach entry $pins {
          set box [lindex $entry 2]
          set centre [expr {round(([$box xMin] + [$box xMax]) / 2 * $ratio)}]
          set centre [nearest_track [expr {min(max($centre, $low), $high)}] $origin $step]
          set centre [expr {max($centre, $last + $pitch)}]
          lappend centres $centre
          set last $centre
        }
      }
      default {
        lassign [dict get $windows $edge] low high
        set span [expr {([llength $pins] - 1) * $pitch}]
        if {$span > $high - $low} {
          error "the $edge window of [ord::dbu_to_microns [expr {$high - $low}]] um is too short for\
                 [llength $pins] pins"
        }
        set first [nearest_track [expr {($low + $high - $span) / 2}] $origin $step]
        for {set index 0} {$index < [llength $pins]} {incr index} {
          lappend centres [expr {$first + $index * $pitch}]
        }
      }
    }

    # New shapes: the same size, on the new edge
    foreach entry $pins centre $centres {
      lassign $entry -> pin box
      set size_x [expr {[$box xMax] - [$box xMin]}]
      set size_y [expr {[$box yMax] - [$box yMin]}]
      set half_x [expr {$size_x / 2}]
      set half_y [expr {$size_y / 2}]
      switch $edge {
        north {
          set box_coords [list [expr {$centre - $half_x}] [expr {[$die yMax] - $size_y}] \
                               [expr {$centre + $half_x}] [$die yMax]]
        }
        south {
          set box_coords [list [expr {$centre - $half_x}] [$die yMin] \
                               [expr {$centre + $half_x}] [expr {[$die yMin] + $size_y}]]
        }
        east {
          set box_coords [list [expr {[$die xMax] - $size_x}] [expr {$centre - $half_y}] \
                               [$die xMax] [expr {$centre + $half_y}]]
        }
        west {
          set box_coords [list [$die xMin] [expr {$centre - $half_y}] \
                               [expr {[$die xMin] + $size_x}] [expr {$centre + $half_y}]]
        }
      }
      set bterm  [$pin getBTerm]
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      set new_pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $new_pin $layer {*}$box_coords
      $new_pin setPlacementStatus $status
    }
  }
  return $copied
}
