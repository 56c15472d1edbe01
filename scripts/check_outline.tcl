# -----------------------------------------------------------------------------
# check_outline.tcl : aspect ratio and utilisation of the placed block
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

# Requirements, Floorplan and power: 1.25:1, wide, from 46% utilisation.
# Repair, spares and the tree add cells, so the placed block may stand higher;
# above 60% the pin channels lose the room planned for hold buffers.
set aspect_ratio     1.25
set ratio_tolerance  0.005
set lowest_pct       45.0
set highest_pct      60.0

set die  [$block getDieArea]
set core [$block getCoreArea]

# The compact derivative's slot (OUTLINE=compact) replaces the ratio: the
# base's die height and at most 45,000 um2. The same netlist then starts at
# about 54%, and its pin channels keep their width.
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "compact"} {
  set die_height_um   205.2
  set die_area_um2    45000.0
  set lowest_pct      50.0
  set highest_pct     65.0
  set height [um [$die dy]]
  set area   [expr {[um [$die dx]] * $height}]
  set text   [format "die %.3f x %.3f um, %.1f um2" [um [$die dx]] $height $area]
  if {abs($height - $die_height_um) > 0.01 || $area > $die_area_um2} {
    check_fail "$text, not $die_height_um um high within $die_area_um2 um2"
  } else {
    check_pass $text
  }
} else {
  foreach {name box} [list die $die core $core] {
    set ratio [expr {double([$box dx]) / [$box dy]}]
    set text  [format "%s %.3f x %.3f um, ratio %.4f" $name [um [$box dx]] [um [$box dy]] $ratio]
    if {abs($ratio - $aspect_ratio) > $ratio_tolerance} {
      check_fail "$text, not $aspect_ratio"
    } else {
      check_pass $text
    }
  }
}

# Cells, taps and macros over the core, as sign-off counts it
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set percent   [expr {100.0 * $area / $core_area}]
set text      [format "utilisation %.2f%% (%.0f of %.0f um2)" $percent $area $core_area]
if {$percent < $lowest_pct || $percent > $highest_pct} {
  check_fail "$text, outside $lowest_pct-$highest_pct%"
} else {
  check_pass $text
}

check_end check_outline
