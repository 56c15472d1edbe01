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

# Worst setup slack into a list of pins in one scene, in ps
proc worst_slack_to {pins scene} {
  set path_ends [find_timing_paths -path_delay max -scene $scene -to $pins -group_path_count 1]
  if {[llength $path_ends] == 0} {
    error "no timing path to [get_full_name [lindex $pins 0]] in $scene"
  }
  return [expr {[[lindex $path_ends 0] slack] * 1e12}]
}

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

# Paths that an outline change moves: north ports, tag macros, the tracker's
# miss queue to the west edge and the west-edge inputs
set tag_macros [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46"]
set tag_pins   [get_pins -of_objects $tag_macros -filter "direction == input"]
report_named_paths [file join $report_dir place_trial_paths.rpt] func_ss [list \
  [list "north ports in"      [get_ports {cmd_valid cmd_data* core_rst_n}] {}] \
  [list "north port out"      {} [get_ports cmd_ready]] \
  [list "tag macro inputs"    {} $tag_pins] \
  [list "tag macro outputs"   $tag_macros {}] \
  [list "tracker to west edge" [get_cells u_mtrk.*] [get_ports miss_*]] \
  [list "west edge in"        [get_ports {fill_valid fill_id* fill_beat* fill_data* miss_ready}] {}] \
  [list "east edge in"        [get_ports row_ready] {}] \
  [list "east edge out"       {} [get_ports {row_valid row_data* row_sb*}]]]

# Data bank gates, where the revision has them: the enable check at each
# gate and the worst path into each bank's macros
set block [ord::get_db_block]
set gate_lines {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set macros {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      lappend macros [$iterm getInst]
    }
  }
  if {[llength $macros] == 0} {
    continue
  }
  set enable [sta::db_to_sta_pin [$inst findITerm ENA]]
  set enable_slack [worst_slack_to [list $enable] func_ss]
  set macro_inputs {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        lappend macro_inputs [sta::db_to_sta_pin $iterm]
      }
    }
  }
  lappend gate_lines [format "  %-34s enable %7.1f ps  macro inputs %7.1f ps" [$inst getName] \
    $enable_slack [worst_slack_to $macro_inputs func_ss]]
}
if {[llength $gate_lines] > 0} {
  set report [open [file join $report_dir place_trial.rpt] a]
  puts $report ""
  puts $report "data bank gates, func_ss setup (ideal clocks): enable check, worst macro input of the bank"
  puts $report [join [lsort $gate_lines] "\n"]
  close $report
}
