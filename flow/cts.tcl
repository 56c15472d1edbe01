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
# macro inputs. A data macro's clock pin is taken off core_clk here; a tag
# macro's pins hang on clock gates of its wrapper, whose clock pins are taken
# off instead. Both are joined to the register tree below.
set macro_clock_pins {}
set macro_gate_pins {}
set data_gate_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate_pin [[$driver getInst] findITerm CLK]
      if {[string match fakeram* [[$inst getMaster] getName]]} {
        if {$gate_pin ni $data_gate_pins} {
          lappend data_gate_pins $gate_pin
        }
      } elseif {$gate_pin ni $macro_gate_pins} {
        lappend macro_gate_pins $gate_pin
      }
    } else {
      lappend macro_clock_pins $iterm
    }
  }
}
proc beside_pin {iterm} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [[$iterm getInst] getBBox]
  set step [ord::microns_to_dbu 2.0]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    return [list [expr {[$box xMin] - $step}] $pin_y]
  }
  return [list [expr {[$box xMax] + $step}] $pin_y]
}

# Gates of the tag and data macros: an ICGx4 beside the mean of its macro
# clock pins
proc place_macro_gate {gate_pin} {
  set gate [$gate_pin getInst]
  set sum_x 0
  set sum_y 0
  set macro_pins [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  foreach iterm $macro_pins {
    lassign [beside_pin $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  $gate setLocation [expr {$sum_x / [llength $macro_pins]}] [expr {$sum_y / [llength $macro_pins]}]
  $gate setPlacementStatus PLACED
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
}

# A data macro's own BUFx12 at (x, y), from 'source' to the macro's clock pin
proc add_macro_clock_buffer {block iterm source x y} {
  set inst_name [[$iterm getInst] getName]
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Macro clocks as sinks (macro_clocks_as_sinks): each data macro's BUFx12
# and each gate stand beside their pins before the build, on core_clk, and
# the builder balances them with the flops. Hung on the built tree instead,
# their loads slowed inner nodes that the builder had sized without them,
# and the base's skew at SS went from 11.5 ps as built to 48.9 ps (run r23).
set macro_leaf_report {}
if {$macro_clocks_as_sinks} {
  set clock_net [[$block findBTerm core_clk] getNet]
  foreach iterm $macro_clock_pins {
    set inst_name [[$iterm getInst] getName]
    lassign [beside_pin $iterm] x y
    $iterm disconnect
    add_macro_clock_buffer $block $iterm $clock_net $x $y
    lappend macro_leaf_report [format "  %-44s %-5s buffer beside the pin, a sink of the tree" \
      $inst_name [[$iterm getMTerm] getName]]
  }
  foreach gate_pin [concat $macro_gate_pins $data_gate_pins] {
    place_macro_gate $gate_pin
    lappend macro_leaf_report [format "  %-44s gate beside its macro pins, a sink of the tree" \
      [[$gate_pin getInst] getName]]
  }
  detailed_placement
} else {
  foreach iterm [concat $macro_clock_pins $macro_gate_pins $data_gate_pins] {
    $iterm disconnect
  }
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is that of M2; the trunks
# route on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Trunks and leaves from the settings' buffers. A skew limit of 30 ps
# keeps the tree from spending skew on data paths, which the port registers'
# check at sign-off would not accept.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew 30 \
  -no_inverters {*}$tree_options

set cells_tree [standard_cell_count $block]

# Inner tree nodes built as BUFx4 (revision only, trunk_buffer set): once
# the tree was evened out, one such node drove 14 branches and took 82 ps
# at SS, and the port registers below it came 53 ps after the flops' mean
# (run r20). Each is swapped for trunk_buffer in place, so that the tree
# keeps its shape.
set trunk_report {}
if {$trunk_buffer ne ""} {
  set trunk_master [[ord::get_db] findMaster $trunk_buffer]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "BUFx4_ASAP7_75t_R"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set branches 0
    set registers 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr branches
      } else {
        incr registers
      }
    }
    if {$branches > 0 && $registers == 0} {
      $inst swapMaster $trunk_master
      lappend trunk_report [format "  %-30s %2d branches, BUFx4 to %s" [$inst getName] $branches $trunk_buffer]
    }
  }
}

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

# The branch net a given number of levels above a leaf buffer
proc branch_above {leaf_buffer levels} {
  set net [[$leaf_buffer findITerm A] getNet]
  for {set level 1} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# The ungated leaf buffer nearest to (x, y), and its distance
proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [list [$best getInst] $best_distance]
}

# A point 2 um out from the macro's edge on the side of the pin

set leaves [ungated_leaves $block]
if {$macro_clocks_as_sinks} {
  set macro_clock_pins {}
  set macro_gate_pins {}
  set data_gate_pins {}
}

# Each data macro gets a BUFx12 of its own beside its clock pin, which loads
# 25 fF, as much as 40 flops. It takes its clock two levels above the nearest
# leaf buffer: one level above the leaf, the macros came 13 to 50 ps after
# the flops' mean at SS.
foreach iterm $macro_clock_pins {
  set inst_name [[$iterm getInst] getName]
  lassign [beside_pin $iterm] x y
  lassign [nearest_leaf $leaves $x $y] leaf_buffer distance
  set parent [branch_above $leaf_buffer 2]

  add_macro_clock_buffer $block $iterm $parent $x $y
  lappend macro_leaf_report [format "  %-44s %-5s buffer, from %-30s %6.1f um from leaf %s" \
    $inst_name [[$iterm getMTerm] getName] [$parent getName] [ord::dbu_to_microns $distance] [$leaf_buffer getName]]
}

# Each tag macro clock gate moves beside the pin that it drives: placed by
# its enable, a gate ended up far enough from its pin to clock the macro up
# to 220 ps after the flops' mean (run r07). It is sized up from the
# wrapper's x1 for the pin's 25 fF and takes its clock three levels above the
# nearest leaf buffer, since ICGx4 takes some 50 ps longer than the BUFx12.
set macro_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach gate_pin $macro_gate_pins {
  set gate [$gate_pin getInst]
  set macro_pins [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  lassign [beside_pin [lindex $macro_pins 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $gate swapMaster $macro_gate_master

  lassign [nearest_leaf $leaves $x $y] leaf_buffer distance
  set parent [branch_above $leaf_buffer 3]
  $gate_pin connect $parent
  foreach iterm $macro_pins {
    lappend macro_leaf_report [format "  %-44s %-5s gate,   from %-30s %6.1f um from leaf %s" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$parent getName] \
      [ord::dbu_to_microns $distance] [$leaf_buffer getName]]
  }
}

# Data bank gates (low-power revision): each stands in the bank's pin
# channel, midway between the clock pins of its two macros, and starts from
# the tag gates' tap. Its tap and size are chosen below from the timed tree.
proc gate_macro_pins {gate} {
  return [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

foreach gate_pin $data_gate_pins {
  set gate [$gate_pin getInst]
  set sum_x 0
  set sum_y 0
  set macro_pins [gate_macro_pins $gate]
  foreach iterm $macro_pins {
    lassign [beside_pin $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $macro_pins]}]
  set y [expr {$sum_y / [llength $macro_pins]}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $gate swapMaster $macro_gate_master

  lassign [nearest_leaf $leaves $x $y] leaf_buffer distance
  $gate_pin connect [branch_above $leaf_buffer 3]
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
# from the mean (sign-off's port register check allows 5% of the
# period or 30 ps: 47.15 ps at 943 ps).
# Evened out by skew alone, before the repair of setup takes the slack back.
estimate_parasitics -placement
repair_clock_tree -no_timing

# -----------------------------------------------------------------------------
# Constraints again, then repair
# -----------------------------------------------------------------------------

reread_constraints_scenes
estimate_parasitics -placement

if {[llength $data_gate_pins] > 0} {
  source [file join $project_dir scripts data_gate_taps.tcl]
  set data_gate_report [choose_data_gate_taps $block $data_gate_pins $leaves]
  detailed_placement
  estimate_parasitics -placement
}

# Slew and load of the nets that the tree changed
repair_design

# Setup at SS in func; the shift mode and FF have slack to spare.
set_opt_config -keep_reset_gates 1
if {$tree_setup_margin > 0} {
  repair_timing -setup -setup_margin $tree_setup_margin
} else {
  repair_timing -setup
}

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
puts $report "macro clock pins: macro, pin, buffer or gate, its clock net, distance to the nearest leaf buffer"
puts $report [join $macro_leaf_report "\n"]
puts $report ""
if {[llength $data_gate_pins] > 0} {
  puts $report "data bank gates: tap and size, latency at the macro pins against the flops' mean"
  puts $report [join $data_gate_report "\n"]
  puts $report "data banks' macro inputs, worst slack after repair"
  puts $report [join [data_bank_slacks $data_gate_pins] "\n"]
  puts $report ""
}
if {$trunk_buffer ne ""} {
  puts $report "inner tree nodes swapped from BUFx4"
  puts $report [join $trunk_report "\n"]
  puts $report ""
}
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
