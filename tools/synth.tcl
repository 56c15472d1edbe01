# -----------------------------------------------------------------------------
# synth.tcl : synthesis of rfe at the SS corner
# -----------------------------------------------------------------------------

# Words: output folder, package file, "stages" to write the inner stages
# that guide the equivalence check, the func constraints and the defines.
# The package is rtl/rfe_pkg.sv, or a copy under build/ with another
# RFE_READS; the constraints are the base's unless a speed grade names its
# own. Only a revision sets defines (RFE_LP for the gated data clocks).
lassign $argv out package stages sdc defines
file mkdir $out
if {$sdc eq ""} {
    set sdc constraints/rfe_func.sdc
}

set threads 4
set kit $env(FLOW_HOME)/platforms/asap7
set lib $kit/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set_thread_count $threads

# SS corner (0.63 V, 100 C), at which setup is signed off. RVT comes first and
# gives the flops; LVT is there for paths that RVT cannot close. SLVT is left
# out: the cap is 35% of cells, and it is added only if RVT and LVT miss.
foreach vt {RVT LVT} {
    read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macros last: their files are in ns and pF, and the first library sets the
# units (ps and fF). They have only a typical view; the SDC derates them.
read_liberty $lib/fakeram_256x128.lib
read_liberty $lib/fakeram7_256x32.lib
read_liberty $lib/fakeregfile_32x46.lib

# Technology and cell LEF for the wire estimate and pin access
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $kit/setRC.tcl

# DFFHQx4 has no scan twin; every flop is swapped to SDFH* after the
# floorplan, so synthesis uses DFFHQN* only and no scan flop itself.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*}

# No asynchronous set or reset, no latch, no falling edge in this design
set_dont_use {DFFASRHQN* DHL* DLL* DFFL*}

# Drives below x1 (xp, x1p) are barred, as in the kit's own flow settings, to
# ease routing congestion
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set sources [list $package]
foreach file [lsort [glob rtl/rfe*.sv]] {
    if {[file tail $file] ne "rfe_pkg.sv"} {
        lappend sources $file
    }
}
set define_options {}
foreach name $defines {
  lappend define_options -define $name
}
read_rtl -top rfe {*}$define_options {*}$sources
set_reset_inputs core_rst_n

# Registers pair by name with the RTL for sign-off's structural check: none is
# dropped or joined for being constant or equal, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules for the report by module; logic is still optimised
# across their borders, and the netlist is written flat.
set_keep_hierarchy -all -across

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# The clock gates are instantiated; one whose enable is constant would
# otherwise be removed.
set clock_gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

if {$stages eq "stages"} {
    synthesize -stages $out/stages
} else {
    synthesize
}

write_netlist -flat -paths $out/rfe.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt

# The estimate buffers wide nets and builds a clock tree, as layout will; the
# timer's own paths leave wide nets unbuffered, so they only rank logic depth.
report_estimate -path_count 4 > $out/worst_paths.rpt
report_checks -path_count 10 -digits 1 > $out/ideal_paths.rpt
report_checks -path_count 200 -format end -digits 1 > $out/ideal_endpoints.rpt

set estimate [open $out/worst_paths.rpt]
set estimate_slack {}
foreach {match slack} [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]] {
    lappend estimate_slack $slack
}
close $estimate

# totals by kind and threshold voltage
set count(all) 0
foreach kind {flop clock_gate buffer inverter tie macro logic} {
    set count($kind) 0
    set area($kind) 0.0
}
foreach vt {R L SL} {
    set count($vt) 0
}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[string match DFF* $name]} {
        set kind flop
    } elseif {[string match ICG* $name]} {
        set kind clock_gate
    } elseif {[string match TIE* $name]} {
        set kind tie
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $cell is_inverter]} {
        set kind inverter
    } else {
        set kind logic
    }
    incr count(all)
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        incr count($vt)
    }
}

# cells and flops by unit, from the instance paths of the flat netlist; cells
# that optimisation moved across a unit's border count at the top
set netlist [open $out/rfe.v]
foreach line [split [read $netlist] "\n"] {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master instance]} {
        continue
    }
    set unit (top)
    if {[regexp {^([^.]+)\.} $instance -> path]} {
        regsub {\[[0-9]+\]$} $path {[*]} unit
    }
    dict incr unit_cells $unit
    dict incr unit_flops $unit [string match DFF* $master]
}
close $netlist

set summary [open $out/summary.rpt w]
puts $summary "package    $package"
puts $summary "period     [format %.0f [get_property [get_clocks core_clk] period]] ps, func, SS 0.63 V 100 C"
puts $summary "setup slack, layout estimate: [format %.1f [lindex [lsort -real $estimate_slack] 0]] ps"
puts $summary "setup slack, ideal clock, unbuffered wide nets: [format %.1f [worst_slack -max]] ps"
puts $summary ""
puts $summary [format "%-12s %8s %12s" kind cells area_um2]
foreach kind {flop clock_gate buffer inverter tie logic macro} {
    puts $summary [format "%-12s %8d %12.1f" $kind $count($kind) $area($kind)]
}
puts $summary [format "%-12s %8d" total $count(all)]
puts $summary ""
set standard [expr {$count(all) - $count(macro)}]
foreach vt {R L SL} {
    set share [expr {$standard > 0 ? 100.0 * $count($vt) / $standard : 0.0}]
    puts $summary [format "vt_%-9s %8d %11.1f%%" $vt $count($vt) $share]
}
puts $summary ""
puts $summary [format "%-12s %8s %8s" unit cells flops]
foreach unit [lsort [dict keys $unit_cells]] {
    puts $summary [format "%-12s %8d %8d" $unit [dict get $unit_cells $unit] [dict get $unit_flops $unit]]
}
close $summary
