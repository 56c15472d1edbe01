# -----------------------------------------------------------------------------
# place_trial.tcl : placed setup slack with a trial hold repair
# -----------------------------------------------------------------------------

# Reads a placed database with ideal clocks in func and shift at SS and FF,
# pads hold as the clock tree stage does, and reports setup at SS with the
# pads in place: the worst slack and the worst paths by endpoint class, each
# split into launch, cells, wires and pads. The database is not written.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join $project_dir scripts path_split.tcl]
set_thread_count $thread_count

read_kit_scenes
read_db [file join $build_dir place.odb]
read_constraints_scenes
set_dont_use *_ASAP7_75t_SL
estimate_parasitics -placement

set before_setup [worst_slack -max -scene func_ss]
set before_hold  [worst_slack -min -scene func_ff]
set cells_before [standard_cell_count [ord::get_db_block]]

# Trial hold repair
repair_timing -hold -hold_margin 10 -hold_missed_only
set cells_after [standard_cell_count [ord::get_db_block]]

set report [open [file join $report_dir place_trial.rpt] w]
puts $report "placed setup slack with a trial hold repair (ideal clocks, estimated wires)"
puts $report [format "  before pads    func_ss setup %7.1f ps  func_ff hold %7.1f ps" $before_setup $before_hold]
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts $report [format "  %-9s      setup %7.1f ps  hold %7.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts $report "  hold pads      [expr {$cells_after - $cells_before}] cells"
close $report

report_path_split [file join $report_dir place_trial_paths.rpt] func_ss 4
