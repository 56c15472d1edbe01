# =============================================================================
# rfe_lp.toml : sign-off configuration of the low-power revision
# =============================================================================

# The base's RTL with RFE_LP defined, which gates each data bank's macro
# clocks, on the base's bench, outline and pins at 943 ps. Its design
# description sets the define for the bench and the power workload. Its
# build folder is revision (make's LP_BUILD): -D revision=DIR points the run
# at another.
include = "signoff/rfe-lp.limits.toml"
name    = "rfe-lp"
design  = "designs/rfe_lp.json"

[vars]
revision = "build/rfe-lp"

[files]
synth = "$revision/syn/rfe.v"
def   = "$revision/layout/final.def"
gds   = "$revision/layout/final.gds"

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

# Modes: func at 943 ps with scan_en held low, shift at 10 ns with scan_en
# free; every port keeps 10 ps of hold in both
[[mode]]
name = "func"
sdc  = ["constraints/rfe_lp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfe_lp_shift.sdc"]

# Scan chains are stitched in layout; the RTL ties scan_out low
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan and the first global placement"

# Reserved bits of the command word: no format uses bits 103:66 or 123:112,
# and the specification ignores them (interface, section 3)
[[allow]]
what   = "unread_input"
names  = [
  "cmd_data[66]", "cmd_data[67]", "cmd_data[68]", "cmd_data[69]",
  "cmd_data[70]", "cmd_data[71]", "cmd_data[72]", "cmd_data[73]",
  "cmd_data[74]", "cmd_data[75]", "cmd_data[76]", "cmd_data[77]",
  "cmd_data[78]", "cmd_data[79]", "cmd_data[80]", "cmd_data[81]",
  "cmd_data[82]", "cmd_data[83]", "cmd_data[84]", "cmd_data[85]",
  "cmd_data[86]", "cmd_data[87]", "cmd_data[88]", "cmd_data[89]",
  "cmd_data[90]", "cmd_data[91]", "cmd_data[92]", "cmd_data[93]",
  "cmd_data[94]", "cmd_data[95]", "cmd_data[96]", "cmd_data[97]",
  "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]",
  "cmd_data[102]", "cmd_data[103]", "cmd_data[112]", "cmd_data[113]",
  "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]",
  "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]",
  "cmd_data[122]", "cmd_data[123]"
]
reason = "reserved bits of the command word, ignored by every packet format"

# Pin-compatible with the base: ports, pin shapes, their order on each edge
# and the outline stay those of the base's final layout, which make copies
# into the revision's folder.
[frozen]
start  = "$revision/base/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the revision must drop into the chip's floorplan in place of the base"
