# -----------------------------------------------------------------------------
# rfe_lp.mk : low-power revision, synthesis to sign-off
# -----------------------------------------------------------------------------

# The revision rfe-lp is the base's RTL with RFE_LP defined, which gates the
# data macros' clocks by bank, on the base's outline and pins at 943 ps. It
# has its own bench run, synthesis, layout and sign-off in LP_BUILD; the
# base's stages run unchanged, with the revision's constraints, its settings
# and the base's pins given by the environment.

lp_default_goal := $(.DEFAULT_GOAL)

LP_BUILD     ?= $(BUILD)/rfe-lp
LP_SYN       := $(LP_BUILD)/syn
LP_LAYOUT    := $(LP_BUILD)/layout
LP_DESIGN    := designs/rfe_lp.json
LP_DEFINES   := RFE_LP
LP_SDC       := constraints/rfe_lp_func.sdc
LP_SHIFT_SDC := constraints/rfe_lp_shift.sdc
LP_SETTINGS  := flow/rfe_lp.tcl

.PHONY: rfe-lp rfe-lp-bench rfe-lp-synth rfe-lp-place rfe-lp-place-trial rfe-lp-cts rfe-lp-early \
        rfe-lp-equiv rfe-lp-signoff rfe-lp-whole rfe-lp-checks rfe-lp-function rfe-lp-edges \
        rfe-lp-gate-mutants

# -----------------------------------------------------------------------------
# Bench, function checks and the gates' edge count
# -----------------------------------------------------------------------------

rfe-lp-bench:
	$(MAKE) bench DESIGN=$(LP_DESIGN) BENCH=$(LP_BUILD)/bench

rfe-lp-function:
	signoff run signoff/rfe_lp.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(LP_BUILD)/signoff-function

# Data macro clock edges in the workload run, gated against the edges with
# ce high, from a counter bound into every bank. LP_EDGES_ARGS adds plusargs:
# +verilator+noassert lets a mutant of the gate run to the end, so that the
# count's own check of missed edges can be seen to fail.
LP_EDGES      := $(LP_BUILD)/edges
LP_EDGES_ARGS ?=

rfe-lp-edges:
	mkdir -p $(LP_EDGES)
	mapfile -t sources < <(jq -r '(.files + .bench.files)[]' $(LP_DESIGN) | awk '!seen[$$0]++')
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	    --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    --top-module rfe_tb -Mdir $(LP_EDGES)/obj -o bench $(LP_DEFINES:%=-D%) \
	    "$${sources[@]}" tb/unit/rfe_lp_edges.sv > $(LP_EDGES)/build.log 2>&1 \
	    || { tail -40 $(LP_EDGES)/build.log; exit 1; }
	period=$$(jq -r '.clocks[0].period_ns' $(LP_DESIGN))
	timeout 120 $(LP_EDGES)/obj/bench +verilator+seed+1 $(LP_EDGES_ARGS) +test=workload +period_ns=$$period \
	    > $(LP_EDGES)/workload.log 2>&1
	[ "$$(grep -v '^- ' $(LP_EDGES)/workload.log | grep -v '^EDGES' | tail -n 1)" = "BENCH PASS" ]
	python3 -B scripts/edge_count.py $(LP_EDGES)/workload.log $(LP_EDGES)/edges.rpt

# Each term of a bank's gate enable dropped in turn from a copy of the RTL:
# the bench must then fail on the gate's assertions.
rfe-lp-gate-mutants:
	THREADS=$(THREADS) scripts/lp_gate_mutants.sh $(LP_DESIGN) $(LP_BUILD)/gate-mutants

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(LP_SYN)/rfe.v.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS) $(LP_SDC),synthesize $(PACKAGE) stages $(LP_SDC) $(LP_DEFINES))

$(LP_SYN)/rfe.v: $(LP_SYN)/rfe.v.sha256
	$(call synthesize,$(LP_SYN),$(PACKAGE),stages,$(LP_SDC),$(LP_DEFINES))

rfe-lp-synth: $(LP_SYN)/rfe.v
	cat $(LP_SYN)/summary.rpt

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The floorplan takes its pins from the base's final DEF, so every stage of
# the revision follows the base's finish stage.
$(LP_BUILD)/base/final.def.sha256: $(LAYOUT)/final.def FORCE
	$(call stamp,$(LAYOUT)/final.def,copy)

$(LP_BUILD)/base/final.def: $(LP_BUILD)/base/final.def.sha256
	cp $(LAYOUT)/final.def $@

LP_FLOW = $(FLOW_SHARED) scripts/data_gate_taps.tcl $(CONSTRAINTS) $(LP_SDC) $(LP_SHIFT_SDC) $(LP_SETTINGS) \
          $(LP_BUILD)/base/final.def

# $(call lp_stage_rule,STAGE,INPUT)
define lp_stage_rule
$(LP_LAYOUT)/$(1).odb.sha256: $(2) $(LP_BUILD)/base/final.def FORCE
	$$(call stamp,$(2) flow/$(1).tcl $$(LP_FLOW),layout $(1) CORE_UNITS=$$(CORE_UNITS) revision rfe-lp)

$(LP_LAYOUT)/$(1).odb: private LAYOUT_NETLIST = $(LP_SYN)/rfe.v
$(LP_LAYOUT)/$(1).odb: $(LP_LAYOUT)/$(1).odb.sha256
	export SDC=$(LP_SDC) SHIFT_SDC=$(LP_SHIFT_SDC) GRADE_SETTINGS=$(LP_SETTINGS) PIN_DEF=$(LP_BUILD)/base/final.def
	$$(call layout_stage,$(1),$(LP_LAYOUT))
endef

$(eval $(call lp_stage_rule,floorplan,$(LP_SYN)/rfe.v))
$(eval $(call lp_stage_rule,place,$(LP_LAYOUT)/floorplan.odb))
$(eval $(call lp_stage_rule,cts,$(LP_LAYOUT)/place.odb))
$(eval $(call lp_stage_rule,route,$(LP_LAYOUT)/cts.odb))
$(eval $(call lp_stage_rule,finish,$(LP_LAYOUT)/route.odb))

rfe-lp-place: $(LP_LAYOUT)/place.odb
rfe-lp-cts: $(LP_LAYOUT)/cts.odb
rfe-lp: $(LP_LAYOUT)/finish.odb

# Placed setup slack with a trial hold repair, and the worst paths by class
rfe-lp-place-trial: $(LP_LAYOUT)/place.odb
	export SDC=$(LP_SDC) SHIFT_SDC=$(LP_SHIFT_SDC) GRADE_SETTINGS=$(LP_SETTINGS)
	$(call layout_script,scripts/place_trial.tcl,$(LP_LAYOUT),place_trial)
	cat $(LP_LAYOUT)/reports/place_trial.rpt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Constraints on the synthesised netlist, as CI holds them
rfe-lp-early: $(LP_SYN)/rfe.v
	signoff run signoff/rfe_lp.toml -j $(THREADS) --early $(LP_SYN)/rfe.v --out $(LP_BUILD)/signoff-early-syn

# The final netlist against the RTL with RFE_LP defined, with scan_en at 0.
# The reference is read from copies of the RTL that each begin with the
# define, since each file is a compilation unit of its own there.
LP_EQUIV_RTL = $(addprefix $(LP_BUILD)/rtl/,$(notdir $(RTL)))

rfe-lp-equiv: $(call judged,$(LP_LAYOUT)/finish.odb)
	mkdir -p $(LP_BUILD)/rtl
	for file in $(RTL); do
	    { jq -r '.defines[] | "`define " + .' $(LP_DESIGN); cat $$file; } > $(LP_BUILD)/rtl/$$(basename $$file)
	done
	grep -q '^`define RFE_LP$$' $(LP_BUILD)/rtl/rfe_dbank.sv
	$(call netlist_equiv,$(LP_BUILD)/equiv,$(LP_LAYOUT)/final.v,$(LP_SYN)/stages,$(LP_EQUIV_RTL))

# The whole sign-off of the revision, and the project's own checks of its
# layout: the layout checks (SLVT share and M7 reservation among them) on the
# final DEF, the chain flush of the final netlist, the four-state reset check
# with RFE_LP, the proof of the final netlist and the edge count. Every step
# runs; any failure fails the target.
rfe-lp-signoff: $(call judged,rfe-lp)
	$(MAKE) -k JUDGE=1 rfe-lp-whole rfe-lp-checks

rfe-lp-whole: $(call judged,rfe-lp)
	signoff run signoff/rfe_lp.toml -j $(SIGNOFF_THREADS) -D revision=$(LP_BUILD) --out $(LP_BUILD)/signoff $(SIGNOFF_FLAGS)

rfe-lp-checks: $(call judged,rfe-lp)
	status=0
	scripts/check_layout.sh $(LP_LAYOUT)/final.def || status=1
	SCAN_FLUSH_OUT=$(LP_BUILD)/verif/scan scripts/scan_flush.sh $(LP_LAYOUT)/final.v || status=1
	$(MAKE) xcheck XCHECK=$(LP_BUILD)/verif/xcheck DESIGN=$(LP_DESIGN) || status=1
	$(MAKE) rfe-lp-equiv || status=1
	$(MAKE) rfe-lp-edges || status=1
	exit $$status

.DEFAULT_GOAL := $(lp_default_goal)
