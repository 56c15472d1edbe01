# -----------------------------------------------------------------------------
# views_abstract.tcl : LEF abstract and mode constraints of the final layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set views_dir [file normalize $::env(VIEWS)]
file mkdir $views_dir

# -----------------------------------------------------------------------------
# Layout and constraints
# -----------------------------------------------------------------------------

# Both modes at SS and FF, as the flow times them from the clock tree on. The
# port budgets count from the register whose clock arrival lies nearest the
# mean in every scene, so the extracted parasitics are read before the
# constraints are read again to pick it. The SS view's SPEF serves both
# corners, since the kit has one set of extraction rules.
read_kit_scenes
read_db [file join $build_dir finish.odb]
read_constraints_scenes
read_spef [file join $views_dir rfe_ss.spef]
reread_constraints_scenes
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Mode constraints
# -----------------------------------------------------------------------------

# Written with every value resolved, so that the files stand alone. The
# writer names the SS library in each set_driving_cell. That name is taken
# out, so that the driver is found in whichever corner the reader has loaded.
foreach mode {func shift} {
  set sdc_file [file join $views_dir rfe_$mode.sdc]
  write_sdc -mode $mode $sdc_file

  set channel [open $sdc_file r]
  set text [read $channel]
  close $channel
  regsub -all {(\nset_driving_cell) -library \S+} $text {\1} text
  set channel [open $sdc_file w]
  puts -nonewline $channel $text
  close $channel
}

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

# The top routes over the block only on the reserved M7 tracks, and brings
# power to the M9 pins. Shapes of M1 to M6 are kept exact in a band of 1 um
# along the edges, where the pins are, and the rest of each layer is closed.
set lef_file [file join $views_dir rfe.lef]
write_abstract_lef -edge_detail 1.0 $lef_file

# The writer closes all of M7, reserved tracks included. Its obstruction is
# replaced by strips between the reserved tracks, each as far from a track's
# wire as the M7 spacing, so that a wire of minimum width fits on every
# reserved track. The tracks are taken from the layout's own full-height M7
# obstructions.
set m7      [[ord::get_db_tech] findLayer M7]
set width   [$m7 getWidth]
set spacing [$m7 getSpacing]
set die     [$block getDieArea]

set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reserved [lsort -integer -unique $reserved]
if {[llength $reserved] == 0} {
  puts "Error: the layout has no full-height M7 obstruction, so no reserved track"
  exit 1
}

set clearance [expr {$width / 2 + $spacing}]
set edges [concat [list [expr {[$die xMin] - $clearance}]] $reserved]
lappend edges [expr {[$die xMax] + $clearance}]
set strips {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set low  [expr {max($left + $clearance, [$die xMin])}]
  set high [expr {min($right - $clearance, [$die xMax])}]
  if {$high > $low} {
    lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [ord::dbu_to_microns $low] [ord::dbu_to_microns [$die yMin]] \
      [ord::dbu_to_microns $high] [ord::dbu_to_microns [$die yMax]]]
  }
}

# The strips take the spacing of a wire of minimum width, not of a wide shape.
set m7_obstruction [format "\n    LAYER M7 DESIGNRULEWIDTH %.3f ;\n%s\n" \
  [ord::dbu_to_microns $width] [join $strips "\n"]]

set channel [open $lef_file r]
set text [read $channel]
close $channel
set obs_at [string first "\n  OBS\n" $text]
set head [string range $text 0 $obs_at]
set obs [string range $text [expr {$obs_at + 1}] end]
if {$obs_at < 0 || [regsub {\n    LAYER M7 ;\n(     RECT [^\n]*\n)+} $obs $m7_obstruction obs] != 1} {
  puts "Error: no M7 obstruction in the abstract's OBS section"
  exit 1
}
set channel [open $lef_file w]
puts -nonewline $channel "$head$obs"
close $channel

puts "abstract: [llength $reserved] reserved M7 tracks, [llength $strips] M7 strips"
