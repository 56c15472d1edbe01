# -----------------------------------------------------------------------------
# scan_netlist.tcl : gate netlist of a placed DEF
# -----------------------------------------------------------------------------

# The flush test simulates the stitched chains, which exist only in the
# layout; this writes them as Verilog. DEF names the input and NETLIST the
# output. BUILD points the settings' report folder away from the layout's.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [file join $lef_dir $master.lef]
}
read_def $::env(DEF)

# Taps and fillers have no signal pins and no model; the test needs none.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
