# -----------------------------------------------------------------------------
# m7_reserve.tcl : routing obstructions on the top's M7 tracks
# -----------------------------------------------------------------------------

# Reserved tracks are every third M7 track of the block's track grid, from
# the first one (x = 0.016 um from the die's lower-left corner). Each gets an
# obstruction of one wire width over the die's full height. Its design rule
# width is the wire's, so that the neighbouring tracks keep the minimum
# spacing and not that of a wide shape. Returns the count.
proc reserve_m7_tracks {block} {
  set layer [[ord::get_db_tech] findLayer M7]
  set half  [expr {[$layer getWidth] / 2}]
  set die   [$block getDieArea]
  set count 0
  set index 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$index % 3 == 0} {
      set obstruction [odb::dbObstruction_create $block $layer \
        [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]]
      $obstruction setEffectiveWidth [$layer getWidth]
      incr count
    }
    incr index
  }
  return $count
}
