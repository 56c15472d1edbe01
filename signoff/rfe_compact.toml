# =============================================================================
# rfe_compact.toml : sign-off configuration of the compact derivative
# =============================================================================

# The base's synthesised netlist, bench and constraints at 943 ps in an
# outline of the base's height and at most 45,000 um2, with 10 ps of hold
# kept at every port. Its build folder is compact (make's COMPACT_BUILD):
# -D compact=DIR points the run at another.
include = "signoff/rfe-compact.limits.toml"
name    = "rfe-compact"
design  = "design.json"

[vars]
compact = "build/rfe-compact"

[files]
synth = "build/syn/rfe.v"
def   = "$compact/layout/final.def"
gds   = "$compact/layout/final.gds"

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
sdc  = ["constraints/rfe_compact_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfe_compact_shift.sdc"]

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

# Ports and the order of the pins along each edge stay the base's, which
# make copies into the derivative's folder; the outline and the pins' places
# are the derivative's own.
[frozen]
start  = "$compact/base/final.def"
keep   = ["ports", "pin_order"]
reason = "the derivative keeps the base's interface and the order of its pins on each edge"
