# Tools of the flow and their options, included by the top-level Makefile

THREADS ?= 8

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
IMAGE_TOOL := openroad
SIGNOFF_TOOL := signoff

# Synthesis runs its own Tcl script; the flow passes settings by the environment.
SYNTH = $(SYNTH_TOOL) tools/synth.tcl
# Lines of the synthesis log that say a clock was relaxed for one far-missed path
SYNTH_RELAXED_CLOCKS = grep -h "FLOW-040" $(BUILD)/synth.log || true
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)

# Layout stages: one session per script, which exits at its end.
PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit
PNR_VERSION = $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)

# Pictures come from the open tool, which can read the DEF but not the layout tool's database.
IMAGE = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -threads $(THREADS) -no_splash -exit
IMAGE_VERSION = $(shell $(IMAGE_TOOL) -version 2>/dev/null | head -1)

# Repair on the routed database, with the layout tool's own command for it
ROUTE_REPAIR := tools/route_repair.tcl

SIGNOFF = $(SIGNOFF_TOOL)

# Simulation: the command takes a file list after -f and exits non-zero on $error or a failed assertion
SIM_TOOL := poppy
SIM = $(SIM_TOOL) sim

# Equivalence of the last netlist of the flow with the RTL: the reference is written from the RTL, and the job runs in
# the real build folder, since the checker refuses a path through a link.
EQUIV_TOOL := eqcheck
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --threads $(THREADS)
EQUIV = $(EQUIV_TOOL) --config
EQUIV_JOB := tools/equivalence/job.yaml.in

# GDS of the final database with the seal ring and metal fill, by the layout tool's own writer and rule file
GDS = $(PNR) -log $(BUILD)/gds.log tools/gds.tcl
