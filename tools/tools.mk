# -----------------------------------------------------------------------------
# tools.mk : command lines of synthesis, layout and equivalence tools
# -----------------------------------------------------------------------------

# Threads of one run; the machine is shared.
THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Tool versions, part of every stage's content stamp, so that a new tool
# redoes the stages that it runs.
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null; eqcheck --version 2>/dev/null)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# $(call synthesize,OUT,PACKAGE[,stages]): netlist OUT/rfe.v and reports in OUT.
# The run record makes the exit code tell a refused input or a tool fault.
synthesize = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# $(call layout_stage,STAGE,BUILD): runs flow/STAGE.tcl on BUILD/<previous>.odb
# and writes BUILD/STAGE.odb.
layout_stage = BUILD=$(2) laypnr -exit -no_splash -threads $(THREADS) -log $(2)/$(1).log flow/$(1).tcl > /dev/null || { tail -40 $(2)/$(1).log; exit 1; }

# $(call odb_to_def,ODB,DEF): the placed database as DEF, for the early sign-off,
# which does not read the layout tool's database.
odb_to_def = ODB=$(1) DEF=$(2) laypnr -exit -no_splash -threads 1 tools/odb_to_def.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
