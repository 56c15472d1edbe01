# -----------------------------------------------------------------------------
# eco1_metal.mk : ECO 1 in metal only, on the base's spare cells
# -----------------------------------------------------------------------------

# Release 1.1: ECO 1 as it would be made once the base layers of release 1.0
# are fixed. eco/eco1_metal.patch is a link to eco/eco1.patch, so the
# function is ECO 1's; flow/eco1_metal.tcl maps it onto the base's spare
# cells and rewires metal only. The spare flops that act as the fill ages
# keep their names, and the stage lists them with the RTL's names in
# eco_register_names.txt, which the equivalence check's copy of the netlist
# takes. The folder defaults to build/eco1-metal (ECO1_METAL_BUILD=DIR puts
# it elsewhere). Targets: eco1-metal, eco1-metal-equiv and
# eco1-metal-signoff, which runs eco1-metal-whole and eco1-metal-checks.

eco1_metal_default_goal := $(.DEFAULT_GOAL)

ECO1_METAL_BUILD ?= $(BUILD)/eco1-metal

$(eval $(call eco_rules,eco1_metal,$(ECO1_METAL_BUILD),eco_register_names.txt))

.PHONY: eco1-metal eco1-metal-equiv eco1-metal-signoff eco1-metal-whole eco1-metal-checks

eco1-metal: eco1_metal
eco1-metal-equiv: eco1_metal-equiv
eco1-metal-signoff: eco1_metal-signoff
eco1-metal-whole: eco1_metal-whole
eco1-metal-checks: eco1_metal-checks

.DEFAULT_GOAL := $(eco1_metal_default_goal)
