# -----------------------------------------------------------------------------
# cts.tcl : clock tree, macro clocks, setup and hold repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_kit_scenes
read_db [file join $build_dir place.odb]
read_constraints_scenes
set block [ord::get_db_block]

# Repair buffers need no SLVT; its share is capped at 35% of cells.
set_dont_use *_ASAP7_75t_SL

set cells_placed [standard_cell_count $block]

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder puts macro clock pins on a tree of their own that arrives
# well before the registers, which costs thousands of hold buffers at the
# macro inputs. The pins are taken off core_clk here and joined to the
# register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is that of M2; the trunks
# route on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# BUFx12 trunks and BUFx4 to BUFx12 at the leaves. A skew limit of 30 ps
# keeps the tree from spending skew on data paths, which the port registers'
# check at sign-off would not accept.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list $clock_buffers \
  -max_skew 30 \
  -no_inverters

set cells_tree [standard_cell_count $block]

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------

# Ungated leaves: clock nets that reach scan flops and pass no clock gate on
# their way from core_clk, each with its driving buffer.
proc ungated_leaves {block} {
  set pending [list [[$block findBTerm core_clk] getNet]]
  set leaves {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master_name]} {
        incr flops
      } elseif {[string match BUF* $master_name]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {$flops > 0 && $driver ne "NULL"} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# Each macro gets a BUFx12 of its own beside its clock pins. A macro clock
# pin loads 25 fF, as much as 40 flops, so it joins no leaf net.
set macro_clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set leaves [ungated_leaves $block]
set macro_leaf_report {}
set macro_pins_by_inst [dict create]
foreach iterm $macro_clock_pins {
  dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm
}
dict for {inst_name iterms} $macro_pins_by_inst {
  set macro [$block findInst $inst_name]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y

  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # The buffer takes its clock two levels above the nearest ungated leaf
  # buffer. Its input wire runs from the branch to the macro's edge: one
  # level above the leaf, the macros came 13 to 50 ps after the flops' mean
  # at SS.
  set leaf_buffer [$best getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set branch_driver [$parent getFirstOutput]
  if {$branch_driver ne "NULL" && [string match BUF* [[[$branch_driver getInst] getMaster] getName]]} {
    set parent [[[$branch_driver getInst] findITerm A] getNet]
  }

  # Outside the macro's keep-out, on the side of its pins
  set box [$macro getBBox]
  set step [ord::microns_to_dbu 2.0]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $step}]
  } else {
    set x [expr {[$box xMax] + $step}]
  }

  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
  set buffer [odb::dbInst_create $block $macro_clock_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  lappend macro_leaf_report [format "  %-44s %-10s from %-36s %6.1f um from leaf [$leaf_buffer getName]" \
    $inst_name [join [lmap iterm $iterms {[$iterm getMTerm] getName}] ,] [$parent getName] \
    [ord::dbu_to_microns $best_distance]]
}
global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------

# Stitched by place, a chain changes leaf every few flops, and each change is
# a shift path whose hold the skew between two leaves eats: 2,215 hold
# buffers on SI pins in the first run of this stage. Reordered so that flops
# of one leaf follow each other, a chain changes leaf once per leaf.
source [file join $project_dir scripts scan_reorder.tcl]
set chains [reorder_scan_chains $block 8]

# -----------------------------------------------------------------------------
# Tree evened out
# -----------------------------------------------------------------------------

# The builder's own estimate gave 14 ps of skew; the timer, on the same
# wires, 67 ps between flops midway at SS, with port registers up to 44 ps
# from the mean (sign-off's port register check allows 30 ps on this kit).
# Evened out by skew alone, before the repair of setup takes the slack back.
estimate_parasitics -placement
repair_clock_tree -no_timing

# -----------------------------------------------------------------------------
# Constraints again, then repair
# -----------------------------------------------------------------------------

reread_constraints_scenes
estimate_parasitics -placement

# Slew and load of the nets that the tree changed
repair_design

# Setup at SS in func; the shift mode and FF have slack to spare.
set_opt_config -keep_reset_gates 1
repair_timing -setup

# Hold in both modes at SS and FF, with 10 ps in hand for the difference
# between this estimate and extraction. Every macro input needs 50 ps of
# hold from its Liberty view, at each corner. Only the ends that miss the
# margin are mended; the repair otherwise pads ends that meet it as well.
set cells_before_hold [standard_cell_count $block]
repair_timing -hold -hold_margin 10 -hold_missed_only
set cells_after_hold [standard_cell_count $block]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set report_file [file join $report_dir cts.rpt]
set report [open $report_file w]
puts $report "cells_placed      $cells_placed (no taps, no macros, before the tree)"
puts $report "cells_tree        $cells_tree (after the tree)"
puts $report "cells_setup       $cells_before_hold (after setup repair)"
puts $report "cells_hold        $cells_after_hold (after hold repair, func and shift, SS and FF)"
puts $report "hold_cells_added  [expr {$cells_after_hold - $cells_before_hold}]"
puts $report "cell_area_um2     [format %.1f [standard_cell_area $block]]"
puts $report ""
puts $report "worst slack, ns (estimated wires, propagated clocks)"
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts $report [format "  %-9s setup %7.3f  hold %7.3f" $scene \
    [expr {[worst_slack -max -scene $scene] / 1000.0}] \
    [expr {[worst_slack -min -scene $scene] / 1000.0}]]
}
puts $report ""
puts $report "macro clock buffers: macro, pins, input net, distance from the pins to the nearest leaf buffer"
puts $report [join $macro_leaf_report "\n"]
puts $report ""
puts $report "scan chains after reordering (chain, flops, first, last, clock leaves)"
foreach chain $chains {
  puts $report "  $chain"
}
close $report

# The tree is the same in both modes; its figures are given in func.
source [file join $project_dir scripts clock_report.tcl]
set report [open $report_file a]
puts $report ""
puts $report "clock tree"
foreach scene {func_ss func_ff} {
  puts $report [join [clock_report $scene] "\n"]
}
close $report
report_checks -path_delay max -scenes func_ss -group_path_count 5 -format end -digits 1 > [file join $report_dir cts_paths.rpt]
report_checks -path_delay max -scenes func_ss -digits 1 >> [file join $report_dir cts_paths.rpt]
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 1 >> [file join $report_dir cts_paths.rpt]
}

write_db [file join $build_dir cts.odb]

# -----------------------------------------------------------------------------
# Stage checks
# -----------------------------------------------------------------------------

# Design review DR-5: no register is unclocked in either mode.
set stage_misses 0
foreach mode {func shift} {
  set_mode $mode
  set unclocked [file join $report_dir cts_unclocked_$mode.rpt]
  check_setup -verbose -no_clock > $unclocked
  if {[file size $unclocked] > 0} {
    puts "Error: registers without a clock in $mode, see $unclocked"
    incr stage_misses
  }
}
set_mode func

if {$stage_misses > 0} {
  exit 1
}
