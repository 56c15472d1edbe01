# -----------------------------------------------------------------------------
# views.mk : hand-off views of the base layout and each ECO
# -----------------------------------------------------------------------------

# make views writes into $(VIEWS)/CONFIG/, for the base layout, each ECO and
# the metal-only revision of ECO 1 (CONFIG eco1-metal):
#
#   rfe.gds, rfe.def, rfe.v              copies of the finish stage's files
#   rfe.lef                              abstract, reserved M7 tracks open
#   rfe_ss.lib, rfe_tt.lib, rfe_ff.lib   timing model in func, one session each
#   rfe_ss.spef, ...                     extracted in that corner's session
#   rfe_func.sdc, rfe_shift.sdc          constraints of each mode, resolved
#
# Stamps and logs go to $(VIEWS)/CONFIG/run/. A view redoes only when the
# content of its inputs changes, as the layout stages do.

VIEWS        ?= $(BUILD)/views
VIEW_CONFIGS := base eco1 eco2 eco1-metal
VIEW_CORNERS := ss tt ff

# Layout folder of each configuration: finish.odb, final.def, final.gds and
# final.v as the finish stage writes them. make VIEWS_LAYOUT_base=DIR takes
# the views of another folder.
VIEWS_LAYOUT_base ?= $(LAYOUT)
VIEWS_LAYOUT_eco1 ?= $(BUILD)/eco1/layout
VIEWS_LAYOUT_eco2 ?= $(BUILD)/eco2/layout
VIEWS_LAYOUT_eco1-metal ?= $(BUILD)/eco1-metal/layout

.PHONY: views $(VIEW_CONFIGS:%=views-%)

views: $(VIEW_CONFIGS:%=views-%)

# $(call views_session,SCRIPT,LAYOUT,OUT,CORNER,LOG): one session on
# LAYOUT/finish.odb that writes into OUT
views_session = BUILD=$(2) VIEWS=$(3) CORNER=$(4) THREADS=$(THREADS) laypnr -exit -no_splash -threads $(THREADS) -log $(5) $(1) > /dev/null || { tail -40 $(5); exit 1; }

# -----------------------------------------------------------------------------
# Rules of one configuration
# -----------------------------------------------------------------------------

# $(call views_rules,CONFIG)
define views_rules
views-$(1): $(foreach view,rfe.gds rfe.def rfe.v rfe.lef rfe_func.sdc rfe_shift.sdc \
                      $(VIEW_CORNERS:%=rfe_%.lib) $(VIEW_CORNERS:%=rfe_%.spef),$(VIEWS)/$(1)/$(view))
	@ls -l $$^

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
	$$(call stamp,$(VIEWS_LAYOUT_$(1))/finish.odb flow/views.tcl flow/settings.tcl constraints/rfe_views.sdc,views $(corner))

$(VIEWS)/$(1)/rfe_$(corner).lib $(VIEWS)/$(1)/rfe_$(corner).spef &: $(VIEWS)/$(1)/run/$(corner).sha256
	$$(call views_session,flow/views.tcl,$(VIEWS_LAYOUT_$(1)),$(VIEWS)/$(1),$(corner),$(VIEWS)/$(1)/run/$(corner).log)
)

# LEF abstract and the constraints of each mode. The SS SPEF gives the clock
# arrivals that place the port budgets.
$(VIEWS)/$(1)/run/abstract.sha256: $(VIEWS_LAYOUT_$(1))/finish.odb $(VIEWS)/$(1)/rfe_ss.spef FORCE
	$$(call stamp,$(VIEWS_LAYOUT_$(1))/finish.odb $(VIEWS)/$(1)/rfe_ss.spef flow/views_abstract.tcl flow/settings.tcl \
	    constraints/rfe_func.sdc constraints/rfe_shift.sdc,views abstract)

$(VIEWS)/$(1)/rfe.lef $(VIEWS)/$(1)/rfe_func.sdc $(VIEWS)/$(1)/rfe_shift.sdc &: $(VIEWS)/$(1)/run/abstract.sha256
	$$(call views_session,flow/views_abstract.tcl,$(VIEWS_LAYOUT_$(1)),$(VIEWS)/$(1),,$(VIEWS)/$(1)/run/abstract.log)
endef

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
