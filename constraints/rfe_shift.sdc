# -----------------------------------------------------------------------------
# rfe_shift.sdc : scan shift mode constraints, core_clk at 10 ns
# -----------------------------------------------------------------------------

# Units are the ASAP7 Liberty units: ps and fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# After the clock tree is built the flow sources this file again, and every
# timing from then on uses the real tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en has no case analysis here. Held at 1, it would stop every clock gate
# in the timer and leave the gated flops' shift paths untimed and unrepaired;
# left free, it is timed as an input like any other.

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

# Every port: 3.0 ns in and out, 30% of the shift period. Minimum delays
# are 0 ps; a revision may keep a hold margin in ps at its ports, and the
# minimum delays then lie that far below 0.
if {![info exists ::shift_port_hold_margin]} {
    set ::shift_port_hold_margin 0
}
set shift_min_delay [expr {0 - $::shift_port_hold_margin}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min $shift_min_delay $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min $shift_min_delay [all_outputs]
