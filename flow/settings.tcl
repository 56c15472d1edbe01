# -----------------------------------------------------------------------------
# settings.tcl : kit files and values shared by the layout stages
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Folders
# -----------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] ..]]

# Layout build folder; the stages pass their databases through it.
if {[info exists ::env(BUILD)]} {
  set build_dir [file normalize $::env(BUILD)]
} else {
  set build_dir [file join $project_dir build layout]
}
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# Synthesized netlist and the constraints of both modes; each may be pointed
# elsewhere.
if {[info exists ::env(NETLIST)]} {
  set netlist_file [file normalize $::env(NETLIST)]
} else {
  set netlist_file [file join $project_dir build syn rfe.v]
}
if {[info exists ::env(SDC)]} {
  set sdc_file [file normalize $::env(SDC)]
} else {
  set sdc_file [file join $project_dir constraints rfe_func.sdc]
}
if {[info exists ::env(SHIFT_SDC)]} {
  set shift_sdc_file [file normalize $::env(SHIFT_SDC)]
} else {
  set shift_sdc_file [file join $project_dir constraints rfe_shift.sdc]
}

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir      [file join $platform_dir lef]
set lib_dir      [file join $platform_dir lib NLDM]

set tech_lef  [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs [list \
  [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef] \
  [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef] \
  [file join $lef_dir asap7sc7p5t_28_SL_1x_220121a.lef]]
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46}

# Setup is judged at SS (0.63 V, 100 C); synthesis may use all three Vt.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    [file join $lib_dir asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz] \
    [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz] \
    [file join $lib_dir asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz] \
    [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz] \
    [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# The macros have one typical view; the SDC derates it.
foreach master $macro_masters {
  lappend slow_libs [file join $lib_dir $master.lib]
}

# Hold is judged at SS and FF (0.77 V, 0 C). The macros' typical view stands
# in both corners.
set fast_libs [lmap lib $slow_libs {string map {_SS_nldm _FF_nldm} $lib}]

# -----------------------------------------------------------------------------
# Values
# -----------------------------------------------------------------------------

# At most 8 threads per run on the shared machine; two runs side by side take
# 4 each (make's THREADS).
set thread_count 8
if {[info exists ::env(THREADS)]} {
  set thread_count [expr {min(8, $::env(THREADS))}]
}

set site_name   asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_R

# Low-drive and fractional cells crowd the pins; scan flops and clock gates
# come only from the netlist and the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Signals route on M2 to M7 (requirements, Floorplan and power); the clock
# starts at M4 for lower resistance.
set signal_layers M2-M7
set clock_layers  M4-M7

# Global routing holds capacity back for the detailed router's vias and pin
# access, which crowd M2 and M3 above the cells' M1 pins; wires only pass
# through M4 to M7. With a flat quarter on every layer, as the kit's own flow
# has it, two M4 edges of the centre channel stayed one track over. The
# placement's congestion estimate and the route stage use the same values.
proc set_routing_adjustments {} {
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.15
}

# -----------------------------------------------------------------------------
# Loading
# -----------------------------------------------------------------------------

proc read_kit {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef [file join $::lef_dir $master.lef]
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# From the clock tree on, every step times four scenes: func and shift, each
# at SS and FF. Libraries read later replace delays of the same cells, so the
# scenes name their files.
proc read_kit_scenes {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef [file join $::lef_dir $master.lef]
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  foreach lib $::fast_libs {
    if {$lib ni $::slow_libs} {
      read_liberty $lib
    }
  }
}

proc read_constraints_scenes {} {
  read_sdc -mode func $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
  define_scene func_ss  -mode func  -liberty $::slow_libs
  define_scene func_ff  -mode func  -liberty $::fast_libs
  define_scene shift_ss -mode shift -liberty $::slow_libs
  define_scene shift_ff -mode shift -liberty $::fast_libs
  set_mode func
  source [file join $::platform_dir setRC.tcl]
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# After the tree both modes read their constraints again, so that the port
# budgets count from the mean clock arrival of the built tree.
proc reread_constraints_scenes {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
  set_mode func
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source [file join $::platform_dir setRC.tcl]
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# -----------------------------------------------------------------------------
# Counts
# -----------------------------------------------------------------------------

# Standard cells as the size target counts them: no macros, taps or fill.
proc standard_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc standard_cell_count {block} {
  return [llength [standard_cells $block]]
}

proc standard_cell_area {block} {
  set area 0.0
  foreach inst [standard_cells $block] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# -----------------------------------------------------------------------------
# Floorplan values
# -----------------------------------------------------------------------------

# Die width and height in um; empty gives the 1.25:1 outline from the
# netlist's area.
set die_size ""

# West strip between the west edge and the first bank pair, in um
set west_strip 15.0

# Set to 1, global placement judges its routes against the capacity that
# the route stage holds back (set_routing_adjustments), not the full tracks
set place_route_adjustments 0

# Demand to capacity that global placement aims at where it swells cells
# for routes; empty keeps the placer's default of 1.0
set place_routability_target ""

# Side of the east region that takes the tag cluster, flush with the north
# edge: east (the north-east corner) or west (against the north bank row)
set tag_cluster_side east

# M7 straps moved east by this many M7 tracks, a multiple of 3 so that they
# stay on the free tracks between reserved ones. The straps repeat every
# 5.76 um (90 tracks), and where they cross each 6.08 um tag column depends
# on the outline.
set m7_strap_shift 0

# Registers held to the centre channel's west mouth, by name pattern, and
# the depth of that region east of the west strip, in um
set west_edge_registers {}
set west_mouth_depth    10.0

# Spare islands, where a derivative must keep another layout's count; empty
# gives about 1% of the cells
set spare_islands ""

# Span of the west edge that takes the fill and miss pins of a derivative
# placed in the base's pin order, centred on the centre channel, in um
set west_pin_span 22.0

# -----------------------------------------------------------------------------
# Closing values
# -----------------------------------------------------------------------------

# The base reads its constraints after the tree and before extraction, so its
# port budgets count from the mean arrival of the estimated tree. Set to 1,
# the route and finish stages read them again on extracted wires, as
# sign-off does, before the last repair and the reports.
set reread_on_extraction 0

# Hold margin of the repair on extracted wires, in ps
set routed_hold_margin 2

# Setup margin of the repair after the tree, in ps
set tree_setup_margin 0

# Set to 1, the data macros' clock buffers and the macro clock gates are
# placed beside their pins before the tree and balanced by the builder as
# its sinks; 0 hangs them on the built tree
set macro_clocks_as_sinks 0

# Tree buffers: BUFx12 trunks and BUFx4 to BUFx12 at the leaves
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# Options of the tree builder beyond the stage's own
set tree_options {}

# Inner tree nodes that the builder made BUFx4 are swapped for this buffer;
# empty keeps them.
set trunk_buffer ""

# -----------------------------------------------------------------------------
# Speed grade and revision
# -----------------------------------------------------------------------------

# A speed grade's or a revision's own values replace those above and the
# stages' defaults.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source [file join $project_dir $::env(GRADE_SETTINGS)]
}
