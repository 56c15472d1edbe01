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

# Synthesized netlist and the func constraints; both may be pointed elsewhere.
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

# -----------------------------------------------------------------------------
# Values
# -----------------------------------------------------------------------------

# At most 8 threads per run on the shared machine.
set thread_count 8

set site_name   asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_R

# Low-drive and fractional cells crowd the pins; scan flops and clock gates
# come only from the netlist and the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Signals route on M2 to M7 (requirements, Floorplan and power); the clock
# starts at M4 for lower resistance.
set signal_layers M2-M7
set clock_layers  M4-M7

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

proc read_constraints {} {
  read_sdc $::sdc_file
  source [file join $::platform_dir setRC.tcl]
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
