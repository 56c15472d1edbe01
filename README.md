# rfe: reference fetch engine

The reference fetch engine turns the motion-compensation commands of a VVC
decoder into rows of reference samples for the interpolation filter. It is a
read-only cache of 32,768 samples in 16 x 4 tiles, with eight tag banks, an
eight-entry miss tracker, eight data banks and a crossbar that wraps, clamps
and pads each 32-lane row. The block is one flat ASAP7 layout with 24 SRAM
macros on a die of 256.5 x 205.2 um, timed at 943 ps (1.06 GHz) at SS. Six
configurations share its outline and pins: the base `rfe`, the functional
ECOs `rfe-eco1` (fill priority) and `rfe-eco2` (missing descriptor), ECO 1
made in metal only (`rfe-eco1-metal`), the speed grade `rfe-1200` at
833 ps (1.2 GHz) and the low-power revision `rfe-lp`, whose 16 data macros
take their clock through one gate per bank. The compact derivative
`rfe-compact` lays out the base's netlist in an outline of its own,
219.24 x 205.2 um, with the base's ports and pin order.

<img src="doc/images/rfe_final.png" alt="Final layout of rfe" width="420">

## Targets and results

The requirements' targets against the measured results of each configuration
are given in the table below. Timing is sign-off's, on extracted parasitics
with 5% OCV, at 943 ps in `func` (833 ps for `rfe-1200`) and 10 ns in
`shift`. Power and static drop rest on the macros' typical views and are
estimates. Each figure names its run, and a dash marks a figure that no run
record gives.

| figure | limit | rfe | rfe-eco1 | rfe-eco2 | rfe-eco1-metal | rfe-1200 | rfe-lp | rfe-compact |
|---|---|---|---|---|---|---|---|---|
| setup slack, func, SS | at least 0 | +31.9 ps (r12) | +31.9 ps (r12) | +31.6 ps (r12) | +31.9 ps (r14) | +12.5 ps (r16) | +60.3 ps (r21) | +35.8 ps (r28) |
| setup slack, shift, SS | at least 0 | +6.09 ns (r12) | - | - | - | +5.03 ns (r16) | +4.94 ns (r21) | +6.24 ns (r28) |
| hold slack, func, FF | at least 0 | +4.4 ps (r12) | +4.4 ps (r12) | +4.4 ps (r12) | +4.4 ps (r14) | +4.1 ps (r16) | +4.2 ps (r21) | +2.6 ps (r28) |
| hold slack, func, SS | at least 0 | +27.4 ps (r12) | +26.0 ps (r12) | +27.5 ps (r12) | +27.4 ps (r14) | +23.2 ps (r16) | +12.1 ps (r21) | +28.3 ps (r28) |
| hold slack, shift, FF | at least 0 | +4.4 ps (r12) | +4.4 ps (r12) | +4.4 ps (r12) | +4.4 ps (r14) | +4.1 ps (r16) | +4.2 ps (r21) | +2.6 ps (r28) |
| hold slack, shift, SS | at least 0 | +15.7 ps (r12) | +14.3 ps (r12) | +16.1 ps (r12) | +15.6 ps (r14) | +12.4 ps (r16) | +12.1 ps (r21) | +28.3 ps (r28) |
| hold margin kept at the ports, FF | none; 10 ps in rfe-1200 (func), rfe-lp and rfe-compact (func and shift) | none (r12) | none (r12) | none (r12) | none (r14) | 10 ps, and +4.1 ps beyond it (r16) | 10 ps in func and shift, and +4.2 ps beyond it (r21) | 10 ps in func and shift, and +2.6 ps beyond it (r28) |
| port skew, SS | sign-off's | 25.6 ps (r12) | 25.6 ps (r12) | 25.7 ps (r12) | 25.7 ps (r14) | 32.4 ps (r16) | 39.3 ps (r21) | 12.3 ps, largest over modes and corners; 7.2 ps in func (r28) |
| clock insertion, SS and FF | none, reported for the top; at SS at most the base's for rfe-compact | 394.8 ps (r08); 206.0 ps (r08, finish stage) | - | - | - | 371.9 ps; 196.4 ps (r16) | 386.9 ps; 203.4 ps (r21) | 365.8 ps; 207.6 ps (r28) |
| clock skew, SS | none | 47.2 ps (r12) | 47.2 ps (r12) | 47.4 ps (r12) | 47.4 ps (r14) | 50.9 ps (r16) | 87.6 ps (r21) | 23.2 ps (r28) |
| power, workload, TT | none; at most 125 mW for rfe-lp | 149.2 mW, 133.2 mW of it macros (r12) | 149.1 mW (r12) | 149.2 mW (r12) | 149.1 mW (r14) | 169.6 mW, 151.2 mW of it macros (r16) | 109.1 mW, 93.2 mW of it macros, data macros 7.9 mW (r21); macro clock edges 1.00 times the ideal (r18) | 149.9 mW, 133.2 mW of it macros (r28) |
| static drop, workload, TT | 3% per rail | VDD 1.18%, VSS 1.17% (8.2 mV, r12) | 1.18% (r12) | 1.18% (r12) | 1.18% (8.2 mV, r14) | 1.33% (9.3 mV, r16) | 0.98% (6.9 mV, r21) | VDD 1.18% (8.2 mV), VSS 1.19% (8.4 mV, r28) |
| SLVT share, LVT share | SLVT at most 35% of cells | 0%, 19.6% (r17) | 0%, 19.6% (r17) | 0%, 19.6% (r17) | 0%, 19.6% (r17) | 0%, 29.3% (r16) | 0%, 16.8% (r21) | 0%, 12.1% (r28) |
| placed cells, synthesised cells | about 50,000 placed, 24 macros | 56,297; 47,995 (r12) | 56,319; 48,083 (r12) | 56,330; 48,105 (r12) | 56,297 (r14); 48,083 (r13) | 58,831; 48,707 (r16) | 57,487; 47,989 (r21) | 56,243; 47,995 (r28) |
| die area | 52,634 um2 (1.25:1 at 46%); at most 45,000 um2 and 205.2 um high for rfe-compact | 52,634 um2 (r12) | 52,634 um2 (r12) | 52,634 um2 (r12) | 52,634 um2 (r14) | 52,634 um2 (r16) | 52,634 um2 (r21) | 44,988 um2, 219.24 x 205.2 um (r28) |
| utilisation, cell area | 46% at the start | 48.0%, 9,104.4 um2 (r12) | 9,106.3 um2 (r12) | 9,110.4 um2 (r12) | 9,104.4 um2 (r14) | 48.4%, 9,280.0 um2 (r16) | 48.3%, 9,209.5 um2 (r21) | 56.5%, 9,151.4 um2 (r28) |
| shapes on reserved M7 tracks | 0 | 0 (r12) | 0 (r12) | 0 (r12) | 0 (r14) | 0 (r16) | 0 (r21) | 0 (r28) |
| router violations, DRC, LVS | no class beyond a stock block's | 0; pass, 65,267 markers in 13 stock rules (r12) | 0; pass (r12) | 0; pass (r12) | 0; pass (r14) | 0; pass, 64,089 stock markers (r16) | 0; pass, 66,730 stock markers (r21) | 0; pass, 58,686 stock markers (r28) |
| bench: luma16_cycles and luma16_shared_cycles (cycles), first_row_latency (edges) | 23, 46, 13 at most | 23, 46, 12 (r12) | 23, 46, 12; `fill_wait_max` 4 (r12) | 23, 46, 12 (r12) | 23, 46, 12; `fill_wait_max` 4 (r13) | 23, 46, 12 at 833 ps (r16) | 23, 46, 12 (r21) | 23, 46, 12 (r28) |
| coverage of lines and branches; mutants, all and control | 90% each; sign-off's bars | 100%, 99.3%; 100%, 95% (r12) | 100%, 99.3%; 100%, 95% (r12) | 100%, 99.3%; 100%, 95% (r12) | - | 100%, 99.3%; 100%, 95% (r16) | 100%, 99.3%; 100%, 95% (r21) | 100%, 99.3%; 100%, 95% (r28) |

`RFE_READS` is 3, the setting whose placed count was nearer 50,000: 55,631
cells against 59,386 at 4 (r02). The base's core is 251.1 x 200.88 um in a
die of 52,634 um2 (r12). The figures are those of the layouts of commit
996b066, whose release run r17 rebuilt every configuration and gave the
sign-off figures of r12, r14 and r16 again, and of commit 74bdf81 for
`rfe-lp` (run r21), and of commit cec2002 for `rfe-compact` (run r28).
Release run r29 rebuilt all of these layouts byte for byte at commit
9a4f272 and passed each with the release bars. The ECOs, the grade, the
revision and the derivative are detailed in the specification, sections
13 to 18 (`doc/plan.rst`).

## State

Releases 1.3 and 1.4 are released at commit 9a4f272. Their release run r29
(`runs/r29_release.rst`) ran `make signoff` in a fresh clone of that commit
with an empty `build/` and nothing else on the machine: all seven
configurations to GDS, then their whole sign-offs two side by side. It
ended with exit 0 after 3 h 53 min, with SIGNOFF PASS and the release bars
for `rfe`, `rfe-eco1`, `rfe-eco2`, `rfe-eco1-metal`, `rfe-1200`, `rfe-lp`
and `rfe-compact`, every own check passing (the proofs of the grade's, the
revision's and the derivative's final netlists among them), the released
files equal to run r17's sums, the revision's to run r21's and the
derivative's to run r28's, byte for byte. Release 1.2 was signed off at
commit 996b066 (release run r17), and release 1.3 adds `rfe-lp`, signed
off with `--record` in run r21 (109.1 mW in the workload at TT against the
goal of 125 mW). The releases and their runs are described in
`doc/releases.rst`, and every run is listed in `runs/README.rst`. The
earlier release run r24 of the six configurations of release 1.3 had ended
with exit 2, since the kernel's out-of-memory killer ended one sign-off
while another layout ran beside the two sign-offs.

Release 1.4 adds the compact derivative `rfe-compact`, the base's netlist
in a die of 219.24 x 205.2 um (44,988 um2, 14.5% below the base's) with
the base's ports and pin order on each edge (specification, section 18).
Its placement trial kept +65.1 ps at SS with a trial hold repair and left
no gcell edge over capacity, the fullest at 82.7% against the base's 88.9%
(run r25). Its tree takes the macro clocks as sinks, the cause of the
base's skew found by run r23, with a BUFx16f root: insertion 341.3 ps at
SS against the base's 394.8 ps, skew 32.9 ps against 47.2 ps (run r26).
Its first whole sign-off (run r27) failed the static drop alone: 11.62%
(81.4 mV) on VDD at tag macros 1 and 5, whose column the M7 VDD straps
crossed only at its edges. With its M7 straps moved 48 tracks east on the
free tracks (run r28), every tag macro takes ten M6 to M7 vias of each
supply, which the floorplan now counts, and its whole sign-off with
`--record` gave SIGNOFF PASS with 29 checks: drop 1.18% on VDD and 1.19%
on VSS, setup +35.8 ps at SS, hold +2.6 ps at FF beyond the 10 ps port
margin, 149.9 mW, insertion 365.8 ps at SS. Every own check passed: layout
checks, chain flush, four-state reset check and the proof of its final
netlist (EQUIVALENT), and its views' LEF equals its final DEF (run r28).
Its files in release run r29 equal run r28's.

The points below are known and stay open.

- Hold at FF is +4.4 ps in the released configurations (r12). The repair
  after routing stops at a 2 ps margin, so a top that times the block flat
  keeps little of it. The grade keeps 10 ps at its ports, but its shift
  paths keep no margin of their own (r16).
- The grade's +12.5 ps at SS (r16) lies on the fill pointer's path into the
  enables of banks 4 and 5, whose last 318 ps belong to the one-cycle row
  advance. The base reads its port budgets on the estimated tree, which
  looked 13 to 30 ps better than sign-off on the grade (r15).
- Mutant 92 (`~skid_valid` stuck at 1 in `u_out.idle`) survives everywhere
  and is equivalent at the ports (`runs/r06_mutants.rst`).
- ECO 2 copied 52 cells besides its 12 registers and a repair buffer,
  against the 30 gates that section 14.5 estimates (r12). It does not fit
  the base's spares in metal only (section 15.6).
- The ECO stages prove only the registers that they change, the rest
  resting on the final proofs. The protocol model does not reach the ECO 1
  case between two slots, which the bench covers (section 13.4).
- Power, drop and paths through macros rest on typical views. DRC ran on
  110 of 546 windows, and ASAP7 has no LVS deck, so LVS traces metal and
  vias to the cells' pins.
- Two makes in one `build/` race on the content stamps (r11, and again
  while `rfe-lp` was laid out); the release run's judging and CI's steps
  side by side touch no stamp.
- `rfe-lp`: the clock skew at SS is 87.6 ps against the base's 47.2 ps
  (r21). Run r23 traced it to the macro clock buffers and gates hung on the
  built tree and to the bank gates' taps chosen after the tree was evened
  out; the released layouts keep their tree. The gates' latches have no
  reset, so the data macros' clocks are unknown for two edges of a
  power-up reset in a four-state run (review LR-5).
- `rfe-compact`: the north pins' window lies over tag lookup, not over the
  front end, whose input register stands 73.9 um from its pins against
  the base's 69.9 um (review CD-5). Its power and static drop rest on the
  macros' typical views, as the base's do. On run r28's placement its tree
  took 365.8 ps at SS against 341.3 ps on run r26's with the same
  settings, and the cause was not analysed. Its worst hold at FF, +2.6 ps,
  runs into tag macro 5's read address (r28).
- Two whole sign-offs side by side leave about 8 GB of the machine's
  48 GB; any other large run beside them can end one (r24).
- A release run of all seven configurations takes 3 h 53 min (r29), above
  the three hours that the release 1.3 close-out aimed at: lane 1 carries
  four sign-offs, the layouts run one at a time on 8 of the 15 cores, and
  the last sign-off runs alone on 6 threads.
- `tb/unit/rfe_back.f` lists two files twice (a warning only), and the
  metal-only stage repeats steps of `flow/eco1.tcl` and `flow/eco.tcl`.

## Build and test

CI calls the test command `make ci` through `.ci/run`. It runs the bench
and sign-off's function checks, the base's synthesis and placement, each
with its proof against the RTL and an early sign-off, the layout checks,
the grade's synthesis and early sign-off, and the revision's bench, function
checks, edge count, gate mutants, synthesis and early sign-off, and the
compact derivative's floorplan, placement trial, early sign-off on its
placed DEF and layout checks, which need only the base's floorplan. The steps
run side by side in one make of three jobs of four threads (`CI_JOBS`,
`THREADS`), the placement's chain in a job of its own, the output of each
step is kept together, and the last line
counts the steps that passed and failed. A step joins CI by its target in
`CI_STEPS` of the Makefile, and it must write no folder that another step
writes. Run one at a time, the steps had taken 37 minutes on 4 threads at
6851817. CI at commit 0ffd609 in a fresh clone with an empty HOME: 18 min
(1081 s, exit 0), on a machine shared with other runs, its load 10.3 at the
start and 5.8 at the end. The placement's chain ended last. With the
compact derivative's steps in the placement's chain, CI at commit c5b5d79
in a fresh clone with an empty HOME took 21 min (1263 s, exit 0, 20 steps
passed), beside the derivative's whole sign-off, the load 6.1 at the
start. CI at commit 4a73c99, alone on the machine, in a fresh clone with
an empty HOME: 14 min (831 s, exit 0, 20 steps passed, 0 failed).

The release run `make signoff` builds every layout first with `THREADS`,
on which the layout results depend. The judging that follows rebuilds
nothing, so its targets can run side by side. Each whole sign-off takes
`SIGNOFF_THREADS` (6) cores, and `SIGNOFF_LANES` (2) of them run at once,
while the own checks take one job of `CHECK_THREADS` (2) threads. A
configuration joins the release run by its name in `SIGNOFF_CONFIGS` of the
Makefile and three targets of its own: the name itself builds its layout
to GDS, `NAME-whole` runs its whole sign-off and `NAME-checks` its own
checks, each judging target with its layout prerequisite given through
`$(call judged,...)`. The release run r29 of all seven configurations
took 3 h 53 min (13,956 s, exit 0): 45 minutes of layouts with 8 threads,
then four rounds of sign-offs of 42 to 49 minutes in lane 1, which
carries four of the seven; memory leaves no room for a third lane. Run
r24 had taken 3 h 12 min for six.

The main make targets are given in the table below. A stage is redone when
the content of its inputs changes. `build/` may be a link to a folder
elsewhere and is never committed.

| target | what it does |
|---|---|
| `make signoff` | the release run: every configuration from a clean checkout to GDS in one make, then the whole sign-offs (`--release`) two side by side and each configuration's own checks (layout checks, chain flush, four-state reset check, proofs, edge count) beside them; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` instead, one sign-off at a time |
| `make views` | hand-off views of every layout, under `build/`: GDS, DEF, netlist, LEF, Liberty and SPEF at SS, TT and FF, SDC per mode; fails unless the LEF pins of the grade and the revision equal the base's and the compact derivative's LEF equals its own final DEF |
| `make eco1`, `make eco2`, `make eco1-metal` | the ECO's patched copy and synthesis, its stage and the finish stage on a copy of the routed base; each `-signoff` target (`make eco1-signoff`) runs its whole sign-off and own checks, and `make eco1-metal-equiv` proves its final netlist |
| `make rfe-1200`, `make rfe-1200-signoff` | the grade from its own synthesis at 833 ps with the base's pins, in a build folder of its own, and its sign-off and own checks; `make rfe-1200-place-trial` and `make rfe-1200-equiv` give its placed paths and its final proof |
| `make rfe-lp`, `make rfe-lp-signoff` | the low-power revision from its own synthesis with `RFE_LP`, on the base's pins, and its sign-off and own checks, the edge count among them; `make rfe-lp-bench`, `rfe-lp-edges`, `rfe-lp-gate-mutants`, `rfe-lp-place-trial` and `rfe-lp-equiv` run its bench, the edge count of the workload, the gate enable mutants, its placed paths and its final proof |
| `make rfe-compact`, `make rfe-compact-signoff` | the compact derivative from the base's netlist in its own outline, with the base's pin order, in a build folder of its own, and its sign-off and own checks; `make rfe-compact-floorplan`, `rfe-compact-place-trial`, `rfe-compact-congestion` and `rfe-compact-equiv` give its floorplan report and region budgets, its placed paths, its usage map and its final proof |
| `make scan-flush`, `make xcheck` | chain flush of the final netlist, and the four-state reset check |
| `make congestion-map`, `make model` | global-route usage map of a layout folder; the protocol models (needs `rumur`, outside CI) |

## Tools

The project needs the sign-off command `signoff`, and only SIGNOFF PASS is
signed off. The synthesis, layout, simulation and equivalence tools are
listed with their versions and steps in `tools/README.rst`. Verilator,
KLayout, OpenROAD and `rumur` are used as well.

## Repository

| folder | contents |
|---|---|
| `rtl/`, `tb/`, `tests/cases/` | RTL with the macros' models; bench, reference model and unit benches; directed cases |
| `constraints/`, `flow/`, `scripts/` | SDC by mode; layout, ECO and view stages; own checks and map scripts |
| `eco/`, `grade/`, `lp/`, `designs/` | ECO patches and make rules; make rules of the grade and the revision; their design descriptions |
| `signoff/`, `model/`, `tools/` | sign-off configurations and locked limits; protocol models; tool steps |
| `doc/` | specification (`doc/plan.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`), model check, integration notes (`doc/integration.rst`), releases |
| `runs/` | run table, run records and file sums of the release outputs |
