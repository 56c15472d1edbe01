# -----------------------------------------------------------------------------
# rfe_compact.mk : compact derivative, floorplan to sign-off
# -----------------------------------------------------------------------------

# The derivative rfe-compact lays out the base's synthesised netlist in an
# outline of the base's height and at most 45,000 um2, at 943 ps. It has its
# own layout and sign-off in COMPACT_BUILD; the base's stages run unchanged,
# with the derivative's constraints, its settings and the base's pin order
# given by the environment.

compact_default_goal := $(.DEFAULT_GOAL)

COMPACT_BUILD     ?= $(BUILD)/rfe-compact
COMPACT_LAYOUT    := $(COMPACT_BUILD)/layout
COMPACT_SDC       := constraints/rfe_compact_func.sdc
COMPACT_SHIFT_SDC := constraints/rfe_compact_shift.sdc
COMPACT_SETTINGS  := flow/rfe_compact.tcl

.PHONY: rfe-compact rfe-compact-floorplan rfe-compact-place rfe-compact-cts rfe-compact-place-trial \
        rfe-compact-congestion rfe-compact-early-place rfe-compact-layout-checks rfe-compact-equiv \
        rfe-compact-signoff rfe-compact-whole rfe-compact-checks

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The floorplan takes each pin's edge and order from the base's floorplan,
# whose pins are those of its final DEF; sign-off holds them against the
# final DEF. So the derivative's stages follow only the base's floorplan.
$(COMPACT_BUILD)/base/floorplan.def.sha256: $(LAYOUT)/floorplan.odb FORCE
	$(call stamp,$(LAYOUT)/floorplan.def,copy)

$(COMPACT_BUILD)/base/floorplan.def: $(COMPACT_BUILD)/base/floorplan.def.sha256
	cp $(LAYOUT)/floorplan.def $@

$(COMPACT_BUILD)/base/final.def.sha256: $(LAYOUT)/final.def FORCE
	$(call stamp,$(LAYOUT)/final.def,copy)

$(COMPACT_BUILD)/base/final.def: $(COMPACT_BUILD)/base/final.def.sha256
	cp $(LAYOUT)/final.def $@

COMPACT_FLOW = $(FLOW_SHARED) scripts/pins_in_order.tcl $(CONSTRAINTS) $(COMPACT_SDC) $(COMPACT_SHIFT_SDC) \
               $(COMPACT_SETTINGS) $(COMPACT_BUILD)/base/floorplan.def

# $(call compact_stage_rule,STAGE,INPUT)
define compact_stage_rule
$(COMPACT_LAYOUT)/$(1).odb.sha256: $(2) $(COMPACT_BUILD)/base/floorplan.def FORCE
	$$(call stamp,$(2) flow/$(1).tcl $$(COMPACT_FLOW),layout $(1) derivative rfe-compact)

$(COMPACT_LAYOUT)/$(1).odb: private LAYOUT_NETLIST = $(SYN)/rfe.v
$(COMPACT_LAYOUT)/$(1).odb: $(COMPACT_LAYOUT)/$(1).odb.sha256
	export SDC=$(COMPACT_SDC) SHIFT_SDC=$(COMPACT_SHIFT_SDC) GRADE_SETTINGS=$(COMPACT_SETTINGS)
	export PIN_ORDER_DEF=$(COMPACT_BUILD)/base/floorplan.def
	$$(call layout_stage,$(1),$(COMPACT_LAYOUT))
endef

$(eval $(call compact_stage_rule,floorplan,$(SYN)/rfe.v))
$(eval $(call compact_stage_rule,place,$(COMPACT_LAYOUT)/floorplan.odb))
$(eval $(call compact_stage_rule,cts,$(COMPACT_LAYOUT)/place.odb))
$(eval $(call compact_stage_rule,route,$(COMPACT_LAYOUT)/cts.odb))
$(eval $(call compact_stage_rule,finish,$(COMPACT_LAYOUT)/route.odb))

# Floorplan with its region budgets against the base's placement by unit,
# and its picture
rfe-compact-floorplan: $(COMPACT_LAYOUT)/floorplan.odb $(LAYOUT)/place.def
	python3 -B scripts/region_budget.py $(LAYOUT)/place.def $(COMPACT_LAYOUT)/floorplan.def \
	    $(COMPACT_LAYOUT)/reports/region_budget.rpt
	cat $(COMPACT_LAYOUT)/reports/floorplan.rpt $(COMPACT_LAYOUT)/reports/region_budget.rpt
	klayout -zz -r scripts/layout_picture.py -rd def=$(COMPACT_LAYOUT)/floorplan.def \
	    -rd png=$(COMPACT_LAYOUT)/reports/floorplan.png > $(COMPACT_LAYOUT)/reports/floorplan_picture.log 2>&1

rfe-compact-place: $(COMPACT_LAYOUT)/place.odb
rfe-compact-cts: $(COMPACT_LAYOUT)/cts.odb
rfe-compact: $(COMPACT_LAYOUT)/finish.odb $(COMPACT_BUILD)/base/final.def

# Placed setup slack with a trial hold repair, and the worst paths by class
rfe-compact-place-trial: $(COMPACT_LAYOUT)/place.odb $(COMPACT_LAYOUT)/place.def $(LAYOUT)/place.def
	export SDC=$(COMPACT_SDC) SHIFT_SDC=$(COMPACT_SHIFT_SDC) GRADE_SETTINGS=$(COMPACT_SETTINGS)
	$(call layout_script,scripts/place_trial.tcl,$(COMPACT_LAYOUT),place_trial)
	python3 -B scripts/region_budget.py $(LAYOUT)/place.def $(COMPACT_LAYOUT)/floorplan.def \
	    $(COMPACT_LAYOUT)/reports/region_placed.rpt $(COMPACT_LAYOUT)/place.def > /dev/null
	cat $(COMPACT_LAYOUT)/reports/place_trial.rpt $(COMPACT_LAYOUT)/reports/place_trial_paths.rpt

# Global-route usage map of the clock-tree database
rfe-compact-congestion: $(COMPACT_LAYOUT)/cts.odb
	export SDC=$(COMPACT_SDC) SHIFT_SDC=$(COMPACT_SHIFT_SDC) GRADE_SETTINGS=$(COMPACT_SETTINGS)
	$(MAKE) congestion-map LAYOUT=$(COMPACT_LAYOUT)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

$(COMPACT_LAYOUT)/place.def.sha256: $(COMPACT_LAYOUT)/place.odb FORCE
	$(call stamp,$(COMPACT_LAYOUT)/place.odb,odb_to_def)

$(COMPACT_LAYOUT)/place.def: $(COMPACT_LAYOUT)/place.def.sha256
	$(call odb_to_def,$(COMPACT_LAYOUT)/place.odb,$@)

# Constraints and taps on the placed database, as CI holds them
rfe-compact-early-place: $(COMPACT_LAYOUT)/place.def
	signoff run signoff/rfe_compact.toml -j $(THREADS) -D compact=$(COMPACT_BUILD) \
	    --early $(COMPACT_LAYOUT)/place.def --out $(COMPACT_BUILD)/signoff-early-place

# Floorplan and scan targets on the placed DEF, with the derivative's outline
rfe-compact-layout-checks: $(COMPACT_LAYOUT)/place.def
	OUTLINE=compact scripts/check_layout.sh $(COMPACT_LAYOUT)/place.def

# The final netlist against the RTL, with scan_en at 0
rfe-compact-equiv: $(call judged,$(COMPACT_LAYOUT)/finish.odb)
	$(call netlist_equiv,$(COMPACT_BUILD)/equiv,$(COMPACT_LAYOUT)/final.v,$(SYN)/stages)

# The whole sign-off of the derivative, and the project's own checks of its
# layout: the layout checks (SLVT share, M7 reservation and the derivative's
# outline among them) on the final DEF, the chain flush of the final netlist,
# the four-state reset check and the proof of the final netlist. Every step
# runs; any failure fails the target.
rfe-compact-signoff: $(call judged,rfe-compact)
	$(MAKE) -k JUDGE=1 rfe-compact-whole rfe-compact-checks

rfe-compact-whole: $(call judged,rfe-compact)
	signoff run signoff/rfe_compact.toml -j $(SIGNOFF_THREADS) -D compact=$(COMPACT_BUILD) \
	    --out $(COMPACT_BUILD)/signoff $(SIGNOFF_FLAGS)

rfe-compact-checks: $(call judged,rfe-compact)
	status=0
	OUTLINE=compact scripts/check_layout.sh $(COMPACT_LAYOUT)/final.def || status=1
	SCAN_FLUSH_OUT=$(COMPACT_BUILD)/verif/scan scripts/scan_flush.sh $(COMPACT_LAYOUT)/final.v || status=1
	$(MAKE) xcheck XCHECK=$(COMPACT_BUILD)/verif/xcheck || status=1
	$(MAKE) rfe-compact-equiv || status=1
	exit $$status

.DEFAULT_GOAL := $(compact_default_goal)
