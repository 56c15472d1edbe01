# -----------------------------------------------------------------------------
# place.tcl : global placement, spares, scan chains, repair, legalisation
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_kit
read_db [file join $build_dir floorplan.odb]
read_constraints
set block [ord::get_db_block]

# Repair buffers need no SLVT; its share is capped at 35% of cells.
set_dont_use *_ASAP7_75t_SL

# -----------------------------------------------------------------------------
# First global placement
# -----------------------------------------------------------------------------

# Timing-driven with ideal clocks. A density of 0.6 leaves the channels room
# for the hold buffers of the macro inputs and for the clock tree. Routability
# in full: at that density the crossbar, whose cells carry the 640 bits
# between the banks and the output stage, left one-track overflows in global
# routing; the placer now swells cells where its routes crowd.
set place_density 0.60
set routability_options {}
if {$place_route_adjustments} {
  set_routing_adjustments
}
if {$place_routability_target ne ""} {
  lappend routability_options -routability_target_rc_metric $place_routability_target
}
global_placement -timing_driven -routability_driven -density $place_density {*}$routability_options

# -----------------------------------------------------------------------------
# Spare cells and scan chains
# -----------------------------------------------------------------------------

# Denser beside each bank's fill claim and the acknowledgement path, the
# logic that the two ECOs change.
source [file join $project_dir scripts spare_cells.tcl]
set spares [add_spare_cells $block {*u_dbank*claim* *ack*}]
global_connect

source [file join $project_dir scripts scan_stitch.tcl]
set chains [stitch_scan_chains $block 8]

# Sign-off wants a buffer at each port that switches; scan_out needs one
# since the stitch.
buffer_ports -inputs -outputs

# Again from the placed state, with the chains and spares in.
global_placement -timing_driven -routability_driven -incremental -density $place_density {*}$routability_options

# -----------------------------------------------------------------------------
# Repair and legalisation
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
set design_slack [sta::worst_slack_cmd max]

# Setup repair with ideal clocks: the trial netlist is judged on placed
# slack. Reset gates stay, so that the reset check can still follow them.
set_opt_config -keep_reset_gates 1
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_file [file join $report_dir place.rpt]
set report [open $report_file w]

set cell_count 0
set cell_area  0.0
set flop_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match SDFH* [$master getName]]} {
    incr flop_count
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}

puts $report "cells             $cell_count (no taps, no macros)"
puts $report "cell_area_um2     [format %.1f $cell_area]"
puts $report "scan_flops        $flop_count"
puts $report "slvt_pct          [format %.2f [expr {100.0 * $slvt_count / $cell_count}]]"
puts $report "spare_islands     [lindex $spares 0] ([lindex $spares 1] cells)"
puts $report "worst_slack_ns    [format %.3f [expr {$design_slack / 1e-9}]] (SS, ideal clocks, after repair_design)"
puts $report "worst_slack_ns    [format %.3f [expr {[sta::worst_slack_cmd max] / 1e-9}]] (SS, ideal clocks, after repair_timing)"
puts $report "total_neg_slack_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] / 1e-9}]]"
# Design review DR-10: bank-to-crossbar runs start and end on a register and
# are at most 150 um. Each run is the net from a bank's read register.
set longest_run 0.0
set longest_net ""
foreach inst [$block getInsts] {
  if {[string match {*u_dbank.rd_data*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm QN] getNet]
    set box [$net getTermBBox]
    set run [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    if {$run > $longest_run} {
      set longest_run $run
      set longest_net [$net getName]
    }
  }
}
puts $report "bank_run_um       [format %.1f $longest_run] (longest net from a bank read register, $longest_net)"
puts $report ""
puts $report "scan chains (chain, flops, first, last)"
foreach chain $chains {
  puts $report "  $chain"
}
close $report

report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3 > [file join $report_dir place_paths.rpt]
report_checks -path_delay max -digits 3 >> [file join $report_dir place_paths.rpt]

# Congestion estimate: a global route of a copy, changing nothing, with the
# capacity that the route stage holds back.
# tee runs its command's words as they stand, without substitution, so the
# command is built as a list.
set_routing_adjustments
set congestion_file [file join $report_dir place_congestion.rpt]
tee -variable routability_text [list check_routability -report_file $congestion_file]
set report [open $report_file a]
puts $report ""
puts $report "congestion (global route of a copy, M2-M7)"
puts $report [string trim $routability_text]
close $report

write_db [file join $build_dir place.odb]
write_def [file join $build_dir place.def]

# -----------------------------------------------------------------------------
# Stage checks
# -----------------------------------------------------------------------------

# The stage fails on an unclocked or unconstrained endpoint, a loop, a cell
# supply pin on no net or a supply net in pieces. check_placement above has
# already stopped it on an illegal cell or macro.
set setup_report [file join $report_dir place_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_report
set stage_misses 0
if {[file size $setup_report] > 0} {
  puts "Error: check_setup finds gaps in the constraints, see $setup_report"
  incr stage_misses
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "Error: $open_supplies supply pins of cells or macros are on no net"
  incr stage_misses
}
check_power_grid -net VDD
check_power_grid -net VSS

# Picture
exec klayout -zz -r [file join $project_dir scripts layout_picture.py] \
  -rd def=[file join $build_dir place.def] \
  -rd png=[file join $report_dir place.png] >& [file join $report_dir place_picture.log]

if {$stage_misses > 0} {
  exit 1
}
