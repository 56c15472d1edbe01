# -----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, rows, M7 reservation, grid, pins, scan
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_kit
read_verilog $netlist_file
link_design rfe

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Standard-cell area of the scan netlist: each flop counts as its scan twin,
# since the swap below comes after the outline is fixed.
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    continue
  }
  if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin_name]} {
    set master [$db findMaster $twin_name]
  }
  set cell_area [expr {$cell_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
}

# Core area = (cells + macros) / 0.46, 1.25:1 wide. The core is a whole number
# of 2.7 x 2.16 um units, so that the ratio is exact, rows (0.27 um) and sites
# (0.054 um) fit, and the core's corner keeps the M1 and M2 track grid.
set target_utilisation 0.46
set aspect_ratio       1.25
set unit_y             2.16
set unit_x             [expr {$aspect_ratio * $unit_y}]
set core_target [expr {($cell_area + $macro_area) / $target_utilisation}]
set units       [expr {round(sqrt($core_target / ($unit_x * $unit_y)))}]

# From RTL freeze the outline is fixed: CORE_UNITS then gives the unit count.
if {[info exists ::env(CORE_UNITS)]} {
  set units $::env(CORE_UNITS)
}
set core_width  [expr {$units * $unit_x}]
set core_height [expr {$units * $unit_y}]

# A derivative's own slot (die_size in its settings) replaces the 1.25:1
# outline; the margins stay one unit.
if {$die_size ne ""} {
  lassign $die_size die_width die_height
  set core_width  [expr {$die_width - 2 * $unit_x}]
  set core_height [expr {$die_height - 2 * $unit_y}]
}

# One unit of margin round the core keeps the die at 1.25:1 too and leaves
# the pins room away from the first row.
set core_x0 $unit_x
set core_y0 $unit_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $unit_x}]
set die_y1  [expr {$core_y1 + $unit_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $site_name
source [file join $platform_dir openRoad make_tracks.tcl]
read_constraints

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Instances of a macro master, ordered by the first index in their names
# (the bank or tag number of the generate loops).
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        set index 0
      }
      lappend found [list $index [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 $found]] {lindex $entry 2}]
}

# Places a macro with its lower-left corner at (x, y) in um. A mirrored
# macro is moved up by up to one M4 pitch, so that its M4 pins sit on
# M4 tracks (R0 pins do at any multiple of 0.048 um).
proc place_macro_at {inst x y orient} {
  set m4_pitch 0.048
  set master [$inst getMaster]
  set height [dbu [$master getHeight]]
  if {$orient in {MX R180}} {
    set pin_offset [expr {fmod($height - 0.060, $m4_pitch)}]
    set y [expr {$y + fmod($m4_pitch + 0.012 - $pin_offset, $m4_pitch)}]
  }
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

set data_low  [macros_of fakeram_256x128]
set data_high [macros_of fakeram7_256x32]
set tags      [macros_of fakeregfile_32x46]
if {[llength $data_low] != 8 || [llength $data_high] != 8 || [llength $tags] != 8} {
  puts "Error: expected 8 macros of each kind, found [llength $data_low],\
        [llength $data_high] and [llength $tags]"
  exit 1
}

# Data banks: bank b = {parity, column}. North row holds parity 0 and south
# row parity 1, flush with the core edges; columns run west to east from the
# west strip. The 256x128 is mirrored, so that its pins face those of the
# 256x32 across one channel. The south row is mirrored about x as well, so
# that both rows turn their read data pins towards the centre channel.
set bank_channel 10.0
set low_width    [dbu [[[lindex $data_low 0] getMaster] getWidth]]
set low_height   [dbu [[[lindex $data_low 0] getMaster] getHeight]]
set high_width   [dbu [[[lindex $data_high 0] getMaster] getWidth]]
set high_height  [dbu [[[lindex $data_high 0] getMaster] getHeight]]
set pair_width   [expr {$low_width + $bank_channel + $high_width}]

for {set bank 0} {$bank < 8} {incr bank} {
  set column [expr {$bank % 4}]
  set parity [expr {$bank / 4}]
  set x_low  [expr {$core_x0 + $west_strip + $column * $pair_width}]
  set x_high [expr {$x_low + $low_width + $bank_channel}]
  if {$parity == 0} {
    place_macro_at [lindex $data_low $bank]  $x_low  [expr {$core_y1 - $low_height}]  MY
    place_macro_at [lindex $data_high $bank] $x_high [expr {$core_y1 - $high_height}] R0
  } else {
    place_macro_at [lindex $data_low $bank]  $x_low  $core_y0 R180
    place_macro_at [lindex $data_high $bank] $x_high $core_y0 MX
  }
}
set banks_east [expr {$core_x0 + $west_strip + 4 * $pair_width}]

# Pin channels: each bank's two macros turn some 340 M4 pins into its 10 um
# channel. Filled by global placement, the channels overflowed in global
# routing where the pins leave the 256x128 (banks 6 and 7). A soft blockage
# over each channel, the height of the 256x128, keeps global placement out;
# repair and legalisation still put the macros' hold buffers there. A cap on
# density is no choice here: the channel's taps and end caps would stand
# under it.
for {set bank 0} {$bank < 8} {incr bank} {
  set low_box  [[lindex $data_low $bank] getBBox]
  set high_box [[lindex $data_high $bank] getBBox]
  create_blockage -soft \
    -region [list [dbu [$low_box xMax]] [dbu [$low_box yMin]] [dbu [$high_box xMin]] [dbu [$low_box yMax]]]
}

# Tag banks: north-east corner, two rows of facing pairs, row 0 (parity 0)
# flush with the north edge. Tag t serves bank t. Each pair's channel opens
# south, towards tag lookup and the miss tracker.
set tag_channel 10.0
set tag_width   [dbu [[[lindex $tags 0] getMaster] getWidth]]
set tag_height  [dbu [[[lindex $tags 0] getMaster] getHeight]]
set tag_pair    [expr {2 * $tag_width + $tag_channel}]
set tags_west   [expr {$core_x1 - 2 * $tag_pair}]

# A narrower east region takes the cluster at its west end, against the
# north bank row, so that the north pins' window lies above the front end
# in the north-east corner.
if {$tag_cluster_side eq "west"} {
  set tags_west $banks_east
}

for {set tag 0} {$tag < 8} {incr tag} {
  set column [expr {$tag % 4}]
  set row    [expr {$tag / 4}]
  set x [expr {$tags_west + ($column / 2) * $tag_pair + ($column % 2) * ($tag_width + $tag_channel)}]
  set y [expr {$core_y1 - ($row + 1) * $tag_height}]
  if {$column % 2 == 0} {
    place_macro_at [lindex $tags $tag] $x $y MY
  } else {
    place_macro_at [lindex $tags $tag] $x $y R0
  }
}
set tags_south [expr {$core_y1 - 2 * $tag_height}]

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

# Rows stop 1 um short of each macro: keeps the M4 pins reachable and the
# cells out of the macros' M1-M4 obstructions. Taps every 25 um hold every
# cell within sign-off's 30 um; row pieces too short for a tap are dropped.
set halo_x 1.08
set halo_y 1.08
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Supply pins are the M9 straps, for the top's bumps.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9

# Cell rails
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins

# M5 straps also cross the macros' M4 supply stripes
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 carries single-track straps on the two free tracks between reserved
# ones: VDD on the first, VSS on the second, every 5.76 um (90 tracks). The
# offset places the first strap's centre line.
set m7_grid    [$block findTrackGrid [$tech findLayer M7]]
set m7_origin  [dbu [lindex [$m7_grid getGridX] 0]]
set m7_pitch   0.064
set m7_first   [expr {$m7_origin + $m7_pitch * (3 * ceil(($core_x0 + 1.0 - $m7_origin) / (3 * $m7_pitch)) + 1)}]
if {$m7_strap_shift != 0} {
  if {$m7_strap_shift % 3 != 0 || $m7_strap_shift < 0 || $m7_strap_shift >= 90} {
    error "floorplan: m7_strap_shift $m7_strap_shift is no multiple of 3 tracks from 0 to 87"
  }
  set m7_first [expr {$m7_first + $m7_pitch * $m7_strap_shift}]
}
add_pdn_stripe -grid core_grid -layer M7 -width 0.032 -spacing 0.032 -pitch 5.76 \
  -offset [expr {$m7_first - $core_x0}] -starts_with POWER

# M8 and M9 carry no signals. Single-track M7 straps have 12.5 ohm/um, so
# M8 at 5.4 um keeps each M7 run short: at 21.6 um, M7 alone gave 50 mV of
# the tag cluster's 80 mV drop (run r07).
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0

# Cut pitches: V6 and V8 arrays at the default pitch break the deck's spacing.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Data macros take the M5 straps on their M4 supply stripes.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} -halo [list $halo_x $halo_y]
add_pdn_connect -grid macro_grid -layers {M4 M5}

# Tag macros drew 6.8 mW each in 6.08 x 16.8 um with free-running clocks
# (run r07). Each of their M4 supply stripes met one 0.12 um M5 strap of the
# core grid, and M5 and M6 then carried most of the drop. Their own M5
# straps every 0.54 um and M6 straps every 1.536 um cover each macro's
# outline. M6 every 0.768 um took the tracks that reach the pair channels
# across the westmost macros: 9 edges overflowed there.
define_pdn_grid -name tag_grid -voltage_domains CORE -macro \
  -cells {fakeregfile_32x46} -halo [list $halo_x $halo_y] -grid_over_boundary
add_pdn_stripe -grid tag_grid -layer M5 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.2
add_pdn_stripe -grid tag_grid -layer M6 -width 0.16 -spacing 0.608 -pitch 1.536 -offset 0.3
add_pdn_connect -grid tag_grid -layers {M4 M5}
add_pdn_connect -grid tag_grid -layers {M5 M6}
add_pdn_connect -grid tag_grid -layers {M6 M7} -cut_pitch 0.078

pdngen

# A tag macro's M6 straps reach the block's grid only through M6 to M7 vias
# over its outline. Where both M7 straps of a net miss the macro's column,
# it has none of that net, and its drop is the M6 straps' alone (11.62% of
# VDD at tag macros 1 and 5 in run r27). Each tag macro's count of each net
# is reported; a macro without one stops the floorplan.
proc via_bottom_layer {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  if {$via eq "NULL"} {
    return ""
  }
  return [[$via getBottomLayer] getName]
}

proc tag_supply_vias {block insts} {
  set counts {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "tag_supply_vias: no net $net_name"
    }
    set centres($net_name) {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        if {[via_bottom_layer $sbox] ne "M6"} {
          continue
        }
        lappend centres($net_name) \
          [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
          [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      }
    }
  }
  foreach inst $insts {
    set box [$inst getBBox]
    set row [list [$inst getName]]
    foreach net_name {VDD VSS} {
      set count 0
      foreach {x y} $centres($net_name) {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          incr count
        }
      }
      lappend row $count
    }
    lappend counts $row
  }
  return $counts
}

set tag_vias [tag_supply_vias $block $tags]

# -----------------------------------------------------------------------------
# M7 reservation
# -----------------------------------------------------------------------------

# The top takes every third M7 track over the whole block. The obstructions
# come after the grid: pdngen drops an M7 strap beside one even at the
# minimum spacing.
source [file join $project_dir scripts m7_reserve.tcl]
set reserved_tracks [reserve_m7_tracks $block]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# A speed grade takes every signal pin of the base's final DEF (PIN_DEF), so
# that the chip's floorplan takes either layout. A derivative with its own
# outline takes each pin's edge and order along it from that DEF
# (PIN_ORDER_DEF) and places the pins in its own windows.
if {[info exists ::env(PIN_DEF)]} {
  source [file join $project_dir scripts pins_from_def.tcl]
  set copied_pins [copy_pins_from_def $block $::env(PIN_DEF)]
  puts "pins: $copied_pins copied from $::env(PIN_DEF)"
} elseif {[info exists ::env(PIN_ORDER_DEF)]} {
  source [file join $project_dir scripts pins_in_order.tcl]
  set north_window [list [um $banks_east] [um $tags_west]]
  if {$tag_cluster_side eq "west"} {
    set north_window [list [um [expr {$tags_west + 2 * $tag_pair}]] [um $core_x1]]
  }
  set centre_y [expr {($core_y0 + $core_y1) / 2}]
  set pin_windows [dict create \
    north $north_window \
    south [list [um 5.0] [um [expr {$die_x1 - 5.0}]]] \
    west  [list [um [expr {$centre_y - $west_pin_span / 2}]] [um [expr {$centre_y + $west_pin_span / 2}]]]]
  set placed_pins [place_pins_in_order $block $::env(PIN_ORDER_DEF) $pin_windows]
  puts "pins: $placed_pins placed in the order of $::env(PIN_ORDER_DEF)"
} else {
  proc ports_matching {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    return $names
  }

  # North: command link, reset and clock, between the north banks and the tags.
  set north_pins [concat [ports_matching cmd_*] core_rst_n core_clk]
  set_io_pin_constraint -pin_names $north_pins \
    -region top:[format %.3f $banks_east]-[format %.3f $tags_west]

  # East: rows out at mid-height, beside the output stage.
  set east_span 80.0
  set mid_y     [expr {($core_y0 + $core_y1) / 2}]
  set_io_pin_constraint -pin_names [ports_matching row_*] \
    -region right:[format %.3f [expr {$mid_y - $east_span / 2}]]-[format %.3f [expr {$mid_y + $east_span / 2}]]

  # West: fill in and miss out, beside the fill buffer and the miss queue.
  set_io_pin_constraint -pin_names [concat [ports_matching fill_*] [ports_matching miss_*]] \
    -region left:*

  # South: chain i's input and output in the i-th eighth of the edge, where its
  # flops are stitched.
  set eighth [expr {$die_x1 / 8}]
  for {set chain 0} {$chain < 8} {incr chain} {
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
      -region bottom:[format %.3f [expr {$chain * $eighth + 1}]]-[format %.3f [expr {($chain + 1) * $eighth - 1}]]
  }
  set_io_pin_constraint -pin_names scan_en -region bottom:*

  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

source [file join $project_dir scripts scan_swap.tcl]
set swapped [swap_scan_flops $block]
global_connect

# -----------------------------------------------------------------------------
# West-edge registers
# -----------------------------------------------------------------------------

# Registers named in west_edge_registers (the miss queue's last stage) are
# held to the centre channel's west mouth, beside their pins; other cells
# may stand there too.
set west_edge_count 0
if {[llength $west_edge_registers] > 0} {
  set mouth [odb::dbRegion_create $block west_mouth]
  $mouth setRegionType INCLUSIVE
  odb::dbBox_create $mouth [um $core_x0] [um [expr {$core_y0 + $low_height}]] \
    [um [expr {$core_x0 + $west_strip + $west_mouth_depth}]] [um [expr {$core_y1 - $low_height}]]
  foreach inst [$block getInsts] {
    foreach pattern $west_edge_registers {
      if {[string match $pattern [$inst getName]]} {
        $mouth addInst $inst
        incr west_edge_count
        break
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set report [open [file join $report_dir floorplan.rpt] w]
puts $report "die_um            [format %.3f $die_x1] x [format %.3f $die_y1]"
puts $report "core_um           [format %.3f $core_width] x [format %.3f $core_height] ($units units)"
puts $report "core_area_um2     [format %.1f [expr {$core_width * $core_height}]]"
puts $report "cell_area_um2     [format %.1f $cell_area] (scan netlist, before placement)"
puts $report "macro_area_um2    [format %.1f $macro_area]"
puts $report "utilisation_pct   [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "banks_east_um     [format %.3f $banks_east]"
puts $report "east_region_um    [format %.3f [expr {$core_x1 - $banks_east}]]"
puts $report "centre_channel_um [format %.3f [expr {$core_height - 2 * $low_height}]]"
puts $report "tag_cluster_um    [format %.3f [expr {2 * $tag_pair}]] x [format %.3f [expr {2 * $tag_height}]]"
if {$tag_cluster_side eq "west"} {
  set window_low  [expr {$tags_west + 2 * $tag_pair}]
  set window_high $core_x1
} else {
  set window_low  $banks_east
  set window_high $tags_west
}
puts $report "north_window_um   [format %.3f [expr {$window_high - $window_low}]] ([format %.3f $window_low] to [format %.3f $window_high])"
puts $report "reserved_m7       $reserved_tracks tracks"
puts $report "west_edge_regs    $west_edge_count held to the centre channel's west mouth"
puts $report "scan_swapped      $swapped flops"
puts $report ""
puts $report "macro placement"
foreach inst [concat $data_low $data_high $tags] {
  set box [$inst getBBox]
  puts $report [format "  %-44s %-18s %-5s %9.3f %9.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [dbu [$box xMin]] [dbu [$box yMin]]]
}
puts $report ""
puts $report "tag supply vias (M6 to M7 over each tag macro)"
set tags_without_vias {}
foreach row $tag_vias {
  lassign $row name vdd_vias vss_vias
  puts $report [format "  %-44s VDD %3d  VSS %3d" $name $vdd_vias $vss_vias]
  if {$vdd_vias == 0 || $vss_vias == 0} {
    lappend tags_without_vias $name
  }
}
close $report

if {[llength $tags_without_vias] > 0} {
  error "floorplan: tag macros without an M6 to M7 via of VDD or VSS: $tags_without_vias"
}

report_design_area
write_db [file join $build_dir floorplan.odb]
write_def [file join $build_dir floorplan.def]
