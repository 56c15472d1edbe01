# -----------------------------------------------------------------------------
# route.tcl : global route, repair on its parasitics, detailed route
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_kit_scenes
read_db [file join $build_dir cts.odb]
read_constraints_scenes
reread_constraints_scenes
set block [ord::get_db_block]

# Repair buffers need no SLVT; its share is capped at 35% of cells.
set_dont_use *_ASAP7_75t_SL

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_routing_adjustments

# Zero overflow is required. The router stops only where tracks run out; an
# edge over the capacity held back (GRT-9010) stops the stage here too.
set congestion_file [file join $report_dir route_congestion.rpt]
tee -variable route_text [list global_route -verbose -congestion_report_file $congestion_file]
if {[regexp {GRT-9010\] ([0-9]+) gcell edges exceed} $route_text -> overflow_edges]} {
  puts "Error: $overflow_edges gcell edges overflow in global routing, see $congestion_file"
  exit 1
}
set tightest "no tightest area reported"
regexp {GRT-9011\] ([^\n]*)} $route_text -> tightest
set cells_routed [standard_cell_count $block]

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
set setup_global [worst_slack -max -scene func_ss]
set hold_global  [worst_slack -min -scene func_ff]

set_opt_config -keep_reset_gates 1
global_route -start_incremental
repair_design
repair_timing -setup

# Hold margin of 5 ps: extraction read the worst hold up to 7 ps below
# these estimates. Only the ends that miss it are mended: left to keep slack
# in hand, the repair padded 1,308 ends that met it already. What extraction
# still finds is mended after the detailed route.
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
tee -variable route_text [list global_route -end_incremental -congestion_report_file $congestion_file]
if {[regexp {GRT-9010\] ([0-9]+) gcell edges exceed} $route_text -> overflow_edges]} {
  puts "Error: $overflow_edges gcell edges overflow in global routing after repair, see $congestion_file"
  exit 1
}
estimate_parasitics -global_routing
set cells_repaired [standard_cell_count $block]

set report_file [file join $report_dir route.rpt]
set report [open $report_file w]
puts $report "cells_cts          $cells_routed (no taps, no macros)"
puts $report "cells_repaired     $cells_repaired (after repair on global routes)"
puts $report "cell_area_um2      [format %.1f [standard_cell_area $block]]"
puts $report "global route       0 gcell edges over capacity; $tightest"
puts $report ""
puts $report "worst slack, ns (global routes)"
puts $report [format "  before repair  func_ss setup %7.3f  func_ff hold %7.3f" \
  [expr {$setup_global / 1000.0}] [expr {$hold_global / 1000.0}]]
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts $report [format "  %-9s      setup %7.3f  hold %7.3f" $scene \
    [expr {[worst_slack -max -scene $scene] / 1000.0}] \
    [expr {[worst_slack -min -scene $scene] / 1000.0}]]
}
close $report

write_db [file join $build_dir global_route.odb]
write_def [file join $build_dir global_route.def]

# Congestion map: the placement with each edge that the last global route
# left over its capacity, from its report (none when it routed clean).
if {![file exists $congestion_file]} {
  close [open $congestion_file w]
}
exec klayout -zz -r [file join $project_dir scripts layout_picture.py] \
  -rd def=[file join $build_dir global_route.def] \
  -rd markers=$congestion_file \
  -rd png=[file join $report_dir route_congestion.png] >& [file join $report_dir route_picture.log]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# Signals on M2 to M7, M1 for pin access only. The obstructions on every
# third M7 track keep the router off the top's tracks.
set drc_file [file join $report_dir route_drc.rpt]
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $drc_file \
  -verbose 1
finish_route

# -----------------------------------------------------------------------------
# Repair on extracted parasitics
# -----------------------------------------------------------------------------

# Setup and hold on the routed wires, each round routed and extracted again
# and undone if it loses. Hold as above: the ends that miss 2 ps, no others.
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
if {$reread_on_extraction} {
  extract_parasitics -for_timing
  reread_constraints_scenes
}
repair_routed_timing -hold_margin $routed_hold_margin -hold_args {-hold_missed_only}
set violations [finish_route]

write_db [file join $build_dir route.odb]
write_def [file join $build_dir route.def]

# Requirements, Floorplan and power: no signal shape on a reserved M7 track,
# none on M1 but pin access, none on M8 or M9.
set m7_log [file join $report_dir route_check_m7.log]
set m7_status [catch {
  exec env DEF=[file join $build_dir route.def] openroad -no_init -exit \
    [file join $project_dir scripts check_m7.tcl] > $m7_log 2>@1
}]

# -----------------------------------------------------------------------------
# Reports on extracted parasitics
# -----------------------------------------------------------------------------

extract_parasitics -for_timing

set report [open $report_file a]
puts $report ""
puts $report "cells_routed       [standard_cell_count $block] (after repair on extracted wires)"
puts $report ""
puts $report "detailed route"
puts $report "  violations       $violations"
puts $report "  wiring faults    [check_wiring]"
puts $report "  M7 reservation   [expr {$m7_status == 0 ? "kept" : "broken"}] (scripts/check_m7.tcl, $m7_log)"
puts $report ""
puts $report "worst slack, ns (extracted)"
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts $report [format "  %-9s      setup %7.3f  hold %7.3f" $scene \
    [expr {[worst_slack -max -scene $scene] / 1000.0}] \
    [expr {[worst_slack -min -scene $scene] / 1000.0}]]
}
close $report

report_checks -path_delay max -scenes func_ss -group_path_count 5 -format end -digits 1 > [file join $report_dir route_paths.rpt]
report_checks -path_delay max -scenes func_ss -digits 1 >> [file join $report_dir route_paths.rpt]
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 1 >> [file join $report_dir route_paths.rpt]
}

set stage_misses 0
if {$violations > 0} {
  puts "Error: $violations routing violations are left, see $drc_file"
  incr stage_misses
}
if {$m7_status != 0} {
  puts "Error: the M7 reservation or the routing layers are broken, see $m7_log"
  incr stage_misses
}
if {$stage_misses > 0} {
  exit 1
}
