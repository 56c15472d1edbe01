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
| setup slack, func, SS | at least 0 | +36.6 ps (r30) | +36.6 ps (r30) | +36.5 ps (r30) | +36.6 ps (r30) | +23.1 ps (r30) | +36.0 ps (r30) | +47.3 ps (r30) |
| setup slack, shift, SS | at least 0 | +4.74 ns (r30) | +4.74 ns (r30) | +4.74 ns (r30) | +4.74 ns (r30) | +4.91 ns (r30) | +6.24 ns (r30) | +5.41 ns (r30) |
| hold slack, func, FF | at least 0 | +3.4 ps (r30) | +3.4 ps (r30) | +3.1 ps (r30) | +3.0 ps (r30) | +3.8 ps (r30) | +3.3 ps (r30) | +3.5 ps (r30) |
| hold slack, func, SS | at least 0 | +16.5 ps (r30) | +16.2 ps (r30) | +16.5 ps (r30) | +16.0 ps (r30) | +18.6 ps (r30) | +23.8 ps (r30) | +22.7 ps (r30) |
| hold slack, shift, FF | at least 0 | +3.4 ps (r30) | +3.4 ps (r30) | +3.1 ps (r30) | +3.0 ps (r30) | +2.1 ps (r30) | +2.8 ps (r30) | +3.5 ps (r30) |
| hold slack, shift, SS | at least 0 | +16.5 ps (r30) | +16.2 ps (r30) | +16.5 ps (r30) | +16.0 ps (r30) | +15.0 ps (r30) | +23.8 ps (r30) | +22.7 ps (r30) |
| hold margin kept at the ports, FF | none; 10 ps in rfe-1200 (func), rfe-lp and rfe-compact (func and shift) | none (r30) | none (r30) | none (r30) | none (r30) | 10 ps, and +3.8 ps beyond it (r30) | 10 ps in func and shift, and +2.8 ps beyond it (r30) | 10 ps in func and shift, and +3.5 ps beyond it (r30) |
| port skew, SS | sign-off's | 33.6 ps; 34.0 ps largest over modes and corners (r30) | 33.6 ps (r30) | 33.5 ps (r30) | 33.5 ps (r30) | 10.3 ps (r30) | 11.9 ps; 21.2 ps largest over modes and corners (r30) | 11.7 ps; 13.4 ps largest over modes and corners (r30) |
| clock insertion, SS and FF | none, reported for the top; at SS at most the base's for rfe-compact | 373.0 ps; 201.2 ps (r30) | 373.0 ps; 201.2 ps (r30) | 373.1 ps; 201.2 ps (r30) | 373.1 ps; 201.2 ps (r30) | 363.5 ps; 211.9 ps (r30) | 384.6 ps; 206.5 ps (r30) | 367.3 ps; 212.4 ps (r30) |
| clock skew, SS | none | 59.2 ps (r30) | 59.2 ps (r30) | 59.2 ps (r30) | 59.2 ps (r30) | 18.8 ps (r30) | 41.9 ps (r30) | 25.8 ps (r30) |
| power, workload, TT | none; at most 125 mW for rfe-lp | 149.2 mW, 133.1 mW of it macros (r30) | 149.2 mW (r30) | 149.2 mW (r30) | 149.2 mW (r30) | 171.0 mW, 151.2 mW of it macros (r30) | 109.4 mW, 93.3 mW of it macros (r30); macro clock edges 1.00 times the ideal (r30) | 150.4 mW, 133.2 mW of it macros (r30) |
| static drop, workload, TT | 3% per rail | VDD 1.17% (8.2 mV), VSS 1.12% (r30) | 1.17%, 1.12% (r30) | 1.17%, 1.12% (r30) | 1.17%, 1.12% (r30) | VDD 1.42%, VSS 1.59% (11.2 mV, r30) | VDD 0.97% (6.8 mV), VSS 0.94% (r30) | VDD 1.23% (8.6 mV), VSS 1.19% (r30) |
| SLVT share, LVT share | SLVT at most 35% of cells | 0%, 17.7% (r30) | 0%, 17.7% (r30) | 0%, 17.7% (r30) | 0%, 17.7% (r30) | 0%, 32.1% (r30) | 0%, 18.7% (r30) | 0%, 15.2% (r30) |
| placed cells, synthesised cells | about 50,000 placed, 24 macros | 57,331; 48,653 (r30) | 57,354; 49,112 (r30) | 57,356; 48,406 (r30) | 57,331; 49,112 (r30) | 58,467; 48,657 (r30) | 57,390; 49,103 (r30) | 57,513; 48,653 (r30) |
| die area | 52,634 um2 (1.25:1 at 46%); at most 45,000 um2 and 205.2 um high for rfe-compact | 52,634 um2 (r30) | 52,634 um2 (r30) | 52,634 um2 (r30) | 52,634 um2 (r30) | 52,634 um2 (r30) | 52,634 um2 (r30) | 44,988 um2, 219.24 x 205.2 um (r30) |
| utilisation, cell area | 46% at the start | 48.1%, 9,154.8 um2 (r30) | 48.2%, 9,156.8 um2 (r30) | 48.2%, 9,159.7 um2 (r30) | 48.1%, 9,154.8 um2 (r30) | 48.5%, 9,309.2 um2 (r30) | 48.2%, 9,168.1 um2 (r30) | 56.7%, 9,232.4 um2 (r30) |
| shapes on reserved M7 tracks | 0 | 0 (r30) | 0 (r30) | 0 (r30) | 0 (r30) | 0 (r30) | 0 (r30) | 0 (r30) |
| router violations, DRC, LVS | no class beyond a stock block's | 0; pass, 64,856 stock markers (r30) | 0; pass, 64,865 stock markers (r30) | 0; pass, 64,902 stock markers (r30) | 0; pass, 64,920 stock markers (r30) | 0; pass, 68,224 stock markers (r30) | 0; pass, 64,865 stock markers (r30) | 0; pass, 56,933 stock markers (r30) |
| bench: luma16_cycles and luma16_shared_cycles (cycles), first_row_latency (edges) | 23, 46, 13 at most | 23, 46, 12 (r30) | 23, 46, 12; `fill_wait_max` 4 (r30) | 23, 46, 12 (r30) | 23, 46, 12; `fill_wait_max` 4 (r30) | 23, 46, 12 at 833 ps (r30) | 23, 46, 12 (r30) | 23, 46, 12 (r30) |
| coverage of lines and branches; mutants, all and control | 90% each; sign-off's bars | 100%, 99.3%; 100%, 95% (r30) | 100%, 99.3%; 100%, 95% (r30) | 100%, 99.3%; 100%, 95% (r30) | 100%, 99.3%; 100%, 95% (r30) | 100%, 99.3%; 100%, 95% (r30) | 100%, 99.3%; 100%, 95% (r30) | 100%, 99.3%; 100%, 95% (r30) |

`RFE_READS` is 3, the setting whose placed count was nearer 50,000: 55,631
cells against 59,386 at 4 (r02). The base's core is 251.1 x 200.88 um in a
die of 52,634 um2. The figures are those of the layouts of commit 90507a6,
which carry the tracker mend of commit e8b01d7 in every configuration,
each signed off by a whole sign-off with `--record` in run r30
(`runs/r30_tracker_mend.rst`). The ECOs, the grade, the revision and the
derivative are detailed in the specification, sections 13 to 18
(`doc/plan.rst`).

## State

The head of `main` carries the tracker mend: a lookup held in stage C
whose fill completed during the hold used to miss its tile again, which
then stood in both ways of its set; a flag per column in the miss tracker
now makes that column a hit in the fill's way (commit e8b01d7,
specification section 2.3 of the back end). The bench's `tracker` run,
with the directed case `fill_during_stall`, failed in the bench of every
configuration before the mend and passes after it. All seven
configurations were laid out again from the mended RTL and signed off
with `--record` in run r30 (`runs/r30_tracker_mend.rst`): SIGNOFF PASS
for `rfe` (28 checks), `rfe-eco1`, `rfe-eco2`, `rfe-eco1-metal`,
`rfe-1200`, `rfe-lp` and `rfe-compact` (29 each), every own check passing,
the views written. On the mended RTL the grade's base tree missed by
26.4 ps at SS, since the path through the stall into a tag macro's read
address lost 143 ps to the clock; its tree now takes the macro clocks as
sinks with a BUFx16f root, as the derivative's does, for +23.1 ps (run
r30). The release run r31 (`runs/r31_release_check.rst`) of commit
a64e18d, from a fresh clone with an empty `build/`, rebuilt every layout
with the DEFs and netlists of run r30 byte for byte and gave SIGNOFF PASS
with the release bars for six configurations and every own check passing,
but ended with exit 2 after 1 h 49 min: the grade's sign-off was ended by
the out-of-memory killer beside another sign-off and the check job. Run
again alone in the same clone, the grade's sign-off passed with the
release bars. The mend is therefore signed off with the release bars in
every configuration, though not in one `make signoff`, and no release has
been declared of it.

The packet wait bench (`tb/rfe_pkt_wait_tb.sv`) checks at the ports that
a configuration packet waits until every row and acknowledgement of the
words before it has left on `row_*`: the word behind the packet must
transfer on `cmd_*` no earlier than the second edge after the last of them
left (specification, front end section 1.2). A one-line fault of the
output stage's idle flag (`tests/faults/out_idle_row_valid.patch`) let a
packet load while the last row before it was still on the row link; it
passed the bench, sign-off's function checks and every CI step at commit
3ce7019. It fails every run of the packet wait bench and of the data
path's unit bench, both of which CI now runs, and `make fault-cases` keeps
it failing there (run r32, `runs/r32_pkt_wait_bench.rst`).

Releases 1.3 and 1.4 are released at commit 9a4f272 and carry the
tracker fault. Their release run r29 (`runs/r29_release.rst`) ran `make
signoff` in a fresh clone with an empty `build/`: all seven configurations
to GDS, then their whole sign-offs two side by side, exit 0 after 3 h 53
min, with SIGNOFF PASS and the release bars for each. Release 1.2 was
signed off at commit 996b066 (release run r17). The releases and their
runs are described in `doc/releases.rst`, and every run is listed in
`runs/README.rst`.

The points below are known and stay open.

- Releases 1.3 and 1.4 carry the tracker fault, and no release has been
  declared of the mend, whose release run r31 did not pass as one `make
  signoff` (above). The protocol model (`model/rfe_pipeline.m`) was not run again,
  and why its check that no miss is sent for a resident tile did not find
  the fault was not analysed.
- Hold at FF is +3.0 to +3.4 ps in the base and the ECOs (r30). The repair
  after routing stops at a 2 ps margin, so a top that times the block flat
  keeps little of it. The grade keeps 10 ps at its ports in `func`, but
  its shift paths keep +2.1 ps and no margin of their own (r30).
- The grade's +23.1 ps at SS (r30) lies on the command front end's input
  register and the fill pointer's path into issue's credits. Its tree now
  differs from the base's, whose skew at SS is 59.2 ps (r30). The base
  reads its port budgets on the estimated tree, which looked 13 to 30 ps
  better than sign-off on the grade (r15).
- Mutant 92 (`~skid_valid` stuck at 1 in `u_out.idle`) survives everywhere
  and is equivalent at the ports (`runs/r06_mutants.rst`).
- ECO 2 adds 58 cells and moves 3 for its 12 registers and their logic
  (r30), against the 30 gates that section 14.5 estimates. It does not fit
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
- `rfe-lp`: its tree keeps the macro clock buffers and gates hung on the
  built tree, which run r23 found to raise the skew; at SS it is 41.9 ps
  against the base's 59.2 ps (r30). The gates' latches have no reset, so
  the data macros' clocks are unknown for two edges of a power-up reset in
  a four-state run (review LR-5).
- `rfe-compact`: the north pins' window lies over tag lookup, not over the
  front end, whose input register stands 73.9 um from its pins against
  the base's 69.9 um (review CD-5, r28). Its power and static drop rest on the
  macros' typical views, as the base's do. Its tree took 367.3 ps at SS
  (r30) against 341.3 ps on run r26's placement with the same settings;
  the cause was not analysed. Its worst hold at FF, +3.5 ps beyond the
  port margin, runs from `cmd_valid` into `u_cmd.cmd_ready` (r30).
- Two whole sign-offs side by side leave about 8 GB of the machine's
  48 GB; any other large run beside them can end one (r24), and in run
  r31 the check job beside two sign-offs was enough to end the grade's.
- A release run of all seven configurations took 3 h 53 min (r29), above
  the three hours that the release 1.3 close-out aimed at: lane 1 carries
  four sign-offs, the layouts run one at a time on 8 of the 15 cores, and
  the last sign-off runs alone on 6 threads. On this session's machine run
  r31 took 1 h 49 min to its end (layouts 20 min), one sign-off short.
- The unit benches of the front end and the back end
  (`tb/unit/rfe_front_tb.sv`, `tb/unit/rfe_back_tb.sv`) have no make
  target and are not run in CI; of the unit benches CI runs only the data
  path's. The packet wait bench runs on the base's RTL alone, not on the
  revision's `RFE_LP` build or the ECOs' patched copies, and it is not one
  of sign-off's benches.
- `tb/unit/rfe_back.f` lists two files twice (a warning only), and the
  metal-only stage repeats steps of `flow/eco1.tcl` and `flow/eco.tcl`.

## Build and test

CI calls the test command `make ci` through `.ci/run`. It runs the bench
and sign-off's function checks, the packet wait bench, the data path's
unit bench and the fault cases, the base's synthesis and placement, each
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
an empty HOME: 14 min (831 s, exit 0, 20 steps passed, 0 failed). CI at
commit 90507a6, the tracker mend's layouts, in a fresh clone with an empty
HOME, beside one whole sign-off and the views: 10 min (608 s, exit 0, 20
steps passed, 0 failed, run r30). With the packet wait bench, the data
path's unit bench and the fault cases, CI at commit f7fd50d in a fresh
clone with an empty HOME, alone on the machine: 22 min (1,301 s, exit 0,
23 steps passed, 0 failed, run r32).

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
| `make bench-pkt-wait`, `make unit-data`, `make fault-cases` | the packet wait bench and the data path's unit bench, each run two-state and four-state; each fault of `tests/faults/` on a copy of the sources, which the benches named in its `.expect` file must fail in every run |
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
| `rtl/`, `tb/`, `tests/cases/`, `tests/faults/` | RTL with the macros' models; bench, packet wait bench, reference model and unit benches; directed cases and bad inputs of the own checks; faults that the benches must fail on |
| `constraints/`, `flow/`, `scripts/` | SDC by mode; layout, ECO and view stages; own checks and map scripts |
| `eco/`, `grade/`, `lp/`, `designs/` | ECO patches and make rules; make rules of the grade and the revision; their design descriptions |
| `signoff/`, `model/`, `tools/` | sign-off configurations and locked limits; protocol models; tool steps |
| `doc/` | specification (`doc/plan.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`), model check, integration notes (`doc/integration.rst`), releases |
| `runs/` | run table, run records and file sums of the release outputs |
