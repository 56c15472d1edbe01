# -----------------------------------------------------------------------------
# congestion_map.tcl : global-route usage of every gcell, as CSV
# -----------------------------------------------------------------------------

# Run with ODB (a placed database with its clock tree), CSV and MACROS (files
# to write) in the environment, and BUILD as for the stages. The database is
# routed in memory and never written back.
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

foreach name {ODB CSV MACROS} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(ODB)]} {
  puts "Error: no database $::env(ODB)"
  exit 1
}

# As the route stage reads it, so that the timing-driven order of the nets
# is the same
read_kit_scenes
read_db $::env(ODB)
read_constraints_scenes
reread_constraints_scenes
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed == 0} {
  puts "Error: $::env(ODB) holds no placed instance"
  exit 1
}

# -----------------------------------------------------------------------------
# Signal layers
# -----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_name top_name
set layers {}
for {set level [[$tech findLayer $bottom_name] getRoutingLevel]} \
    {$level <= [[$tech findLayer $top_name] getRoutingLevel]} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}

# Tracks and tracks in use of each gcell and layer, as the database holds them
# after a global route: {tracks used} lists, columns outer, rows inner.
proc read_grid {} {
  set grid [$::block getGCellGrid]
  if {$grid eq "NULL"} {
    puts "Error: global routing left no gcell grid"
    exit 1
  }
  set columns [llength [$grid getGridX]]
  set rows    [llength [$grid getGridY]]
  if {$columns == 0 || $rows == 0} {
    puts "Error: the gcell grid is empty"
    exit 1
  }
  set values [dict create]
  foreach layer $::layers {
    set list {}
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        lappend list [expr {int([$grid getCapacity $layer $column $row])}] \
                     [expr {int([$grid getUsage $layer $column $row])}]
      }
    }
    dict set values [$layer getName] $list
  }
  return $values
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The route stage's settings. Overflow is accepted here, since a layout that
# overflows is the one that most needs its map.
set_routing_adjustments
global_route -allow_congestion -verbose
set routed [read_grid]

# The database counts blocked tracks, and the tracks that the layer
# adjustments hold back, as used. A second route that leaves out every net
# (a fanout limit of 0) gives those alone. Pins of the nets left out count as
# blocked in that route, so on M4 at the macros' pin edges the blocked count
# can read one or two tracks high.
suppress_message GRT 280
global_route -allow_congestion -skip_large_fanout_nets 0
set blocked [read_grid]

# -----------------------------------------------------------------------------
# Gcell table
# -----------------------------------------------------------------------------

set grid    [$block getGCellGrid]
set x_edges [$grid getGridX]
set y_edges [$grid getGridY]
set die     [$block getDieArea]
lappend x_edges [$die xMax]
lappend y_edges [$die yMax]

set header {column row x0_um y0_um x1_um y1_um}
foreach layer $layers {
  set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
  foreach field {tracks blocked used} {
    lappend header [$layer getName]_${direction}_$field
  }
}

set out [open $::env(CSV) w]
puts $out [join $header ,]
set columns [expr {[llength $x_edges] - 1}]
set rows    [expr {[llength $y_edges] - 1}]
set demand  0
for {set column 0} {$column < $columns} {incr column} {
  set x0 [format %.3f [ord::dbu_to_microns [lindex $x_edges $column]]]
  set x1 [format %.3f [ord::dbu_to_microns [lindex $x_edges $column+1]]]
  for {set row 0} {$row < $rows} {incr row} {
    set y0 [format %.3f [ord::dbu_to_microns [lindex $y_edges $row]]]
    set y1 [format %.3f [ord::dbu_to_microns [lindex $y_edges $row+1]]]
    set line [list $column $row $x0 $y0 $x1 $y1]
    set index [expr {2 * ($column * $rows + $row)}]
    foreach layer $layers {
      set name [$layer getName]
      lassign [lrange [dict get $routed $name] $index $index+1] tracks used
      set held [lindex [dict get $blocked $name] $index+1]
      lappend line $tracks $held $used
      incr demand [expr {max(0, $used - $held)}]
    }
    puts $out [join $line ,]
  }
}
close $out

if {$demand == 0} {
  puts "Error: global routing put no wire on any gcell of $::env(ODB)"
  exit 1
}

# -----------------------------------------------------------------------------
# Macro outlines
# -----------------------------------------------------------------------------

set out [open $::env(MACROS) w]
puts $out "name,master,x0_um,y0_um,x1_um,y1_um"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [ord::dbu_to_microns [$box xMin]]] [format %.3f [ord::dbu_to_microns [$box yMin]]] \
    [format %.3f [ord::dbu_to_microns [$box xMax]]] [format %.3f [ord::dbu_to_microns [$box yMax]]]] ,]
}
close $out

puts "congestion_map: $columns x $rows gcells on [llength $layers] layers, $demand tracks in use, $::env(CSV)"
