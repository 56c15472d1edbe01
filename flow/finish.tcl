# -----------------------------------------------------------------------------
# finish.tcl : fill, extraction, final DEF, netlist, GDS and picture
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_kit_scenes
read_db [file join $build_dir route.odb]
read_constraints_scenes
reread_constraints_scenes
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Every gap of every row gets a filler, so that the wells and rails run
# unbroken; the taps stay where the floorplan put them. Fillers only: no
# decap cell, which routed wires can be too close to. Each Vt has its own,
# since a gap takes the implant of the cells beside it.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Rows, by height in the core, whose sites the cells do not all cover: the
# widths of the cells at a row's height add up to less than its rows' width.
proc row_gaps {block} {
  set row_width [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_width [$box yMin] [$box dx]
  }
  set cell_width [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict incr cell_width [$box yMin] [$box dx]
    }
  }
  set gaps 0
  dict for {y width} $row_width {
    if {![dict exists $cell_width $y] || [dict get $cell_width $y] < $width} {
      incr gaps
    }
  }
  return $gaps
}
set rows_with_gaps [row_gaps $block]

set filler_count 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr filler_count
  }
}

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------

write_db [file join $build_dir finish.odb]
write_def [file join $build_dir final.def]

# Logic only: fillers and taps have no function and no Liberty view.
write_verilog -remove_cells [concat $fillers $tap_master] \
  [file join $build_dir final.v]

# -----------------------------------------------------------------------------
# Extraction and timing
# -----------------------------------------------------------------------------

set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing
if {$reread_on_extraction} {
  reread_constraints_scenes
}

set report_file [file join $report_dir finish.rpt]
set report [open $report_file w]
puts $report "cells              [standard_cell_count $block] (no taps, fill or macros)"
puts $report "cell_area_um2      [format %.1f [standard_cell_area $block]]"
puts $report "fillers            $filler_count"
puts $report "rows_with_gaps     $rows_with_gaps"
puts $report ""
puts $report "worst slack, ns (extracted, propagated clocks)"
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts $report [format "  %-9s setup %7.3f  hold %7.3f  tns %8.3f" $scene \
    [expr {[worst_slack -max -scene $scene] / 1000.0}] \
    [expr {[worst_slack -min -scene $scene] / 1000.0}] \
    [expr {[total_negative_slack -max -scene $scene] / 1000.0}]]
}
puts $report ""
puts $report "clock tree"
source [file join $project_dir scripts clock_report.tcl]
foreach scene {func_ss func_ff} {
  puts $report [join [clock_report $scene] "\n"]
}
close $report

report_checks -path_delay max -scenes func_ss -digits 1 > [file join $report_dir finish_paths.rpt]
report_checks -path_delay min -scenes func_ff -digits 1 >> [file join $report_dir finish_paths.rpt]

# -----------------------------------------------------------------------------
# GDS and picture
# -----------------------------------------------------------------------------

# Streamed with the platform's layer map; the kit's cells stay instances.
# No macro has a GDS on this machine, so all 24 stay empty black boxes.
set gds_lefs [concat [list $tech_lef] $cell_lefs [lmap master $macro_masters {file join $lef_dir $master.lef}]]
set gds_cells [lmap vt {R L SL} {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
exec klayout -zz -r [file join $project_dir scripts def_to_gds.py] \
  -rd def=[file join $build_dir final.def] \
  -rd gds=[file join $build_dir final.gds] \
  -rd lyt=[file join $platform_dir KLayout asap7.lyt] \
  -rd lefs=[join $gds_lefs ,] \
  -rd cells=[join $gds_cells ,] \
  -rd empty=fake.* >& [file join $report_dir finish_gds.log]

exec klayout -zz -r [file join $project_dir scripts layout_picture.py] \
  -rd def=[file join $build_dir final.def] \
  -rd png=[file join $report_dir final.png] >& [file join $report_dir finish_picture.log]

if {$rows_with_gaps > 0} {
  puts "Error: $rows_with_gaps rows have sites without a cell"
  exit 1
}
