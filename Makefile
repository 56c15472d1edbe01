# -----------------------------------------------------------------------------
# Makefile : bench, synthesis, layout and sign-off of rfe
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.ONESHELL:
.SUFFIXES:

BUILD  := build
SYN    := $(BUILD)/syn
LAYOUT := $(BUILD)/layout
BENCH  ?= $(BUILD)/bench

# Design description of the bench and the four-state check; a revision
# names its own.
DESIGN ?= design.json

# Flags of every whole sign-off that `make signoff` runs. --release applies
# the release bars: no open item may stand, and the main figures must lie
# within 2% of runs/signoff.csv. A release cannot write that record, so it
# is written in a run of its own: make signoff SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?= --release

# Jobs of each whole sign-off. The layout stages keep THREADS, on which their
# results depend; sign-off's figures do not depend on its job count.
SIGNOFF_THREADS ?= 6

# With JUDGE=1 the targets that judge a layout lose their layout
# prerequisites and read the files as they stand. Two makes in one build/
# race on the content stamps, so only such targets may run side by side.
JUDGE ?=
judged = $(if $(JUDGE),,$(1))

include tools/tools.mk
-include model/model.mk
include eco/eco.mk
include eco/eco1_metal.mk
include grade/rfe_1200.mk
include lp/rfe_lp.mk
include compact/rfe_compact.mk

.PHONY: ci bench signoff-bench synth equiv equiv-place signoff-early signoff-early-place \
        signoff layout-checks layout-check-cases floorplan place cts route finish clean FORCE \
        bench-pkt-wait unit-data fault-cases

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage redoes only when the content of its inputs changes. Each output has a
# stamp beside it that holds the sums of its inputs, its command and the tool
# versions; the stamp is rewritten only when that text changes, and the output
# depends on the stamp alone.
# $(call stamp,INPUTS,COMMAND)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Bench and sign-off's function checks, the packet wait bench, the unit bench
# of the data path and the fault cases, synthesis and its proof, then the
# flow through global placement, its layout checks, the early sign-off on the
# placed DEF and the proof of the placed netlist; then the 1.2 GHz grade's
# synthesis and its early sign-off; last, the low-power revision's bench,
# function checks, edge count, gate mutants, synthesis and early sign-off.
# The place stage fails on an unconstrained endpoint, an illegal cell or
# macro and an open supply; the early sign-off fails on a constraint that
# matches nothing.
#
# The steps run side by side in one make of CI_JOBS jobs, each of THREADS
# threads. The placement's chain is the longest, so it runs in a make of its
# own inside one of those jobs, which it never has to wait for; the netlist
# that it shares with other steps is made before it starts, so the two makes
# never write the same stamp. The output of each step is kept together, and
# the last line counts the steps that passed and failed. A new step is added
# to CI_STEPS; it may share no output folder with another step.
CI_JOBS      ?= 3
CI_PLACEMENT := place equiv-place signoff-early-place layout-checks rfe-compact-place-trial \
                rfe-compact-early-place rfe-compact-layout-checks
CI_STEPS     ?= signoff-bench rfe-lp-function synth equiv signoff-early rfe-1200-early rfe-lp-early bench \
                rfe-lp-bench rfe-lp-edges rfe-lp-gate-mutants layout-check-cases bench-pkt-wait \
                unit-data fault-cases

.PHONY: ci-placement

ci-placement: $(SYN)/rfe.v
	$(MAKE) -k -j 2 $(CI_PLACEMENT)

ci:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/ci_steps.txt
	status=0
	$(MAKE) -k -j $(CI_JOBS) --output-sync=target ci-placement $(CI_STEPS) 2>&1 | tee $(BUILD)/ci.log || status=$$?
	level=$$(($(MAKELEVEL) + 1))
	scripts/ci_steps.sh $(BUILD)/ci.log $$status $$level:ci-placement $(addprefix $$((level + 1)):,$(CI_PLACEMENT)) \
	    $(addprefix $$level:,$(CI_STEPS)) | tee $(BUILD)/ci_steps.txt

signoff-bench:
	signoff run signoff/rfe.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff-function

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------

# $(call judge_run,LOG,NAME): a line that names the run NAME as passed or
# failed, counted in $$passed or $$failed. A run passes when the last line
# that it prints itself (Verilator's closing report aside) is BENCH PASS,
# with no BENCH FAIL, error or failed assertion.
define judge_run
	if [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q -e "BENCH FAIL" -e "%Error" $(1); then
	    passed=$$((passed + 1))
	    echo "pass  $(2)"
	else
	    failed=$$((failed + 1))
	    echo "FAIL  $(2) ($(1))"
	    grep -m 3 -e "BENCH FAIL" -e "%Error" $(1) || true
	fi
endef

# Built and run as sign-off runs it: Verilator with timing and random start
# values, one run for each plusargs entry of the design description, the
# first clock's period added last.
bench:
	@mkdir -p $(BENCH)
	jq -e .bench.top $(DESIGN) > /dev/null
	mapfile -t sources < <(jq -r '(.files + .bench.files)[]' $(DESIGN) | awk '!seen[$$0]++')
	mapfile -t includes < <(jq -r '(.inc + .bench.inc)[] | "-I" + .' $(DESIGN))
	mapfile -t defines < <(jq -r '((.defines // []) + (.bench.defines // []))[] | "-D" + .' $(DESIGN))
	timescale=$$(jq -r '.bench.timescale // "1ns/1ps"' $(DESIGN))
	top=$$(jq -r '.bench.top' $(DESIGN))
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	    --timescale $$timescale --x-initial unique --x-assign unique \
	    --top-module $$top -Mdir $(BENCH)/obj -o bench \
	    "$${includes[@]}" "$${defines[@]}" "$${sources[@]}" > $(BENCH)/build.log 2>&1 \
	    || { tail -40 $(BENCH)/build.log; exit 1; }
	period=$$(jq -r '.clocks[0].period_ns' $(DESIGN))
	mapfile -t runs < <(jq -r '.bench.plusargs[]' $(DESIGN))
	passed=0
	failed=0
	for index in "$${!runs[@]}"; do
	    log=$(BENCH)/run$$index.log
	    timeout 120 $(BENCH)/obj/bench +verilator+seed+1 $${runs[$$index]} +period_ns=$$period > $$log 2>&1 || true
	    $(call judge_run,$$log,$${runs[$$index]})
	done
	echo "$$passed passed, $$failed failed"
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# -----------------------------------------------------------------------------
# Packet wait bench, unit bench of the data path, fault cases
# -----------------------------------------------------------------------------

# The packet wait bench, tb/rfe_pkt_wait_tb.sv: the word behind a
# configuration packet transfers on cmd_* no earlier than the second edge
# after the last row or acknowledgement of the words before the packet left
# on row_*, and every row and acknowledgement matches the reference model.
# Each run is built and run as the bench is, two-state from random start
# values, and again in the four-state simulator from unknown registers. A
# run passes when the last line that it prints itself is BENCH PASS, with
# no BENCH FAIL or error.
PKT_WAIT      := $(BUILD)/pkt_wait
PKT_WAIT_RUNS := "+test=held_row" "+test=held_ack" "+test=stream" "+test=random +seed=1" \
                 "+test=random +seed=2"

# $(call pkt_wait_bench,ROOT,OUT): the bench on the sources of the design
# description ROOT/design.json, with the bench's files but its top, in
# folder OUT; prints a line for each run and leaves the counts of runs in
# $$passed and $$failed.
define pkt_wait_bench
	rm -rf $(2)
	mkdir -p $(2)
	mapfile -t sources < <(jq -r '(.files + .bench.files)[]' $(1)/design.json | awk '!seen[$$0]++' \
	    | grep -v 'rfe_tb\.sv$$'; echo $(1)/tb/rfe_pkt_wait_tb.sv)
	printf '%s\n' "$${sources[@]}" > $(2)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	    --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    --top-module rfe_pkt_wait_tb -Mdir $(2)/obj -o bench \
	    "$${sources[@]}" > $(2)/build.log 2>&1 || { tail -40 $(2)/build.log; exit 1; }
	period=$$(jq -r '.clocks[0].period_ns' $(1)/design.json)
	runs=($(PKT_WAIT_RUNS))
	passed=0
	failed=0
	for index in "$${!runs[@]}"; do
	    log=$(2)/two_$$index.log
	    timeout 120 $(2)/obj/bench +verilator+seed+1 $${runs[$$index]} +period_ns=$$period > $$log 2>&1 || true
	    $(call judge_run,$$log,$${runs[$$index]} two-state)
	    log=$(2)/four_$$index.log
	    { cat $(2)/files.f; printf '%s\n' $${runs[$$index]} +period_ns=$$period; } > $(2)/four_$$index.f
	    ( $(call fourstate_sim,$(2)/four_$$index.f,rfe_pkt_wait_tb,$$log) ) > /dev/null 2>&1 || true
	    $(call judge_run,$$log,$${runs[$$index]} four-state)
	done
endef

bench-pkt-wait:
	$(call pkt_wait_bench,.,$(PKT_WAIT))
	echo "$$passed passed, $$failed failed"
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The unit bench of the banks, crossbar and output stage, which checks both
# stages' idle outputs in every cycle; it writes build/data/unit.
unit-data:
	tools/unit_data.sh

# Fault cases: each tests/faults/NAME.patch is a one-line change of the RTL
# that earlier tests passed. It is applied exactly to a copy of the sources
# in $(FAULTS)/NAME, and every bench named in NAME.expect must fail there in
# every run, with the text given beside it in each run's log. A bench that
# passes a run on the fault, or cannot run, fails the target.
FAULTS      := $(BUILD)/faults
FAULT_CASES := $(basename $(notdir $(wildcard tests/faults/*.patch)))

fault-cases:
	status=0
	[ -n "$(FAULT_CASES)" ] || { echo "FAIL no fault case under tests/faults"; exit 1; }
	for name in $(FAULT_CASES); do
	    folder=$(FAULTS)/$$name
	    eco/apply.sh $$name $$folder tests/faults/$$name.patch
	    folder=$$(realpath $$folder)
	    while read -r bench text; do
	        case $$bench in
	        ''|'#'*) continue ;;
	        pkt_wait)
	            ( $(call pkt_wait_bench,$$folder,$$folder/pkt_wait)
	              echo "$$failed" > $$folder/pkt_wait/failed ) > $$folder/pkt_wait.log 2>&1 || true
	            logs=$$(ls $$folder/pkt_wait/two_*.log $$folder/pkt_wait/four_*.log 2>/dev/null || true)
	            runs=($(PKT_WAIT_RUNS))
	            want=$$((2 * $${#runs[@]})) ;;
	        unit_data)
	            ( cd $$folder && $(CURDIR)/tools/unit_data.sh ) > $$folder/unit_data.log 2>&1 || true
	            logs=$$(ls $$folder/build/data/unit/test*.log $$folder/build/data/unit/four_*.log 2>/dev/null || true)
	            want=$$(grep -c -E '^(pass|FAIL)  (two|four)-state' $$folder/unit_data.log || true) ;;
	        *)
	            echo "FAIL $$name: unknown bench $$bench"; status=1; continue ;;
	        esac
	        count=0
	        caught=0
	        for log in $$logs; do
	            count=$$((count + 1))
	            if ! grep -q '^BENCH PASS' $$log && grep -q -- "$$text" $$log; then
	                caught=$$((caught + 1))
	            fi
	        done
	        if [ $$count -gt 0 ] && [ $$count -eq $$want ] && [ $$caught -eq $$count ]; then
	            echo "$$name: $$bench fails in $$caught of $$count runs: $$(grep -h -m1 -- "$$text" $$logs | head -n 1)"
	        else
	            echo "FAIL $$name: $$bench fails with '$$text' in $$caught of $$count runs, $$want expected"
	            status=1
	        fi
	    done < tests/faults/$$name.expect
	done
	exit $$status

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Both values of RFE_READS are synthesized and counted. The committed package
# gives build/syn/rfe.v, which the layout reads; a copy of the package with the
# other value gives build/syn/readsN/rfe.v.
PACKAGE      := rtl/rfe_pkg.sv
RTL          := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/rfe*.sv)))
SYNTH_INPUTS := $(RTL) tools/synth.tcl tools/tools.mk constraints/rfe_func.sdc

READS       := $(shell sed -n 's/^ *localparam int RFE_READS *= *\([0-9]*\);.*/\1/p' $(PACKAGE))
OTHER_READS := $(if $(filter 4,$(READS)),3,4)
OTHER       := $(SYN)/reads$(OTHER_READS)

$(SYN)/rfe.v.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),synthesize $(PACKAGE) stages)

$(SYN)/rfe.v: $(SYN)/rfe.v.sha256
	$(call synthesize,$(SYN),$(PACKAGE),stages)

$(OTHER)/rfe_pkg.sv: $(PACKAGE)
	@mkdir -p $(@D)
	sed 's/^\( *localparam int RFE_READS *= *\)[0-9]*;/\1$(OTHER_READS);/' $< > $@
	grep -q 'localparam int RFE_READS = $(OTHER_READS);' $@

$(OTHER)/rfe.v.sha256: $(OTHER)/rfe_pkg.sv FORCE
	$(call stamp,$(OTHER)/rfe_pkg.sv $(filter-out $(PACKAGE),$(SYNTH_INPUTS)),synthesize $(OTHER)/rfe_pkg.sv)

$(OTHER)/rfe.v: $(OTHER)/rfe.v.sha256
	$(call synthesize,$(OTHER),$(OTHER)/rfe_pkg.sv)

synth: $(SYN)/rfe.v $(OTHER)/rfe.v
	@for dir in $(SYN) $(OTHER); do echo "== $$dir"; cat $$dir/summary.rpt; done

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The synthesized netlist against the RTL, guided by synthesis's inner stages
equiv: $(SYN)/rfe.v
	mkdir -p $(BUILD)/equiv
	folder=$$(realpath $(BUILD)/equiv)
	rm -rf $$folder/in
	mkdir -p $$folder/in
	$(call equiv_reference,$$folder/in/ref.v,$(RTL))
	cp $(SYN)/rfe.v $$folder/in/net.v
	cp -r $(SYN)/stages $$folder/in/stages
	$(call equiv_job,$$folder)
	$(call equiv_check,$$folder)
	tail -n 3 $$folder/run.log

# The placed netlist against the RTL. Its chains are stitched, so scan_out,
# which the RTL ties low, is taken off the reference and off a copy of the
# netlist.
$(LAYOUT)/place.v.sha256: $(LAYOUT)/place.def FORCE
	$(call stamp,$(LAYOUT)/place.def scripts/scan_netlist.tcl,scan_netlist)

$(LAYOUT)/place.v: $(LAYOUT)/place.v.sha256
	BUILD=$(LAYOUT) DEF=$(LAYOUT)/place.def NETLIST=$@ openroad -no_init -exit scripts/scan_netlist.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

equiv-place: $(LAYOUT)/place.v $(SYN)/rfe.v
	$(call netlist_equiv,$(BUILD)/equiv-place,$(LAYOUT)/place.v,$(SYN)/stages)

# $(call netlist_equiv,FOLDER,NETLIST,STAGES[,SOURCES]): a netlist with
# stitched chains against the RTL (SOURCES, else the checkout's), guided by
# the inner stages of its synthesis
define netlist_equiv
	mkdir -p $(1)
	folder=$$(realpath $(1))
	rm -rf $$folder/in
	mkdir -p $$folder/in
	$(call equiv_reference,$$folder/in/ref.v,$(or $(4),$(RTL)),scan_out)
	perl -0777 -pe 's/\A(.*?\);)/$$1 =~ s{,\s*scan_out\)}{)}r =~ s{\bscan_out,\s*}{}r/se;
	                s/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/m' $(2) > $$folder/in/net.v
	if grep -q -e '^ output .*scan_out' -e '^module rfe (.*scan_out' $$folder/in/net.v; then
	    echo "scan_out is still a port of $$folder/in/net.v"
	    exit 1
	fi
	cp -r $(3) $$folder/in/stages
	$(call equiv_job,$$folder,scan)
	$(call equiv_check,$$folder)
	tail -n 3 $$folder/run.log
endef

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Each stage reads the previous stage's database from $(LAYOUT) and writes its
# own; the floorplan reads the synthesized netlist. The settings and the
# scripts that the stages source count for every stage.
STAGES      := floorplan place cts route finish
FLOW_SHARED := flow/settings.tcl $(addprefix scripts/,clock_report.tcl def_to_gds.py layout_picture.py \
               m7_reserve.tcl check_m7.tcl pins_from_def.tcl scan_reorder.tcl scan_stitch.tcl scan_swap.tcl \
               spare_cells.tcl)
CONSTRAINTS := constraints/rfe_func.sdc constraints/rfe_shift.sdc

# From RTL freeze the outline is fixed: make CORE_UNITS=N gives the floorplan
# its unit count. The value counts in every stage's stamp.
CORE_UNITS ?= 93
ifneq ($(CORE_UNITS),)
export CORE_UNITS
endif

# $(call layout_rule,STAGE,INPUT)
define layout_rule
$(LAYOUT)/$(1).odb.sha256: $(2) FORCE
	$$(call stamp,$(2) flow/$(1).tcl $$(FLOW_SHARED) $$(CONSTRAINTS),layout $(1) CORE_UNITS=$$(CORE_UNITS))

$(LAYOUT)/$(1).odb: $(LAYOUT)/$(1).odb.sha256
	$$(call layout_stage,$(1),$(LAYOUT))

$(1): $(LAYOUT)/$(1).odb
endef

# Netlist of the floorplan; LAYOUT=build/layout-r3 LAYOUT_NETLIST=$(OTHER)/rfe.v
# lays out the other RFE_READS value beside the first.
LAYOUT_NETLIST ?= $(SYN)/rfe.v

$(eval $(call layout_rule,floorplan,$(LAYOUT_NETLIST)))
$(eval $(call layout_rule,place,$(LAYOUT)/floorplan.odb))
$(eval $(call layout_rule,cts,$(LAYOUT)/place.odb))
$(eval $(call layout_rule,route,$(LAYOUT)/cts.odb))
$(eval $(call layout_rule,finish,$(LAYOUT)/route.odb))

# Global-route usage of a layout folder: its clock-tree database routed again
# in memory as the route stage routes it, then a map of the share of free
# tracks in use in each gcell and a report of the tightest gcells and edges.
# The database is read as it stands and never rebuilt, so another folder can
# be mapped: make congestion-map LAYOUT=build/rfe-1200/layout. A grade's
# folder takes the SDC and GRADE_SETTINGS that its stages ran with, since
# the router orders nets by their slack. CONGESTION_RUN names the run in the
# title.
CONGESTION_ODB ?= $(LAYOUT)/cts.odb
CONGESTION_RUN ?=
CONGESTION_MAP := $(LAYOUT)/reports/congestion_map

.PHONY: congestion-map
congestion-map:
	mkdir -p $(LAYOUT)/reports
	rm -f $(CONGESTION_MAP).csv $(CONGESTION_MAP)_macros.csv $(CONGESTION_MAP).png $(CONGESTION_MAP).txt
	$(call congestion_dump,$(CONGESTION_ODB),$(LAYOUT),$(CONGESTION_MAP))
	python3 -B scripts/congestion_map.py $(CONGESTION_MAP).csv $(CONGESTION_MAP)_macros.csv \
	    $(CONGESTION_MAP).png $(CONGESTION_MAP).txt \
	    "rfe, $(CONGESTION_ODB)$(if $(CONGESTION_RUN), ($(CONGESTION_RUN)))"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Constraints, checks of the modes and exceptions on the synthesized netlist
signoff-early: $(SYN)/rfe.v
	signoff run signoff/rfe.toml -j $(THREADS) --early $(SYN)/rfe.v --out $(BUILD)/signoff-early-syn

$(LAYOUT)/place.def.sha256: $(LAYOUT)/place.odb FORCE
	$(call stamp,$(LAYOUT)/place.odb,odb_to_def)

$(LAYOUT)/place.def: $(LAYOUT)/place.def.sha256
	$(call odb_to_def,$(LAYOUT)/place.odb,$@)

# The same, and the taps, on the placed database
signoff-early-place: $(LAYOUT)/place.def
	signoff run signoff/rfe.toml -j $(THREADS) --early $(LAYOUT)/place.def --out $(BUILD)/signoff-early-place

# Floorplan and scan targets held on the placed DEF, and each of those checks
# seen to reject its bad input under tests/cases/
layout-checks: $(LAYOUT)/place.def
	scripts/check_layout.sh $(LAYOUT)/place.def

layout-check-cases:
	scripts/check_cases.sh

# The release run. Every configuration of SIGNOFF_CONFIGS has three targets:
# NAME, its layout to GDS, NAME-whole, its whole sign-off, and NAME-checks,
# the project's own checks of its layout. All layouts are built first in one
# make with THREADS. Then SIGNOFF_LANES lanes run the whole sign-offs side
# by side, lane N the Nth configuration of the list and every
# SIGNOFF_LANES-th after it, one at a time; the checks run beside them in
# CHECK_JOBS jobs of CHECK_THREADS threads. The judging make touches no
# stamp (JUDGE=1), and no two of its targets share an output folder. Every
# step runs; any failure fails the target.
#
# Two whole sign-offs side by side take most of the machine's memory, so the
# release run wants the machine without other large runs; SIGNOFF_LANES=1
# runs them one at a time.
SIGNOFF_CONFIGS := rfe rfe-lp rfe-1200 rfe-compact eco1 eco2 eco1-metal
SIGNOFF_LANES   ?= 2
CHECK_JOBS      ?= 1
CHECK_THREADS   ?= 2

# Each sign-off with --record rewrites runs/signoff.csv, so they then run in
# one lane.
signoff_lanes = $(if $(filter --record,$(SIGNOFF_FLAGS)),1,$(SIGNOFF_LANES))

# $(call signoff_lane,N): the configurations that lane N signs off
signoff_lane = $(foreach index,$(shell seq $(1) $(signoff_lanes) $(words $(SIGNOFF_CONFIGS))),\
                 $(word $(index),$(SIGNOFF_CONFIGS)))

.PHONY: rfe rfe-whole rfe-checks

signoff:
	status=0
	$(MAKE) -k $(SIGNOFF_CONFIGS) || status=1
	$(MAKE) -k -j $$(($(signoff_lanes) + $(CHECK_JOBS))) JUDGE=1 THREADS=$(CHECK_THREADS) \
	    $(addprefix signoff-lane-,$(shell seq $(signoff_lanes))) $(addsuffix -checks,$(SIGNOFF_CONFIGS)) \
	    || status=1
	exit $$status

signoff-lane-%:
	status=0
	for target in $(addsuffix -whole,$(call signoff_lane,$*)); do
	    $(MAKE) $$target || status=1
	done
	exit $$status

rfe: finish

# The whole sign-off of the base's final layout
rfe-whole: $(call judged,finish)
	signoff run signoff/rfe.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Layout checks on the final DEF, the chain flush on the final netlist and the
# four-state reset check. Every step runs; any failure fails the target.
rfe-checks: $(call judged,finish)
	status=0
	scripts/check_layout.sh $(LAYOUT)/final.def || status=1
	$(MAKE) scan-flush || status=1
	$(MAKE) xcheck || status=1
	exit $$status

# -----------------------------------------------------------------------------
# Scan flush and four-state reset check
# -----------------------------------------------------------------------------

.PHONY: scan-flush xcheck

# Shift through every chain of the final netlist, else of the placed one
scan-flush:
	scripts/scan_flush.sh

# Four-state run of the top from unknown registers. XCHECK_RTL names copies of
# RTL files that stand in for the files of the same name.
XCHECK := $(BUILD)/verif/xcheck

xcheck:
	mkdir -p $(XCHECK)
	jq -r '(.defines // [])[] | "+define+" + .' $(DESIGN) > $(XCHECK)/files.f
	jq -r '.files[]' $(DESIGN) >> $(XCHECK)/files.f
	for file in $(XCHECK_RTL); do
	    grep -q "/$$(basename $$file)$$" $(XCHECK)/files.f
	    sed -i "s#^.*/$$(basename $$file)\$$#$$file#" $(XCHECK)/files.f
	done
	ls rtl/macros/*.sv >> $(XCHECK)/files.f
	echo tb/unit/ICGx1_ASAP7_75t_R.sv >> $(XCHECK)/files.f
	echo tb/xcheck/rfe_xcheck_tb.sv >> $(XCHECK)/files.f
	$(call fourstate_sim,$(XCHECK)/files.f,rfe_xcheck_tb,$(XCHECK)/run.log)
	grep -e '^FAIL' -e '^xcheck' -e '^BENCH' $(XCHECK)/run.log
	[ "$$(tail -n 1 $(XCHECK)/run.log)" = "BENCH PASS" ]

# -----------------------------------------------------------------------------
# Housekeeping
# -----------------------------------------------------------------------------

clean:
	rm -rf $(SYN) $(LAYOUT) $(BENCH) $(BUILD)/equiv $(BUILD)/equiv-place $(BUILD)/signoff-early-syn $(BUILD)/signoff-early-place $(BUILD)/views

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

include tools/views.mk
