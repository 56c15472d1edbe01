# -----------------------------------------------------------------------------
# rfe_1200.mk : the 1.2 GHz grade, synthesis to sign-off
# -----------------------------------------------------------------------------

# The grade rfe-1200 is the base's RTL and outline with core_clk at 833 ps in
# func. It has its own synthesis, layout and sign-off in GRADE_BUILD; the
# base's stages run unchanged, with the grade's constraints, its settings and
# the base's pins given by the environment.

grade_default_goal := $(.DEFAULT_GOAL)

GRADE_BUILD    ?= $(BUILD)/rfe-1200
GRADE_SYN      := $(GRADE_BUILD)/syn
GRADE_LAYOUT   := $(GRADE_BUILD)/layout
GRADE_SDC      := constraints/rfe_1200_func.sdc
GRADE_SETTINGS := flow/rfe_1200.tcl

.PHONY: rfe-1200 rfe-1200-synth rfe-1200-place rfe-1200-place-trial rfe-1200-early rfe-1200-equiv \
        rfe-1200-signoff rfe-1200-whole rfe-1200-checks

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(GRADE_SYN)/rfe.v.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS) $(GRADE_SDC),synthesize $(PACKAGE) stages $(GRADE_SDC))

$(GRADE_SYN)/rfe.v: $(GRADE_SYN)/rfe.v.sha256
	$(call synthesize,$(GRADE_SYN),$(PACKAGE),stages,$(GRADE_SDC))

rfe-1200-synth: $(GRADE_SYN)/rfe.v
	cat $(GRADE_SYN)/summary.rpt

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The floorplan takes its pins from the base's final DEF, so every stage of
# the grade follows the base's finish stage.
$(GRADE_BUILD)/base/final.def.sha256: $(LAYOUT)/final.def FORCE
	$(call stamp,$(LAYOUT)/final.def,copy)

$(GRADE_BUILD)/base/final.def: $(GRADE_BUILD)/base/final.def.sha256
	cp $(LAYOUT)/final.def $@

GRADE_FLOW = $(FLOW_SHARED) $(CONSTRAINTS) $(GRADE_SDC) $(GRADE_SETTINGS) $(GRADE_BUILD)/base/final.def

# $(call grade_stage_rule,STAGE,INPUT)
define grade_stage_rule
$(GRADE_LAYOUT)/$(1).odb.sha256: $(2) $(GRADE_BUILD)/base/final.def FORCE
	$$(call stamp,$(2) flow/$(1).tcl $$(GRADE_FLOW),layout $(1) CORE_UNITS=$$(CORE_UNITS) grade rfe-1200)

$(GRADE_LAYOUT)/$(1).odb: private LAYOUT_NETLIST = $(GRADE_SYN)/rfe.v
$(GRADE_LAYOUT)/$(1).odb: $(GRADE_LAYOUT)/$(1).odb.sha256
	export SDC=$(GRADE_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS) PIN_DEF=$(GRADE_BUILD)/base/final.def
	$$(call layout_stage,$(1),$(GRADE_LAYOUT))
endef

$(eval $(call grade_stage_rule,floorplan,$(GRADE_SYN)/rfe.v))
$(eval $(call grade_stage_rule,place,$(GRADE_LAYOUT)/floorplan.odb))
$(eval $(call grade_stage_rule,cts,$(GRADE_LAYOUT)/place.odb))
$(eval $(call grade_stage_rule,route,$(GRADE_LAYOUT)/cts.odb))
$(eval $(call grade_stage_rule,finish,$(GRADE_LAYOUT)/route.odb))

rfe-1200-place: $(GRADE_LAYOUT)/place.odb
rfe-1200: $(GRADE_LAYOUT)/finish.odb

# Placed setup slack with a trial hold repair, and the worst paths by class
rfe-1200-place-trial: $(GRADE_LAYOUT)/place.odb
	export SDC=$(GRADE_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS)
	$(call layout_script,scripts/place_trial.tcl,$(GRADE_LAYOUT),place_trial)
	cat $(GRADE_LAYOUT)/reports/place_trial.rpt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Constraints on the synthesised netlist, as CI holds them
rfe-1200-early: $(GRADE_SYN)/rfe.v
	signoff run signoff/rfe_1200.toml -j $(THREADS) --early $(GRADE_SYN)/rfe.v --out $(GRADE_BUILD)/signoff-early-syn

# The final netlist against the RTL, with scan_en at 0
rfe-1200-equiv: $(call judged,$(GRADE_LAYOUT)/finish.odb)
	$(call netlist_equiv,$(GRADE_BUILD)/equiv,$(GRADE_LAYOUT)/final.v,$(GRADE_SYN)/stages)

# The whole sign-off of the grade, and the project's own checks of its
# layout: the layout checks (SLVT share and M7 reservation among them) on the
# final DEF, the chain flush of the final netlist, the four-state reset check
# and the proof of the final netlist. Every step runs; any failure fails the
# target.
rfe-1200-signoff: $(call judged,rfe-1200)
	$(MAKE) -k JUDGE=1 rfe-1200-whole rfe-1200-checks

rfe-1200-whole: $(call judged,rfe-1200)
	signoff run signoff/rfe_1200.toml -j $(SIGNOFF_THREADS) -D grade=$(GRADE_BUILD) --out $(GRADE_BUILD)/signoff $(SIGNOFF_FLAGS)

rfe-1200-checks: $(call judged,rfe-1200)
	status=0
	scripts/check_layout.sh $(GRADE_LAYOUT)/final.def || status=1
	SCAN_FLUSH_OUT=$(GRADE_BUILD)/verif/scan scripts/scan_flush.sh $(GRADE_LAYOUT)/final.v || status=1
	$(MAKE) xcheck XCHECK=$(GRADE_BUILD)/verif/xcheck || status=1
	$(MAKE) rfe-1200-equiv || status=1
	exit $$status

.DEFAULT_GOAL := $(grade_default_goal)
