# =============================================================================
# rfe.toml : sign-off configuration of the reference fetch engine
# =============================================================================

include = "signoff/rfe.limits.toml"
design  = "design.json"

[files]
synth = "build/syn/rfe.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# Macros: kit views, own behavioural models (the kit's have wrong ports or OR
# their writes)
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Modes: func at 943 ps with scan_en held low, shift at 10 ns with scan_en free
[[mode]]
name = "func"
sdc  = ["constraints/rfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfe_shift.sdc"]

# Scan chains are stitched in layout; the RTL ties scan_out low
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan and the first global placement"
