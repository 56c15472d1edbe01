# rfe: reference fetch engine

The reference fetch engine turns motion-compensation commands of a VVC
decoder into rows of reference samples for the interpolation filter. It is a
read-only cache of 32,768 samples in 16 x 4 tiles, with eight tag banks, an
eight-entry miss tracker, eight data banks and a crossbar that wraps, clamps
and pads each 32-lane row. It is one flat ASAP7 block with 24 SRAM macros,
timed at 943 ps (1.06 GHz) at SS. A speed grade of the same block,
`rfe-1200`, runs at 833 ps (1.2 GHz) with the same outline and pins.

![Final layout](doc/images/rfe_final.png)

The specification is `doc/plan.rst` with `doc/interface.rst`; the review
table is `doc/design_review.rst`, the protocol model check
`doc/model_check.rst` and the integration notes `doc/integration.rst`.

## State

**Release 1.2 is commit 996b066**, with its records and this README in
the commits after it. It adds the speed grade `rfe-1200` at 833 ps
(section "Speed grade rfe-1200" below). Its release run (run r17,
`runs/r17_release.rst`) ran `make signoff THREADS=8 SIGNOFF_THREADS=12` in a
fresh clone of 996b066 with an empty `build/` in 123 minutes: **SIGNOFF
PASS** with the release bars for `rfe` (29 checks), `rfe-eco1`, `rfe-eco2`,
`rfe-eco1-metal` and `rfe-1200` (30 each), and the own checks passed on all
five layouts. `make views` in the same clone wrote the views of all five,
and the grade's 706 LEF pins equal the base's. Every figure below equals
r17's: the released configurations' stay those of r12 and r14, the grade's
those of r16. r17 ran on a different machine from r14, so its files were
compared with r14's by sign-off's figures and not byte for byte; their sums
are in `runs/r17_release.sha256` for the next rebuild.

**Release 1.1 is commit 491fe3d.** It adds ECO 1 made in metal only on
the spare cells of the release 1.0 base, with no cell added, removed, moved
or resized (run r13, `runs/r13_eco1_metal.rst`). Its release run (run r14,
`runs/r14_release.rst`) ran `make signoff THREADS=8` in a fresh clone with
an empty `build/` in 183 minutes: **SIGNOFF PASS** with the release bars
for `rfe` (29 checks), `rfe-eco1`, `rfe-eco2` and `rfe-eco1-metal` (30
each), and the own checks passed on all four layouts. The base's, ECO 1's
and ECO 2's databases, DEFs and netlists are byte for byte those of release
1.0; their figures below stay those of r12, which r14 repeats.

**Release 1.0 is commit abebae9.** Its release run (run r12,
`runs/r12_release.rst`; the run table is `runs/README.rst`) ran
`make signoff THREADS=8` in a fresh clone with an empty `build/`: it
rebuilt the base and both ECOs to GDS and judged each with
`signoff run ... --release`, one after the other. All three gave
**SIGNOFF PASS** with the release bars: `rfe` 29 checks, `rfe-eco1` 30,
`rfe-eco2` 30. The project's own checks passed on all three layouts. The
design is signed off; no pending item stands.

The layouts of r12 are byte for byte those that runs r08 (base, layout of
commit e5f1317) and r10 (ECOs) signed off, and every figure that
`runs/signoff.csv` records lies within the record check's 2% of r12's. The
figures below are r12's.

The targets of the requirements against the measured results are given
below. Timing is sign-off's, on extracted parasitics with 5% OCV.

| target | limit | measured (r12, base) | state |
|---|---|---|---|
| clock `core_clk`, func | 943 ps at SS, 28 ps setup uncertainty | setup slack +31.9 ps (SS); shift +6.09 ns | met |
| hold, func and shift | SS and FF, 8 ps uncertainty | +4.4 ps (func and shift, FF), +27.4 ps (func, SS), +15.7 ps (shift, SS) | met |
| port budgets | 380 / 500 / 470 ps from the mean clock arrival | sign-off sdc, slack and clocks pass; port skew 25.6 ps | met |
| size | about 50,000 cells, 24 macros | 56,297 placed cells, 24 macros; 47,995 synthesised | estimate |
| sizing parameter | `RFE_READS` nearer 50,000 placed cells | 3: 55,631 against 59,386 at 4 (r02) | set |
| floorplan | 1.25:1, 46% starting utilisation | 256.5 x 205.2 um die (52,634 um2), 251.1 x 200.88 um core; 48.0% final | met |
| routing | M1-M7, every third M7 track free | 0 violations, 0 signal or supply shapes on reserved tracks | met |
| static IR drop | 3% per rail | VDD 1.18%, VSS 1.17% (8.2 mV) | met |
| power (estimate) | - | 149.2 mW in the workload at TT, 133.2 mW of it macros | - |
| SLVT share | at most 35% of cells | 0% | met |
| luma16_cycles | at most 23 | 23 | met |
| luma16_shared_cycles | at most 46 | 46 | met |
| first_row_latency | at most 13 edges | 12 | met |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass (65,267 markers in 13 stock rules) | met |
| coverage, mutants | 90% lines and branches; sign-off's bars | 100% and 99.3%; 100% and 95% | met |

Static drop and power rest on the macros' typical views and the plan's macro
powers, so they are estimates. The drop maps of run r08 (worst pin in each
2.5 um square, blue at no drop, red at the 3% limit) are
`doc/images/rfe_drop_vdd.png` and `doc/images/rfe_drop_vss.png`. The
global-route map of the base (`doc/images/rfe_congestion.png`, written by
`make congestion-map` from the tree database of release 1.1) colours each
gcell by the share of its free tracks in use on M2 to M7: no edge is over
capacity, and the fullest gcell uses 88.9%, in the centre channel.

| item | state |
|---|---|
| specification, interface, review table, model check | written; every review finding has its test, states in `doc/design_review.rst` |
| RTL, `RFE_READS` = 3 | frozen at commit 8dd4b0b; one change after freeze, for the r05 drop: clock gates on the tag macros (a2f727b, review R3) |
| bench, 12 runs, coverage, mutants | pass (sign-off, r12); unit benches pass |
| synthesis, layout to GDS, `make signoff` | complete; one command rebuilds every result |
| gate-level runs, equivalence, rtl | pass on the synthesised and the final netlist (r12) |
| scan chain flush, four-state reset check, layout checks | pass on the final netlist and DEF of each configuration (r12) |
| protocol models (`make model`) | pass; the ECO 1 case between two slots is not reached at the model's size |
| base design | **signed off**: SIGNOFF PASS with the release bars (r12; first in r08) |
| ECO 1 (fill priority), ECO 2 (missing descriptor) | **signed off**: SIGNOFF PASS each with the release bars (r12; first in r10), on the routed base |
| ECO 1 in metal only (release 1.1) | **signed off**: SIGNOFF PASS with the release bars (r14; first in r13); 0 cells added, removed, resized or moved; 68 spare gates and 16 spare flops used; equivalence check EQUIVALENT |
| release 1.2 | **commit 996b066**: `make signoff` from a clean checkout, five whole sign-offs with the release bars, all PASS, 123 minutes on 8 threads (r17); CI pass in 11 minutes at 996b066 (r17) |
| speed grade `rfe-1200` | **signed off** at 833 ps: SIGNOFF PASS with `--record` (r16) and with the release bars (r17); placement trial r15; pending list empty |
| release 1.1 | **commit 491fe3d**: `make signoff` from a clean checkout, four whole sign-offs with the release bars, all PASS, 183 minutes on 8 threads (r14); CI pass in 18 minutes at 491fe3d and at 9b3875e |
| rebuild from a clean checkout | base, ECO 1 and ECO 2 rebuilt from an empty `build/` in r11 and again in r12: DEF, netlists and routed databases byte for byte those that r08 and r10 signed off |
| release 1.0 | **marked at commit abebae9**: `make signoff` from a clean checkout, three whole sign-offs with the release bars, all PASS, 154 minutes on 8 threads (r12) |
| hand-off views | `make views` in the release clone of 996b066 wrote the views of all five configurations in 2 minutes on 8 threads, and the grade's LEF pins equal the base's (r17); earlier, `make views` in a fresh clone of abebae9 wrote the views of the base and both ECOs in 23 minutes on 4 threads (build outputs, not committed; r12) |
| CI | `.ci/run` in a fresh clone with an empty HOME: pass in 17 minutes at commit 01effee (r12) and in 16 minutes at f80a722 |

## ECO revisions

Two functional changes came after netlist freeze, each as a patch to a copy
of the RTL, bench and model (`eco/eco1.patch`, `eco/eco2.patch`) and a
scripted stage on a copy of the routed base (`flow/eco1.tcl`,
`flow/eco2.tcl`). Their behaviour is specified in `doc/plan.rst`, sections 13
and 14. The table below gives each configuration's sign-off against the
requirements' ECO limits (release run r12 at commit abebae9, with the
release bars; the same layouts gave SIGNOFF PASS in runs r08 and r10).

| figure | limit | base (r12) | ECO 1 (r12) | ECO 2 (r12) |
|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks |
| cells added, moved | at most 300, 1,000 | - | 38, 0 | 65, 0 |
| macros, pins, clock tree | frozen | - | frozen (new flops on existing leaves) | frozen (new flops on existing leaves) |
| proof against the patched RTL | equivalent | equiv, rtl pass | equivalence check EQUIVALENT; equiv, rtl pass | equivalence check EQUIVALENT; equiv, rtl pass |
| setup slack, func SS | at least 0 | +31.9 ps | +31.9 ps | +31.6 ps |
| hold slack, FF (func, shift) | at least 0 | +4.4 ps | +4.4 ps | +4.4 ps |
| hold slack, SS (func, shift) | at least 0 | +27.4, +15.7 ps | +26.0, +14.3 ps | +27.5, +16.1 ps |
| static drop, worst rail | 3% | 1.18% | 1.18% | 1.18% |
| M7 reservation | 0 shapes on reserved tracks | 0 | 0 | 0 |
| macros against the base | unmoved | - | 24 of 24 | 24 of 24 |
| chain flush | every scan flop on a chain | 11,426 in 8 chains | 11,426 | 11,436 (lengths as the stage counted) |
| bench figures | 23, 46, 13 at most | 23, 46, 12 | 23, 46, 12; fill_wait_max 4 | 23, 46, 12 |

Release 1.1 makes ECO 1 a second way, in metal only, for an approval that
comes after the base layers are fixed (`flow/eco1_metal.tcl`, specification
section 15). The same patch is mapped onto the spare cells that the base
already holds, and only their connections, the claim flops' D pins and the
wires of M1 to M7 change. The table below compares it with ECO 1 of release
1.0.

| figure | limit | ECO 1 (r12) | ECO 1 in metal only (r14) |
|---|---|---|---|
| verdict | SIGNOFF PASS | PASS, 30 checks, release bars | PASS, 30 checks, release bars |
| cells added, removed, resized, moved | 0 each (metal only) | 38, 16, 0, 0 | 0, 0, 0, 0 |
| base layers, clock tree, pins | frozen | clock tree, pins | base layers (fill and taps too), clock tree, pins |
| spare cells used | - | 49 | 84 of 450 (68 gates, 16 flops) |
| proof against the patched RTL | equivalent | equivalence check EQUIVALENT; equiv, rtl pass | equivalence check EQUIVALENT; equiv, rtl pass |
| setup slack, func SS | at least 0 | +31.9 ps | +31.9 ps |
| hold slack, FF (func, shift) | at least 0 | +4.4 ps | +4.4 ps |
| slack at the changed registers | at least 0 | setup +19.1 ps (stage, r12) | setup +52.0 ps, hold +38.2 ps (stage, r13) |
| static drop, worst rail | 3% | 1.18% | 1.18% |
| chains | base lengths | 11,426 flops | 11,426 flops, base lengths |

The map below (`doc/images/rfe_eco1_metal_spares.png`, written by
`scripts/spare_map.py` from r13's final DEF and stage report) draws the
layout with the macros in grey and the 50 spare islands, white where no
cell is used and yellow to red as more of an island's cells are used. Each
claim flop, the spares that serve it and the routed wires of the 84 nets
that they drive are drawn in the bank's colour, and the area around the
claims is shown enlarged 10.6 times on the right. The gates behind the late
claim input stand within 9.7 um of their claim; ten gates fed early come
from islands 33 to 71 um away.

![Spare islands used by ECO 1 in metal only](doc/images/rfe_eco1_metal_spares.png)

ECO 2 would not fit the spares that are left: it needs about 116 two-input
gates, 57 inverters and 12 flops near the command front end, where 36
two-input gates and 15 flops are free within 60 um (estimate, section 15.5).
Section 15.6 gives the spare plan that the next base revision needs.


## Speed grade rfe-1200 (release 1.2)

The grade is the base's RTL, bench, macros, outline and pins with
`core_clk` at 833 ps in `func` (specification section 16, in
`doc/rfe_1200.rst`). It has its own synthesis, floorplan, placement, tree
and routes in `build/rfe-1200/`, built by `make rfe-1200` from the base's
stage scripts with the grade's constraints
(`constraints/rfe_1200_func.sdc`) and settings (`flow/rfe_1200.tcl`), and
its own sign-off configuration (`signoff/rfe_1200.toml`). Its placement
trial (run r15, `runs/r15_grade_trial.rst`) met setup at sign-off with the
base's flow unchanged and missed hold at the ports; the fix (the port
budgets read again on extracted wires, and 10 ps of hold kept at every
port) gave SIGNOFF PASS at the first attempt (run r16,
`runs/r16_grade_signoff.rst`).

The targets of the grade against its measured results are given below,
from run r16 (sign-off, on extracted parasitics with 5% OCV).

| target | limit | measured (r16, rfe-1200) | state |
|---|---|---|---|
| clock `core_clk`, func | 833 ps at SS, 28 ps setup uncertainty | setup slack +12.5 ps (SS); +131.6 ps (TT), +179.0 ps (FF) | met |
| hold, func | SS and FF, 8 ps uncertainty; 10 ps more at every port | +4.1 ps (FF), +13.2 ps (TT), +23.2 ps (SS) | met |
| shift, 10 ns | setup and hold at SS and FF | setup +5.03 ns (SS); hold +4.1 ps (FF), +12.4 ps (SS) | met |
| port budgets | 380 / 500 / 470 ps from the mean clock arrival | sign-off sdc, slack and clocks pass; port skew 32.4 ps | met |
| outline, pins | the base's: die 256.5 x 205.2 um, every pin's place, layer and order | sign-off frozen (ports, pins, pin order, outline) and goals pass; 706 LEF pins equal the base's (`make views`) | met |
| size | about 50,000 cells, 24 macros | 58,831 placed cells, 24 macros; 48,707 synthesised | estimate |
| utilisation | 46% at the start | 48.4% final (9,280.0 um2 of cells) | - |
| SLVT share | at most 35% of cells | 0%; LVT 29.3% (base 19.6%) | met |
| clock insertion, skew | no target; reported for the top | 371.9 ps at SS, 196.4 ps at FF (base 394.8 and 206.0 ps); skew 50.9 ps at SS | reported |
| routing | M1-M7, every third M7 track free | 0 violations, 0 signal or supply shapes on reserved tracks | met |
| static IR drop | 3% per rail, macros at 6.8, 2.3 and 1.2 mW | 1.33% (9.3 mV) | met |
| power (estimate) | - | 169.6 mW in the workload at TT, 151.2 mW of it macros | - |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass (64,089 markers in 13 stock rules) | met |
| luma16_cycles, luma16_shared_cycles, first_row_latency | at most 23, 46, 13 (at 833 ps) | 23, 46, 12 | met |
| coverage, mutants | 90% lines and branches; sign-off's bars | 100% and 99.3%; 100% and 95% | met |
| own checks | layout checks, chain flush, four-state reset check, proof of the final netlist | 6 of 6; 11,426 flops in 8 chains; pass; EQUIVALENT | met |

Static drop and power rest on the macros' typical views and are estimates.
The worst setup path runs from the fill buffer's read pointer through the
bank's claim and issue's busy test to the enables of banks 4 and 5 (565 ps
of cells, 41 ps of wire, no hold pad); no path needed an RTL change. The
grade's layout and its global-route map are below; the integration notes,
section 9, give its clock insertion beside the base's, since a top
balances to the grade's own views.

![Layout of rfe-1200](doc/images/rfe_1200_final.png)

![Global-route usage of rfe-1200](doc/images/rfe_1200_congestion.png)

## Open items and limits

Nothing is pending at sign-off. The points below are known and stay open.

| item | state |
|---|---|
| hold at FF | +4.4 ps in all three configurations (r12); the post-route repair stops at a 2 ps margin, so a top that times the block flat keeps little of it |
| mutant 92 | survives in every configuration: `~skid_valid` stuck at 1 in `u_out.idle`, equivalent at the ports (`runs/r06_mutants.rst`); sign-off's own proof of it timed out |
| ECO 2 size | 52 cells and one repair buffer besides its 12 registers, copied from the patched netlist's structure, against the 30 gates that the specification estimates (section 14.5); within the 300-cell limit (65 added) |
| ECO stage proofs | the stage proves only the registers it names as changed; every other register input rests on random simulation until the final proofs (the flow's equivalence check, sign-off's equiv and rtl), which pass |
| protocol model | the ECO 1 case between a row's two slots is not reached at the model's size; the bench covers it |
| estimates | power and static drop rest on the macros' typical views and the plan's macro powers; paths through macros use typical views only; drc ran on 110 of the die's 546 windows (sign-off's draw); asap7 has no LVS deck, so lvs traces metal and vias to the cells' pins |
| one make per folder | two makes side by side in one `build/` race on the content stamps (r11) |
| ECO 2 in metal only | does not fit the base's spares (about 116 two-input gates needed near the front end, 36 free within 60 um); the next base revision needs the spare plan of specification section 15.6 (analysis, not built) |
| spare names in the proof | the metal-only revision's 16 spare flops keep their names; the flow's equivalence check proves a copy of the netlist with the RTL's names (INCONCLUSIVE after 1,321 s without them, r13) |
| unit bench `eco_claim` | its targeted phase reaches a claim between two slots only at a release delay of 0 cycles and a four-cycle wait only at 0 and 1; it passes because its checks span all four delays (r13) |
| unit bench file list | `tb/unit/rfe_back.f` lists `ICGx1_ASAP7_75t_R.sv` and `rfe_icg.sv` twice (Verilator MODDUP warning, no effect on verdicts) |
| repeated code | the metal-only stage repeats the claim-cone walk of `flow/eco1.tcl` and the detailed-route step of `flow/eco.tcl`, so that the release 1.0 stages stay unchanged |
| grade setup margin | +12.5 ps at SS (r16) on the fill pointer's path into the enables of banks 4 and 5, whose last 318 ps are the row-advance loop's; a register inside that loop is ruled out by the one-cycle row advance |
| grade hold and port skew | +4.1 ps at FF beyond the ports' 10 ps margin, and +4.1 ps on the shift paths, which keep no margin of their own; port skew 32.4 ps against the base's 25.6 ps (r16); the grade's SS timing model gives a minimum period of 826.0 ps |
| grade's reading of the constraints | the base reads its port budgets on the estimated tree, which looked 13 to 30 ps better than sign-off on the grade (r15); the base keeps that reading, so that its layout stays byte for byte that of release 1.1, and met sign-off with it |
| ECO make rules | `eco/eco.mk` gives the ECO stage's netlist as a target-specific variable, which make passes to prerequisites: were the base's stages out of date, a make of an ECO alone would lay out the base from the ECO's netlist. `make signoff` builds the base first, so the release runs are not affected; the grade's rules mark theirs private |
| usage map | on M4 at the macros' pin edges a gcell's use can read one or two tracks low (the map's own routing of the blocked tracks) |

## Build and test

The test command, which CI runs, is:

    make ci

It runs the bench as sign-off runs it, the sign-off function checks (lock,
design, bench, coverage, mutants), synthesis at both `RFE_READS` values, the
proof of the synthesized netlist against the RTL, the early sign-off on the
synthesized netlist, floorplan and placement, the layout checks and their
failing cases, the early sign-off on the placed DEF, the proof of the
placed netlist, and the 1.2 GHz grade's synthesis and early sign-off.
In a fresh clone with an empty HOME it took 11 minutes on 4 threads (commit
996b066, side by side with release run r17), and 23 minutes at dc29eca on
the machine of run r16.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | the release run: rebuilds synthesis, floorplan, placement, clock tree, routing and finish, then runs the whole sign-off with the release bars (`--release`), the layout checks on the final DEF, the scan chain flush and the four-state reset check; then builds each ECO and the metal-only revision of ECO 1 from the routed base to GDS, and last the 1.2 GHz grade from its own synthesis, and runs the same for each. `make signoff SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` instead, since a release only compares with it; `SIGNOFF_THREADS` sets the jobs of each sign-off apart from the layout's `THREADS` |
| `make rfe-1200`, `make rfe-1200-signoff` | the 1.2 GHz grade: synthesis at 833 ps, floorplan with the base's pins, placement, tree, routes and finish in `build/rfe-1200/`; its whole sign-off and own checks (layout checks with the SLVT share and the M7 reservation, chain flush, four-state reset check, proof of the final netlist) |
| `make rfe-1200-place-trial`, `make rfe-1200-equiv` | the grade's placed setup with a trial hold repair and its worst paths by class, split into launch, cells, wires and hold pads; the proof of its final netlist against the RTL |
| `make congestion-map` | global-route usage map and report of a layout folder's tree database (`LAYOUT=`; a grade's folder also takes its `SDC=` and `GRADE_SETTINGS=`) |
| `make eco1`, `make eco2` | applies the ECO's patch to a copy of the sources, synthesises it and runs the ECO's stage and the finish stage on a copy of the routed base |
| `make eco1-signoff`, `make eco2-signoff` | the ECO's whole sign-off and own checks (macros against the base, layout checks, chain flush, four-state reset check) |
| `make eco1-metal`, `make eco1-metal-signoff`, `make eco1-metal-equiv` | ECO 1 in metal only: the patched copy and its synthesis, `flow/eco1_metal.tcl` and the finish stage on a copy of the routed base; its whole sign-off and own checks; the flow's equivalence check of its final netlist |
| `make model` | runs the two protocol models (needs `rumur`; outside CI) |
| `make views` | writes the hand-off views of each layout into `build/views/`: GDS, DEF, netlist, LEF abstract, Liberty at SS, TT and FF, SPEF per corner, SDC per mode; it fails unless the grade's LEF pins equal the base's |
| `make scan-flush` | shifts a pattern through every chain of the final netlist |
| `make xcheck` | four-state run from unknown registers; no control output may be unknown after reset |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a folder elsewhere; it is never committed.

## Tools

The project needs the sign-off command `signoff` (only SIGNOFF PASS is
signed off), the synthesis, layout, simulation and equivalence tools listed
with their versions and roles in `tools/README.rst`, Verilator, KLayout,
OpenROAD and `rumur` for the protocol models. `.ci/run` installs the Debian
packages that the flow uses beyond them.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one unit per file; `rtl/macros/` holds the macros' behavioural models |
| `tb/` | top-level bench and reference model; unit, scan and reset-check benches |
| `tests/cases/` | directed cases and bad inputs of the project's own checks |
| `constraints/` | SDC of the modes `func` and `shift`, of the timing views, and the grade's at 833 ps |
| `flow/` | layout stages: floorplan, place, cts, route, finish; ECO stages; views; the grade's settings |
| `eco/` | ECO patches of RTL, bench and model, and their make rules |
| `scripts/` | scan, spare-cell and M7 scripts; own layout checks; chain flush |
| `tools/` | synthesis script and the command lines of the tools |
| `model/` | protocol models |
| `signoff/` | sign-off configurations of the base, each ECO, the metal-only revision and the grade, locked limits |
| `grade/` | make rules of the 1.2 GHz grade |
| `designs/` | design description of the grade, with its 833 ps clock |
| `runs/` | run table, run records, pictures of the grade's trial, file sums of the release 1.2 outputs |
| `doc/` | specification, interface, review, model check, integration notes |
