# -----------------------------------------------------------------------------
# synth_unit.tcl : quick synthesis of one unit at the SS corner
# -----------------------------------------------------------------------------

# Words: unit module, output folder, package file. The unit's ports are timed
# as if each came from a register or went to one, which is how every unit of
# the data path is cut; issue's slot is the exception and arrives late.
lassign $argv unit out package
file mkdir $out

set kit $env(FLOW_HOME)/platforms/asap7
set lib $kit/lib/NLDM

# The machine is shared: two threads
set_thread_count 2

# -----------------------------------------------------------------------------
# Libraries, as the full synthesis reads them
# -----------------------------------------------------------------------------

foreach vt {RVT LVT} {
    read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib/fakeram_256x128.lib
read_liberty $lib/fakeram7_256x32.lib

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $kit/setRC.tcl

# Same cell bars as the full synthesis: no scan flop before the swap, no
# latch or asynchronous flop, no half-drive cells
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*}
set_dont_use {DFFASRHQN* DHL* DLL* DFFL*}
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set sources [list $package rtl/rfe_icg.sv rtl/rfe_datamem.sv rtl/$unit.sv]
read_rtl -top $unit -blackbox fakeram_256x128 -blackbox fakeram7_256x32 {*}$sources

# Registers as the full synthesis keeps them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# core_clk at SS with the setup and hold uncertainty of the requirements
create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Inputs leave a register in another unit: 60 ps for its clock-to-output.
# Issue's slot and read controls come out of its one-cycle loop: 550 ps.
# row_ready is a port with its 380 ps budget.
foreach port [get_ports *] {
    set name [get_property $port name]
    if {[get_property $port direction] ne "input" || $name eq "clk"} {
        continue
    }
    if {[string match iss* $name] || [string match rd_* $name] || [string match next_use* $name]} {
        set_input_delay 550 -clock core_clk $port
    } elseif {$name eq "row_ready"} {
        set_input_delay 380 -clock core_clk $port
    } else {
        set_input_delay 60 -clock core_clk $port
    }
}

# Outputs end on a register in the next unit, after 100 ps of wire
set_output_delay 100 -clock core_clk [all_outputs]

# Instantiated clock gates stay, also where their enable folds to a constant
set clock_gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize
write_netlist -flat $out/$unit.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 5 -digits 1 > $out/worst_paths.rpt
