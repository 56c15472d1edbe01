# -----------------------------------------------------------------------------
# rfe_func.sdc : functional mode constraints of core_clk
# -----------------------------------------------------------------------------

# Units are the ASAP7 Liberty units: ps and fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# 943 ps in the base. A speed grade sets the period in ps before it reads
# this file (rfe_1200_func.sdc).
if {![info exists ::core_clk_period]} {
    set ::core_clk_period 943
}

create_clock -name core_clk -period $::core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# After the clock tree is built the flow sources this file again, and every
# timing from then on uses the real tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: scan shift is off. Every clock gate then passes its clock on
# its functional enable, and every scan flop captures on D.
set_case_analysis 0 [get_ports scan_en]

# With scan_en at 0 the chain inputs reach only the SI pins of the first flop
# in each chain, which the scan mux leaves unselected, so their value is never
# captured. The kit's scan flops keep one SI check that no case analysis on SE
# turns off, and an input with no clock would leave it unconstrained. Held
# constant here, the inputs remove just those eight checks; the specification
# gives them a budget in shift alone.
set_case_analysis 0 [get_ports {scan_in[*]}]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# 5% on-chip variation on every cell and net
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The three macros have only a typical view (0.7 V, 25 C), read at every
# corner, so they take 10% in place of 5%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# -----------------------------------------------------------------------------
# Ports, from the mean clock arrival at the registers
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Minimum delays are 0 ps, data changing at the mean clock arrival. A speed
# grade may set a hold margin in ps that its ports keep for a top that times
# the block flat; the minimum delays then lie that far below 0.
if {![info exists ::port_hold_margin]} {
    set ::port_hold_margin 0
}
set port_min_delay [expr {0 - $::port_hold_margin}]

# command in, north
set_input_delay {*}$outside -max 380 [get_ports {cmd_valid cmd_data[*] core_rst_n}]
set_input_delay {*}$outside -min $port_min_delay [get_ports {cmd_valid cmd_data[*] core_rst_n}]
set_output_delay {*}$outside -max 380 [get_ports cmd_ready]
set_output_delay {*}$outside -min $port_min_delay [get_ports cmd_ready]

# rows out, east
set_input_delay {*}$outside -max 380 [get_ports row_ready]
set_input_delay {*}$outside -min $port_min_delay [get_ports row_ready]
set_output_delay {*}$outside -max 380 [get_ports {row_valid row_data[*] row_sb[*]}]
set_output_delay {*}$outside -min $port_min_delay [get_ports {row_valid row_data[*] row_sb[*]}]

# fill in, west
set_input_delay {*}$outside -max 500 [get_ports {fill_valid fill_id[*] fill_beat[*] fill_data[*]}]
set_input_delay {*}$outside -min $port_min_delay [get_ports {fill_valid fill_id[*] fill_beat[*] fill_data[*]}]
set_output_delay {*}$outside -max 470 [get_ports fill_ready]
set_output_delay {*}$outside -min $port_min_delay [get_ports fill_ready]

# miss out, west
set_input_delay {*}$outside -max 500 [get_ports miss_ready]
set_input_delay {*}$outside -min $port_min_delay [get_ports miss_ready]
set_output_delay {*}$outside -max 470 [get_ports {miss_valid miss_data[*]}]
set_output_delay {*}$outside -min $port_min_delay [get_ports {miss_valid miss_data[*]}]

# scan, south: func gives the chain outputs no budget. They are tied low until
# the flops become scan flops after the floorplan, and have no path till then.
# From the swap on they carry the last flop of each chain, which nothing
# outside samples in func. One period from the flop's clock pin bounds them,
# so that check_setup finds every output timed.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]]} {
    set_max_delay $::core_clk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]

    # No register beyond the chain outputs captures them in func: no hold check.
    set_false_path -hold -to [get_ports {scan_out[*]}]
}
