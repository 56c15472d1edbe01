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

# $(call synthesize,OUT,PACKAGE[,stages[,SDC[,DEFINES]]]): netlist OUT/rfe.v and
# reports in OUT; SDC replaces the base's func constraints, and DEFINES, one
# word, is a define or a quoted list of them. The run record makes the exit
# code tell a refused input or a tool fault.
synthesize = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# $(call layout_stage,STAGE,BUILD): runs flow/STAGE.tcl on BUILD/<previous>.odb
# and writes BUILD/STAGE.odb; the floorplan reads LAYOUT_NETLIST.
layout_stage = BUILD=$(2) NETLIST=$(LAYOUT_NETLIST) THREADS=$(THREADS) laypnr -exit -no_splash -threads $(THREADS) -log $(2)/$(1).log flow/$(1).tcl > /dev/null || { tail -40 $(2)/$(1).log; exit 1; }

# $(call layout_script,SCRIPT,BUILD,NAME): runs SCRIPT on the databases of BUILD,
# with its log in BUILD/NAME.log
layout_script = BUILD=$(2) THREADS=$(THREADS) laypnr -exit -no_splash -threads $(THREADS) -log $(2)/$(3).log $(1) > /dev/null || { tail -40 $(2)/$(3).log; exit 1; }

# $(call odb_to_def,ODB,DEF): the placed database as DEF, for the early sign-off,
# which does not read the layout tool's database.
odb_to_def = ODB=$(1) DEF=$(2) laypnr -exit -no_splash -threads 1 tools/odb_to_def.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# $(call congestion_dump,ODB,BUILD,PREFIX): routes ODB globally in memory and
# writes PREFIX.csv, the tracks of every gcell and layer, and PREFIX_macros.csv.
congestion_dump = BUILD=$(2) ODB=$(1) CSV=$(3).csv MACROS=$(3)_macros.csv THREADS=$(THREADS) laypnr -exit -no_splash -threads $(THREADS) -log $(3).log scripts/congestion_map.tcl > /dev/null || { tail -20 $(3).log; exit 1; }

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The libraries of synthesis: SS corner, RVT and LVT, the macros last
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY   := $(foreach vt,RVT LVT,\
               $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(ASAP7_LIB)/fakeram_256x128.lib \
             $(ASAP7_LIB)/fakeram7_256x32.lib \
             $(ASAP7_LIB)/fakeregfile_32x46.lib

# $(call equiv_reference,OUT,SOURCES[,PORTS]): the RTL as word-level cells, the
# reference of the check, without the output PORTS that the netlist lacks.
equiv_reference = gatesyn ref --top rfe $(addprefix --lib ,$(LIBERTY)) $(addprefix --remove-port ,$(3)) -o $(1) --findings $(1).found $(2) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }

# $(call equiv_job,FOLDER[,scan]): the job file. The checker refuses a path
# through a link and inputs in its own folder, so FOLDER is a real path and the
# inputs lie in FOLDER/in. Both designs start from core_rst_n held low for two
# edges, since the reset is registered once before it fans out.
#
# An x of the RTL may take any value in the netlist. At RFE_READS = 3 the
# crossbar's lane select can name a fourth read port, past the end of its
# three lines (synthesis warning SV-276); with x free the check ends with no
# answer inside its budget.
#
# With scan the netlist's chains are stitched, and scan_en is held at 0 as in
# func. Registers are free, so the spare flops, which no output reads, need no
# partner in the RTL.
define equiv_job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'rfe'"
    echo "verilog_design2_top: 'rfe'"
    echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(LIBERTY)))]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "reset: {core_rst_n: 0}"
    echo "reset_cycles: 2"
    echo "coarse_cells: true"
    echo "clock: ['core_clk']"
    echo "hints: ['in/stages']"
    $(if $(2),echo "constants: {scan_en: 0}")
    echo "threads: $(THREADS)"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > $(1)/job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)

# $(call equiv_check,FOLDER)
equiv_check = cd $(1) && eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# $(call fourstate_sim,FILELIST,TOP,LOG): four-state run, every register
# unknown at the start. The simulator exits 1 on a failed assertion.
fourstate_sim = poppy sim -f $(1) --top $(2) --seed 1 --threads 1 --build-threads $(THREADS) > $(3) 2>&1 || { grep -v warning $(3) | tail -20; exit 1; }
