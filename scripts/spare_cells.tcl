# -----------------------------------------------------------------------------
# spare_cells.tcl : spare cell islands for the functional ECOs
# -----------------------------------------------------------------------------

# One island: two scan flops on core_clk and scan_en (stitched into the
# chains with the others), gates for small patches, and one tie cell that
# holds every input low. The kit has no mux cell: AO22 with the island's
# inverter makes one.
set spare_flop   SDFHx1_ASAP7_75t_R
set spare_tie    TIELOx1_ASAP7_75t_R
set spare_gates  {
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
}

# Adds the island numbered 'index' at (x, y) in database units: the cells
# stand PLACED there, and the detailed placement legalises them. Gates are
# dont_touch, so that repair keeps them; flops are left free, since the clock
# tree builder stops at a dont_touch sink.
proc add_spare_island {block index x y} {
  set db        [ord::get_db]
  set clock_net [[$block findBTerm core_clk] getNet]
  set scan_net  [[$block findBTerm scan_en] getNet]

  set tie      [odb::dbInst_create $block [$db findMaster $::spare_tie] "spare_island${index}_tie"]
  set tie_net  [odb::dbNet_create $block "spare_island${index}_low"]
  [$tie findITerm L] connect $tie_net
  set cells    [list $tie]

  foreach flop_index {0 1} {
    set flop [odb::dbInst_create $block [$db findMaster $::spare_flop] "spare_island${index}_flop$flop_index"]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_net
    [$flop findITerm D] connect $tie_net
    lappend cells $flop
  }

  set gate_index 0
  foreach {kind master_name} $::spare_gates {
    set gate [odb::dbInst_create $block [$db findMaster $master_name] "spare_island${index}_${kind}_$gate_index"]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $gate setDoNotTouch 1
    lappend cells $gate
    incr gate_index
  }
  $tie setDoNotTouch 1

  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return [llength $cells]
}

# True if (x, y) lies inside a macro or its halo.
proc inside_macro {block x y margin} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin
          && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
        return 1
      }
    }
  }
  return 0
}

# Islands for about 1% of the cells: one beside each flop that matches a
# pattern of 'near_patterns' (the banks' fill claims and the acknowledgement
# path), the rest on an even grid over the core, skipping macros. Returns
# {islands cells}.
proc add_spare_cells {block near_patterns} {
  set cell_count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr cell_count
    }
  }
  set island_cells [expr {3 + [llength $::spare_gates] / 2}]
  set island_target [expr {max(1, round(0.01 * $cell_count / $island_cells))}]

  # Beside the named logic
  set sites {}
  foreach pattern $near_patterns {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
        set box [$inst getBBox]
        lappend sites [list [$box xMax] [$box yMin]]
      }
    }
  }

  # Grid over the core. Where spare_islands fixes the count, as in a
  # derivative that must keep the base's islands, the grid is refined until
  # enough of its points miss the macros, and the last ones are dropped.
  set core       [$block getCoreArea]
  set grid_count [expr {max(0, $island_target - [llength $sites])}]
  set margin     [ord::microns_to_dbu 2.0]
  set near_sites $sites
  while {1} {
    set sites   $near_sites
    set columns [expr {max(1, round(sqrt($grid_count * 1.25)))}]
    set rows    [expr {max(1, int(ceil(double($grid_count) / $columns)))}]
    set step_x  [expr {[$core dx] / $columns}]
    set step_y  [expr {[$core dy] / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * $step_x)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * $step_y)}]
        if {![inside_macro $block $x $y $margin]} {
          lappend sites [list $x $y]
        }
      }
    }
    if {$::spare_islands eq "" || [llength $sites] >= $::spare_islands} {
      break
    }
    incr grid_count
  }
  if {$::spare_islands ne ""} {
    set sites [lrange $sites 0 [expr {$::spare_islands - 1}]]
  }

  set added 0
  set index 0
  foreach site $sites {
    incr added [add_spare_island $block $index {*}$site]
    incr index
  }
  return [list $index $added]
}
