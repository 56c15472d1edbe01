# -----------------------------------------------------------------------------
# rfe_views.sdc : func mode for the block's timing views
# -----------------------------------------------------------------------------

# Units are the ASAP7 Liberty units: ps and fF.
#
# The timing views are written from this file, not from rfe_func.sdc. It has
# no driving cell, load or port delay: the model's tables are indexed by the
# slew at each input and the load at each output, and the top times its own
# drivers, loads and budgets. A driving cell on core_clk in particular stays
# out, since a model writer that counts it adds its delay to every arc.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# 943 ps in the base. A speed grade sets the period in ps before it reads
# this file (rfe_1200_views.sdc).
if {![info exists ::core_clk_period]} {
    set ::core_clk_period 943
}

create_clock -name core_clk -period $::core_clk_period [get_ports core_clk]

# The uncertainty enters the model's minimum period only. The top applies its
# own to the paths that cross the block's pins.
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Views come from the finished layout, after the clock tree.
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode, as in rfe_func.sdc: scan shift is off, and the chain
# inputs reach only unselected scan mux inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

# The sign-off derates enter the model's setup and hold arcs. Its
# clock-to-output and clock tree arcs are written without them, so the top
# derates those as it derates its own cells.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The three macros have only a typical view, read at every corner.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
