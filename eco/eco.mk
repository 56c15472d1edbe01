# -----------------------------------------------------------------------------
# eco.mk : ECO databases from the routed base, proofs and sign-off
# -----------------------------------------------------------------------------

# Each ECO starts from a copy of the base's routed database: its RTL patch is
# applied to a copy of the sources, which synthesis maps with the project's
# script; the ECO's stage (flow/NAME.tcl) takes the base database to that
# netlist, and the finish stage writes its fill, DEF, netlist and GDS. The
# base itself is never changed. Folders default to build/eco1 and build/eco2;
# ECO1_BUILD=DIR and ECO2_BUILD=DIR put them elsewhere, and ECO_BASE=DIR and
# ECO_BASE_SYN=DIR take another base.

# Included near the top of the Makefile: its rules must not become make's
# default goal.
eco_default_goal := $(.DEFAULT_GOAL)

ECO_BASE     ?= $(LAYOUT)
ECO_BASE_SYN ?= $(SYN)
ECO1_BUILD   ?= $(BUILD)/eco1
ECO2_BUILD   ?= $(BUILD)/eco2

# Files that the patched copy takes from the checkout
ECO_SOURCES := $(sort $(shell find rtl tb doc -type f)) design.json eco/apply.sh

# Shared by every ECO stage besides its own script
ECO_FLOW := flow/eco.tcl flow/settings.tcl scripts/scan_reorder.tcl scripts/scan_stitch.tcl \
            scripts/check_m7.tcl scripts/check_common.tcl constraints/rfe_func.sdc constraints/rfe_shift.sdc

# Finish stage of the base, run unchanged in the ECO's layout folder
ECO_FINISH := flow/finish.tcl flow/settings.tcl scripts/clock_report.tcl scripts/def_to_gds.py \
              scripts/layout_picture.py constraints/rfe_func.sdc constraints/rfe_shift.sdc

.PHONY: eco1 eco2 eco1-equiv eco2-equiv eco1-signoff eco2-signoff eco1-whole eco2-whole eco1-checks \
        eco2-checks eco-check-cases

# The macro check seen to reject its bad input: against the base's macros,
# one moved by four sites and one turned
eco-check-cases:
	log=$$(mktemp)
	status=0
	DEF=tests/cases/eco_macros_moved.def BASE_DEF=tests/cases/eco_macros_base.def \
	    openroad -no_init -exit scripts/check_frozen_macros.tcl > $$log 2>&1 || status=$$?
	grep '^FAIL' $$log || true
	rm -f $$log
	if [ $$status -ne 1 ]; then
	    echo "check_frozen_macros exits $$status on eco_macros_moved, not 1"
	    exit 1
	fi
	echo "check_frozen_macros rejects eco_macros_moved"

# $(call eco_rules,NAME,FOLDER[,NAMES]): NAMES, a file of the stage's reports,
# renames cells of the proof's copy of the final netlist (old and new name a
# line): spare flops that keep their names in a metal-only ECO take the
# RTL's register names there, which the equivalence check's register
# matching needs.
define eco_rules

# Patched sources. The copy also holds the constraints and the synthesis
# script, since synthesis reads rtl/ and constraints/ from its folder.
$(2)/src.sha256: FORCE
	$$(call stamp,eco/$(1).patch $(ECO_SOURCES) constraints/rfe_func.sdc tools/synth.tcl,apply $(1))

$(2)/src/design.json: $(2)/src.sha256
	eco/apply.sh $(1) $(2)/src
	cp -r constraints $(2)/src/constraints
	mkdir -p $(2)/src/tools
	cp tools/synth.tcl $(2)/src/tools/synth.tcl

# Synthesis of the patched RTL: the ECO's netlist and files.synth
$(2)/syn/rfe.v.sha256: $(2)/src/design.json FORCE
	$$(call stamp,$$(sort $$(wildcard $(2)/src/rtl/rfe*.sv)) tools/synth.tcl tools/tools.mk constraints/rfe_func.sdc,synthesize $(1))

$(2)/syn/rfe.v: $(2)/syn/rfe.v.sha256
	mkdir -p $(2)/syn
	syn_dir=$$$$(realpath $(2)/syn)
	cd $(2)/src
	$$(call synthesize,$$$$syn_dir,rtl/rfe_pkg.sv,stages)

# The base's routed database and final DEF, copied: the stage's start and
# the start of sign-off's [frozen] table
$(2)/base/route.odb.sha256: $(ECO_BASE)/route.odb FORCE
	$$(call stamp,$(ECO_BASE)/route.odb,copy)

$(2)/base/route.odb: $(2)/base/route.odb.sha256
	cp $(ECO_BASE)/route.odb $$@

$(2)/base/final.def.sha256: $(ECO_BASE)/final.def FORCE
	$$(call stamp,$(ECO_BASE)/final.def,copy)

$(2)/base/final.def: $(2)/base/final.def.sha256
	cp $(ECO_BASE)/final.def $$@

# The ECO stage: the base database to the patched netlist. The netlist is
# private to the ECO's targets: the base's stages, which are prerequisites
# here, must keep their own.
$(2)/layout/route.odb.sha256: $(2)/base/route.odb $(2)/syn/rfe.v $(ECO_BASE_SYN)/rfe.v FORCE
	$$(call stamp,$(2)/base/route.odb $(2)/syn/rfe.v $(ECO_BASE_SYN)/rfe.v flow/$(1).tcl $(ECO_FLOW),eco $(1))

$(2)/layout/route.odb: private LAYOUT_NETLIST = $(2)/syn/rfe.v
$(2)/layout/route.odb: $(2)/layout/route.odb.sha256
	export BASE_ODB=$(2)/base/route.odb BASE_NETLIST=$(ECO_BASE_SYN)/rfe.v
	$$(call layout_stage,$(1),$(2)/layout)

# Fill, final DEF, netlist, GDS and picture, as for the base
$(2)/layout/finish.odb.sha256: $(2)/layout/route.odb FORCE
	$$(call stamp,$(2)/layout/route.odb $(ECO_FINISH),layout finish)

$(2)/layout/finish.odb: private LAYOUT_NETLIST = $(2)/syn/rfe.v
$(2)/layout/finish.odb: $(2)/layout/finish.odb.sha256
	$$(call layout_stage,finish,$(2)/layout)

$(1): $(2)/layout/finish.odb $(2)/base/final.def

# The final netlist against the patched RTL, as equiv-place proves the
# placed one: the chains are stitched, so scan_out is taken off the
# reference and off a copy of the netlist, and scan_en is held at 0.
$(1)-equiv: $(2)/layout/finish.odb
	mkdir -p $(2)/equiv
	folder=$$$$(realpath $(2)/equiv)
	rm -rf $$$$folder/in
	mkdir -p $$$$folder/in
	$$(call equiv_reference,$$$$folder/in/ref.v,$(2)/src/rtl/rfe_pkg.sv $$(filter-out %/rfe_pkg.sv,$$(sort $$(wildcard $(2)/src/rtl/rfe*.sv))),scan_out)
	perl -0777 -pe 's/\A(.*?\);)/$$$$1 =~ s{,\s*scan_out\)}{)}r =~ s{\bscan_out,\s*}{}r/se;
	                s/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/m' $(2)/layout/final.v > $$$$folder/in/net.v
	if grep -q -e '^ output .*scan_out' -e '^module rfe (.*scan_out' $$$$folder/in/net.v; then
	    echo "scan_out is still a port of $$$$folder/in/net.v"
	    exit 1
	fi
	$(if $(3),python3 scripts/rename_instances.py $(2)/layout/reports/$(3) $$$$folder/in/net.v)
	cp -r $(2)/syn/stages $$$$folder/in/stages
	$$(call equiv_job,$$$$folder,scan)
	$$(call equiv_check,$$$$folder)
	tail -n 3 $$$$folder/run.log

# The whole sign-off of the ECO's configuration, and the project's own checks
# of its layout: macros where the base has them, the layout checks (M7
# reservation among them) on the final DEF, the chain flush of the final
# netlist with the chain lengths that the stage counted, and the four-state
# reset check of the patched RTL. Every step runs; any failure fails the
# target.
$(1)-signoff: $$(call judged,$(1))
	$$(MAKE) -k JUDGE=1 $(1)-whole $(1)-checks

$(1)-whole: $$(call judged,$(1))
	signoff run signoff/rfe_$(1).toml -j $$(SIGNOFF_THREADS) -D eco=$(2) --out $(2)/signoff $$(SIGNOFF_FLAGS)

$(1)-checks: $$(call judged,$(1))
	status=0
	DEF=$(2)/layout/final.def BASE_DEF=$(2)/base/final.def \
	    openroad -no_init -exit scripts/check_frozen_macros.tcl > $(2)/layout/check_frozen_macros.log 2>&1 || status=1
	grep -E '^(PASS|FAIL)|frozen' $(2)/layout/check_frozen_macros.log || status=1
	scripts/check_layout.sh $(2)/layout/final.def || status=1
	SCAN_FLUSH_OUT=$(2)/verif/scan scripts/scan_flush.sh --lengths $(2)/layout/reports/eco_chains.txt $(2)/layout/final.v || status=1
	$$(MAKE) xcheck XCHECK=$(2)/verif/xcheck XCHECK_RTL="$$(sort $$(wildcard $(2)/src/rtl/rfe*.sv))" || status=1
	exit $$$$status
endef

$(eval $(call eco_rules,eco1,$(ECO1_BUILD)))
$(eval $(call eco_rules,eco2,$(ECO2_BUILD)))

.DEFAULT_GOAL := $(eco_default_goal)
