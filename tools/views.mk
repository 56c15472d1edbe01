# -----------------------------------------------------------------------------
# views.mk : hand-off views of the base, each ECO and the grade
# -----------------------------------------------------------------------------

# make views writes into $(VIEWS)/CONFIG/, for the base layout, each ECO, the
# metal-only revision of ECO 1 (CONFIG eco1-metal), the 1.2 GHz grade
# (CONFIG rfe-1200), the low-power revision (CONFIG rfe-lp) and the compact
# derivative (CONFIG rfe-compact):
#
#   rfe.gds, rfe.def, rfe.v              copies of the finish stage's files
#   rfe.lef                              abstract, reserved M7 tracks open
#   rfe_ss.lib, rfe_tt.lib, rfe_ff.lib   timing model in func, one session each
#   rfe_ss.spef, ...                     extracted in that corner's session
#   rfe_func.sdc, rfe_shift.sdc          constraints of each mode, resolved
#
# Stamps and logs go to $(VIEWS)/CONFIG/run/. A view redoes only when the
# content of its inputs changes, as the layout stages do. The views of the
# grade and of the revision end with a comparison of their LEF pins with the
# base's, and those of the compact derivative with a comparison of its LEF's
# size and signal pins with its own final DEF.

VIEWS        ?= $(BUILD)/views
VIEW_CONFIGS := base eco1 eco2 eco1-metal rfe-1200 rfe-lp rfe-compact
VIEW_CORNERS := ss tt ff

# Layout folder of each configuration: finish.odb, final.def, final.gds and
# final.v as the finish stage writes them. make VIEWS_LAYOUT_base=DIR takes
# the views of another folder.
VIEWS_LAYOUT_base ?= $(LAYOUT)
VIEWS_LAYOUT_eco1 ?= $(BUILD)/eco1/layout
VIEWS_LAYOUT_eco2 ?= $(BUILD)/eco2/layout
VIEWS_LAYOUT_eco1-metal ?= $(BUILD)/eco1-metal/layout
VIEWS_LAYOUT_rfe-1200 ?= $(GRADE_LAYOUT)
VIEWS_LAYOUT_rfe-lp ?= $(LP_LAYOUT)
VIEWS_LAYOUT_rfe-compact ?= $(COMPACT_LAYOUT)

# Constraints and settings of each configuration: the timing model's SDC, the
# SDC of each mode and the layout settings. The first file of each list is
# the one read, and the files that it sources follow for the stamps. The
# ECOs take the base's; the grade has its own clock and settings, and the
# revision its own port margins and settings.
VIEWS_MODEL_SDC          := constraints/rfe_views.sdc
VIEWS_FUNC_SDC           := constraints/rfe_func.sdc
VIEWS_SHIFT_SDC          := constraints/rfe_shift.sdc
VIEWS_MODEL_SDC_rfe-1200 := constraints/rfe_1200_views.sdc constraints/rfe_views.sdc
VIEWS_FUNC_SDC_rfe-1200  := $(GRADE_SDC) constraints/rfe_func.sdc
VIEWS_SETTINGS_rfe-1200  := $(GRADE_SETTINGS)
VIEWS_FUNC_SDC_rfe-lp    := $(LP_SDC) constraints/rfe_func.sdc
VIEWS_SHIFT_SDC_rfe-lp   := $(LP_SHIFT_SDC) constraints/rfe_shift.sdc
VIEWS_SETTINGS_rfe-lp    := $(LP_SETTINGS)
VIEWS_FUNC_SDC_rfe-compact  := $(COMPACT_SDC) constraints/rfe_func.sdc
VIEWS_SHIFT_SDC_rfe-compact := $(COMPACT_SHIFT_SDC) constraints/rfe_shift.sdc
VIEWS_SETTINGS_rfe-compact  := $(COMPACT_SETTINGS)

views_model_sdc = $(or $(VIEWS_MODEL_SDC_$(1)),$(VIEWS_MODEL_SDC))
views_func_sdc  = $(or $(VIEWS_FUNC_SDC_$(1)),$(VIEWS_FUNC_SDC))
views_shift_sdc = $(or $(VIEWS_SHIFT_SDC_$(1)),$(VIEWS_SHIFT_SDC))

.PHONY: views $(VIEW_CONFIGS:%=views-%)

views: $(VIEW_CONFIGS:%=views-%)

# $(call views_session,SCRIPT,CONFIG,CORNER,LOG): one session on the
# configuration's finish.odb that writes into its views folder
views_session = BUILD=$(VIEWS_LAYOUT_$(2)) VIEWS=$(VIEWS)/$(2) CORNER=$(3) THREADS=$(THREADS) \
    SDC=$(firstword $(call views_func_sdc,$(2))) SHIFT_SDC=$(firstword $(call views_shift_sdc,$(2))) \
    VIEWS_SDC=$(firstword $(call views_model_sdc,$(2))) \
    $(if $(VIEWS_SETTINGS_$(2)),GRADE_SETTINGS=$(VIEWS_SETTINGS_$(2))) \
    laypnr -exit -no_splash -threads $(THREADS) -log $(4) $(1) > /dev/null || { tail -40 $(4); exit 1; }

# -----------------------------------------------------------------------------
# Rules of one configuration
# -----------------------------------------------------------------------------

# $(call views_rules,CONFIG)
define views_rules
views-$(1): $(foreach view,rfe.gds rfe.def rfe.v rfe.lef rfe_func.sdc rfe_shift.sdc \
                      $(VIEW_CORNERS:%=rfe_%.lib) $(VIEW_CORNERS:%=rfe_%.spef),$(VIEWS)/$(1)/$(view)) \
            $(VIEWS_CHECKS_$(1))
	@ls -l $$(filter-out $(VIEWS_CHECKS_$(1)),$$^)

# Copies of the finished layout
$(foreach file,gds def v,
$(VIEWS)/$(1)/run/rfe.$(file).sha256: $(VIEWS_LAYOUT_$(1))/finish.odb $(VIEWS_LAYOUT_$(1))/final.$(file) FORCE
	$$(call stamp,$(VIEWS_LAYOUT_$(1))/final.$(file),copy)

$(VIEWS)/$(1)/rfe.$(file): $(VIEWS)/$(1)/run/rfe.$(file).sha256
	cp $(VIEWS_LAYOUT_$(1))/final.$(file) $$@
)

# Liberty and SPEF, one session a corner
$(foreach corner,$(VIEW_CORNERS),
$(VIEWS)/$(1)/run/$(corner).sha256: $(VIEWS_LAYOUT_$(1))/finish.odb FORCE
	$$(call stamp,$(VIEWS_LAYOUT_$(1))/finish.odb flow/views.tcl flow/settings.tcl $(VIEWS_SETTINGS_$(1)) \
	    $(call views_model_sdc,$(1)),views $(corner))

$(VIEWS)/$(1)/rfe_$(corner).lib $(VIEWS)/$(1)/rfe_$(corner).spef &: $(VIEWS)/$(1)/run/$(corner).sha256
	$$(call views_session,flow/views.tcl,$(1),$(corner),$(VIEWS)/$(1)/run/$(corner).log)
)

# LEF abstract and the constraints of each mode. The SS SPEF gives the clock
# arrivals that place the port budgets.
$(VIEWS)/$(1)/run/abstract.sha256: $(VIEWS_LAYOUT_$(1))/finish.odb $(VIEWS)/$(1)/rfe_ss.spef FORCE
	$$(call stamp,$(VIEWS_LAYOUT_$(1))/finish.odb $(VIEWS)/$(1)/rfe_ss.spef flow/views_abstract.tcl flow/settings.tcl \
	    $(VIEWS_SETTINGS_$(1)) $(call views_func_sdc,$(1)) $(call views_shift_sdc,$(1)),views abstract)

$(VIEWS)/$(1)/rfe.lef $(VIEWS)/$(1)/rfe_func.sdc $(VIEWS)/$(1)/rfe_shift.sdc &: $(VIEWS)/$(1)/run/abstract.sha256
	$$(call views_session,flow/views_abstract.tcl,$(1),,$(VIEWS)/$(1)/run/abstract.log)
endef

# The grade and the revision must drop into the chip's floorplan in place of
# the base, so each abstract must have the base's size and pins: names,
# directions, layers and rectangles. The log keeps every difference; the
# pass file is written only when there is none.
VIEWS_CHECKS_rfe-1200 := $(VIEWS)/rfe-1200/run/lef_pins.pass
VIEWS_CHECKS_rfe-lp   := $(VIEWS)/rfe-lp/run/lef_pins.pass

# The compact derivative has its own outline and pin places: its abstract
# must have the size and signal pins of its own final DEF.
VIEWS_CHECKS_rfe-compact := $(VIEWS)/rfe-compact/run/lef_def.pass

$(VIEWS)/%/run/lef_def.pass: $(VIEWS)/%/rfe.def $(VIEWS)/%/rfe.lef scripts/compare_lef_pins.py
	rm -f $@
	python3 scripts/compare_lef_pins.py $(VIEWS)/$*/rfe.def $(VIEWS)/$*/rfe.lef > $(@D)/lef_def.log \
	    || { awk 'NR <= 20 || /^lef pins:/' $(@D)/lef_def.log; exit 1; }
	tail -n 1 $(@D)/lef_def.log
	cp $(@D)/lef_def.log $@

$(VIEWS)/%/run/lef_pins.pass: $(VIEWS)/base/rfe.lef $(VIEWS)/%/rfe.lef scripts/compare_lef_pins.py
	rm -f $@
	python3 scripts/compare_lef_pins.py $(VIEWS)/base/rfe.lef $(VIEWS)/$*/rfe.lef > $(@D)/lef_pins.log \
	    || { awk 'NR <= 20 || /^lef pins:/' $(@D)/lef_pins.log; exit 1; }
	tail -n 1 $(@D)/lef_pins.log
	cp $(@D)/lef_pins.log $@

$(foreach config,$(VIEW_CONFIGS),$(eval $(call views_rules,$(config))))

# -----------------------------------------------------------------------------
# Missing layouts
# -----------------------------------------------------------------------------

# No other rule makes the database of a configuration that has not been laid
# out, so its views stop here and name the folder that they read.
%/finish.odb:
	@echo "views: no layout in $(@D): $(@F) is missing. Build that configuration first." >&2
	@exit 1

# The finish stage writes these beside its database.
define views_layout_file
%/$(1): %/finish.odb
	@test -f $$@ || { echo "views: $$@ is missing beside $$(<F); the finish stage did not end." >&2; exit 1; }
endef
$(foreach file,final.gds final.def final.v,$(eval $(call views_layout_file,$(file))))
