# Build of the chip from the RTL to the final database

include tools/tools.mk

TOP := cell_switch
# Beam queues of switch_core; empty keeps the RTL's default of 16
NUM_BEAMS ?=
BUILD ?= build/flow
# A target in the ECO build's own folder always comes from the routed build, never from a flow of its own.
ECO_BUILD ?= build/flow_eco
ifeq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
ECO_BASE ?= build/flow
endif
ifeq ($(ECO_BASE),)
ifneq ($(wildcard $(BUILD)/eco_shift.inputs),)
$(error $(BUILD) is an ECO build: give ECO_BASE, the routed build that it starts from)
endif
endif
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SDC ?= constraints/func.sdc
# The flow times with the functional constraints; the other modes are read only by the checks.
CONSTRAINTS := $(FLOW_SDC) constraints/common.tcl

SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

export FLOW_BUILD := $(abspath $(BUILD))
export PLATFORM_DIR SRAM_DIR FLOW_SDC THREADS NUM_BEAMS

# Synthesis settings
synth_env = SYNTH_BUILD=$(FLOW_BUILD) SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL_FILES)" \
            SYNTH_LIBS="$(SLOW_LIBS)" TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
            CELL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" \
            SYNTH_SDC=$(FLOW_SDC) SIGNOFF_SDC_DIR=/opt/signoff

FLOW_SCRIPTS := flow/settings.tcl flow/load.tcl

.PHONY: synth floorplan place cts picture ci-flow early equivalence check-floorplan test-floorplan-check clean-flow FORCE
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.def
picture: $(BUILD)/placed.png

$(BUILD):
	mkdir -p $@

# Stages are redone when the content of their inputs changes: each has a file of the inputs' hashes,
# which is rewritten only when one of them differs.
define inputs
$(BUILD)/$(1).inputs: FORCE $(2) | $(BUILD)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call inputs,synth,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) $(SLOW_LIBS),$(SYNTH_VERSION) NUM_BEAMS=$(NUM_BEAMS) $(RTL_FILES)))
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@echo "synth: NUM_BEAMS=$(or $(NUM_BEAMS),the RTL default)"
	@start=$$(date +%s); $(synth_env) $(SYNTH) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }; \
	  echo "synth: $$(( $$(date +%s) - start )) s"
	@$(SYNTH_RELAXED_CLOCKS)

# Layout stages, each reading the database of the one before
stage = @start=$$(date +%s); $(PNR) -log $(BUILD)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"

$(eval $(call inputs,floorplan,$(BUILD)/synth.v flow/floorplan.tcl flow/pads.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION)))
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call stage,floorplan)

$(eval $(call inputs,macros,$(BUILD)/floorplan.odb flow/macros.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION)))
$(BUILD)/macros.odb: $(BUILD)/macros.inputs
	$(call stage,macros)

$(eval $(call inputs,scan_replace,$(BUILD)/macros.odb flow/scan_replace.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION)))
$(BUILD)/scan_replace.odb: $(BUILD)/scan_replace.inputs
	$(call stage,scan_replace)

$(eval $(call inputs,pdn,$(BUILD)/scan_replace.odb flow/pdn.tcl flow/pad_straps.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION)))
$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call stage,pdn)

$(eval $(call inputs,global_place,$(BUILD)/pdn.odb flow/global_place.tcl flow/port_registers.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION)))
$(BUILD)/global_place.odb: $(BUILD)/global_place.inputs
	$(call stage,global_place)

# Scan chains by location, the scan enable tree and the chain file; the netlist of the stage is written beside it.
$(eval $(call inputs,scan_stitch,$(BUILD)/global_place.odb flow/scan_stitch.tcl $(FLOW_SCRIPTS),$(PNR_VERSION)))
$(BUILD)/scan_stitch.odb $(BUILD)/scan_chains.txt: $(BUILD)/scan_stitch.inputs
	$(call stage,scan_stitch)

$(BUILD)/scan_stitch.v $(BUILD)/scan_stitch_equivalence.v: $(BUILD)/scan_stitch.odb flow/netlist.tcl
	@NETLIST_STAGE=scan_stitch $(PNR) -log $(BUILD)/netlist.log flow/netlist.tcl > /dev/null 2>&1 || { tail $(BUILD)/netlist.log; exit 1; }
	@echo "netlist: $(BUILD)/scan_stitch.v"

$(eval $(call inputs,detail_place,$(BUILD)/scan_stitch.odb flow/detail_place.tcl flow/report.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION)))
$(BUILD)/detail_place.odb $(BUILD)/placed.def: $(BUILD)/detail_place.inputs
	$(call stage,detail_place)

# Clock trees and repair at both corners, then the chains' hold in shift
$(eval $(call inputs,cts,$(BUILD)/detail_place.odb flow/cts.tcl flow/report.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION)))
$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call stage,cts)

$(eval $(call inputs,scan_hold,$(BUILD)/cts.odb flow/scan_hold.tcl flow/report.tcl $(FLOW_SCRIPTS) constraints/shift.sdc constraints/common.tcl,$(PNR_VERSION)))
$(BUILD)/scan_hold.odb: $(BUILD)/scan_hold.inputs
	$(call stage,scan_hold)

# Global routing after the chains' hold repair, with timing on the routes; no detailed routing yet
$(eval $(call inputs,global_route,$(BUILD)/scan_hold.odb flow/global_route.tcl flow/report.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION)))
$(BUILD)/global_route.odb: $(BUILD)/global_route.inputs
	$(call stage,global_route)

.PHONY: global-route
global-route: $(BUILD)/global_route.odb

# Detailed routing, then the final database with fill cells, its DEF, netlist and parasitics
$(eval $(call inputs,detail_route,$(BUILD)/global_route.odb flow/detail_route.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION)))
$(BUILD)/detail_route.odb: $(BUILD)/detail_route.inputs
	$(call stage,detail_route)

# Repair on the routes, an ECO on the routed database: the chains' hold in shift, then func at both corners
repair_stage = @start=$$(date +%s); REPAIR_MODE=$(1) REPAIR_FROM=$(2) $(PNR) -log $(BUILD)/route_repair_$(1).log $(ROUTE_REPAIR) \
	  > /dev/null 2>&1 || { tail -30 $(BUILD)/route_repair_$(1).log; exit 1; }; echo "route_repair_$(1): $$(( $$(date +%s) - start )) s"

$(eval $(call inputs,route_repair_shift,$(BUILD)/detail_route.odb $(ROUTE_REPAIR) flow/report.tcl $(FLOW_SCRIPTS) constraints/shift.sdc constraints/common.tcl,$(PNR_VERSION)))
$(BUILD)/route_repair_shift.odb: $(BUILD)/route_repair_shift.inputs
	$(call repair_stage,shift,detail_route)

$(eval $(call inputs,route_repair_func,$(BUILD)/route_repair_shift.odb $(ROUTE_REPAIR) flow/report.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION)))
$(BUILD)/route_repair_func.odb: $(BUILD)/route_repair_func.inputs
	$(call repair_stage,func,route_repair_shift)

# Set here, not taken from the environment: a make of the ECO build runs inside a make of the routed build.
FINAL_FROM := $(if $(ECO_BASE),eco_shift_last,route_repair_func)
export FINAL_FROM
$(eval $(call inputs,final,$(BUILD)/$(FINAL_FROM).odb flow/final.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION) $(FINAL_FROM)))
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.inputs
	$(call stage,final)

# ECO build: a folder of its own (BUILD) that starts from a routed build's final database (ECO_BASE) and sign-off's
# parasitics of it. Clock pin slew at typical, hold in shift at fast, hold in capture at fast and slow, limits
# and setup in func at slow, then hold in shift again;
# the final stage and the GDS then start from the ECO's database. The netlist and chains that sign-off reads are the
# routed build's.
#   make gds BUILD=build/flow_eco ECO_BASE=build/flow
ifneq ($(ECO_BASE),)
ECO_RUN := $(BUILD)/eco_signoff
ECO_SPEF := $(addprefix $(ECO_RUN)/parasitics/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)

$(eval $(call inputs,eco_signoff,$(ECO_BASE)/final.def $(ECO_BASE)/synth.v signoff/$(TOP).toml,$(shell $(SIGNOFF) --version 2>/dev/null | head -1)))
$(ECO_SPEF) &: $(BUILD)/eco_signoff.inputs
	@$(SIGNOFF) run signoff/$(TOP).toml --only parasitics -D flow=$(ECO_BASE) -j $(THREADS) --out $(ECO_RUN) \
	  > $(BUILD)/eco_signoff.log 2>&1 || { tail -20 $(BUILD)/eco_signoff.log; exit 1; }
	@echo "eco_signoff: parasitics of $(ECO_BASE)"

eco_stage = @start=$$(date +%s); ECO_STAGE=$(1) ECO_MODE=$(2) ECO_CORNER=$(3) ECO_FROM=$(abspath $(4)) \
	  ECO_SPEF=$(abspath $(ECO_RUN))/parasitics $(PNR) -log $(BUILD)/$(1).log flow/eco.tcl > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/$(1).log; exit 1; }; echo "$(1): $$(( $$(date +%s) - start )) s"

# The clock stage comes first, since splitting a leaf moves the arrival at its sinks, which the hold stages must see.
$(eval $(call inputs,eco_clock,$(ECO_BASE)/final.odb $(ECO_SPEF) flow/eco.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION)))
$(BUILD)/eco_clock.odb: $(BUILD)/eco_clock.inputs
	@cp $(ECO_BASE)/synth.v $(ECO_BASE)/scan_chains.txt $(BUILD)/
	$(call eco_stage,eco_clock,clock,typ,$(ECO_BASE)/final.odb)

$(eval $(call inputs,eco_shift,$(BUILD)/eco_clock.odb $(ECO_SPEF) flow/eco.tcl $(FLOW_SCRIPTS) constraints/shift.sdc constraints/common.tcl,$(PNR_VERSION)))
$(BUILD)/eco_shift.odb: $(BUILD)/eco_shift.inputs
	$(call eco_stage,eco_shift,shift,fast,$(BUILD)/eco_clock.odb)

$(eval $(call inputs,eco_capture_fast,$(BUILD)/eco_shift.odb $(ECO_SPEF) flow/eco.tcl $(FLOW_SCRIPTS) constraints/capture.sdc constraints/common.tcl,$(PNR_VERSION)))
$(BUILD)/eco_capture_fast.odb: $(BUILD)/eco_capture_fast.inputs
	$(call eco_stage,eco_capture_fast,capture,fast,$(BUILD)/eco_shift.odb)

$(eval $(call inputs,eco_capture_slow,$(BUILD)/eco_capture_fast.odb $(ECO_SPEF) flow/eco.tcl $(FLOW_SCRIPTS) constraints/capture.sdc constraints/common.tcl,$(PNR_VERSION)))
$(BUILD)/eco_capture_slow.odb: $(BUILD)/eco_capture_slow.inputs
	$(call eco_stage,eco_capture_slow,capture,slow,$(BUILD)/eco_capture_fast.odb)

$(eval $(call inputs,eco_func,$(BUILD)/eco_capture_slow.odb $(ECO_SPEF) flow/eco.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION)))
$(BUILD)/eco_func.odb: $(BUILD)/eco_func.inputs
	$(call eco_stage,eco_func,func,slow,$(BUILD)/eco_capture_slow.odb)

# Hold in shift once more, since the func stage's slew repair can size up a driver on a scan path.
$(eval $(call inputs,eco_shift_last,$(BUILD)/eco_func.odb $(ECO_SPEF) flow/eco.tcl $(FLOW_SCRIPTS) constraints/shift.sdc constraints/common.tcl,$(PNR_VERSION)))
$(BUILD)/eco_shift_last.odb: $(BUILD)/eco_shift_last.inputs
	$(call eco_stage,eco_shift_last,shift,fast,$(BUILD)/eco_func.odb)

endif

.PHONY: route final eco
route: $(BUILD)/detail_route.odb
final: $(BUILD)/final.def

# The signed-off layout: the routed build, then the ECO build from it
eco: $(BUILD)/final.def
	@$(MAKE) --no-print-directory gds BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD)

# The whole sign-off from a clean checkout: the signed-off layout and its hand-off views, every check of the sign-off
# command on it, then the project's own checks on the same layout and on that run's files. The first failure stops it.
.PHONY: signoff
signoff: handoff
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS)
	$(MAKE) scan-shift NETLIST=$(ECO_BUILD)/final.v CHAINS=$(ECO_BUILD)/scan_chains.txt
	$(MAKE) four-state
	$(MAKE) four-state-netlist NETLIST=$(ECO_BUILD)/final.v
	$(MAKE) lookup-latency
	$(MAKE) clock-tree capture-timing power-grid density kit-lvs BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD)

# Timing of the final database on its extracted parasitics, a session for each mode and corner
$(BUILD)/final_%_timing.txt: $(BUILD)/final.odb $(BUILD)/final.spef flow/timing.tcl flow/report.tcl $(CONSTRAINTS) constraints/shift.sdc
	@run=$*; TIMING_STAGE=final TIMING_SDC=constraints/$${run%_*}.sdc TIMING_CORNER=$${run#*_} TIMING_SPEF=$(FLOW_BUILD)/final.spef \
	  $(PNR) -log $(BUILD)/timing_final_$*.log flow/timing.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/timing_final_$*.log; exit 1; }
	@echo "timing: $@"

# Timing after the trees, each mode and corner in a session of its own: a generated clock's latency mixes the
# corners of one session.
TIMING_RUNS := func_slow func_fast shift_slow shift_fast
$(BUILD)/scan_hold_%_timing.txt: $(BUILD)/scan_hold.odb flow/timing.tcl flow/report.tcl $(CONSTRAINTS) constraints/shift.sdc
	@run=$*; TIMING_STAGE=scan_hold TIMING_SDC=constraints/$${run%_*}.sdc TIMING_CORNER=$${run#*_} \
	  $(PNR) -log $(BUILD)/timing_$*.log flow/timing.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/timing_$*.log; exit 1; }
	@echo "timing: $@"

cts: $(addprefix $(BUILD)/scan_hold_,$(addsuffix _timing.txt,$(TIMING_RUNS)))

# Sign-off GDS from the final database: the kit's seal ring, then the layout with metal fill
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEALRING_SCRIPT := $(KIT_KLAYOUT)/tech/scripts/sealring.py
KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
KLAYOUT_VERSION = $(shell klayout -v 2>/dev/null)
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
             $(PLATFORM_DIR)/gds/sg13g2_io.gds \
             $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
             $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
             $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

.PHONY: gds
gds: $(BUILD)/$(TOP).gds

# Die width and height in um
$(BUILD)/die.txt: $(BUILD)/final.odb
	@echo 'read_db $<; set die [[ord::get_db_block] getDieArea]; set dbu [[ord::get_db_block] getDefUnits]; \
	  set file [open $@ w]; puts $$file "[expr {[$$die dx] / double($$dbu)}] [expr {[$$die dy] / double($$dbu)}]"; close $$file' \
	  | $(PNR) /dev/stdin > /dev/null 2>&1 || { echo "die: cannot read $<"; exit 1; }

# The ring's outer boundary (EdgeSeal.boundary) is the die outline. Its metal lies 25 to 36.4 um inside it, within the
# band that the floorplan keeps free outside the bond pads. The kit's script gives its width to the y axis, so the
# die's height goes in as width.
$(eval $(call inputs,sealring,$(BUILD)/die.txt $(SEALRING_SCRIPT),$(KLAYOUT_VERSION)))
$(BUILD)/sealring.gds: $(BUILD)/sealring.inputs
	@read width height < $(BUILD)/die.txt; \
	  $(KLAYOUT) -r $(SEALRING_SCRIPT) -rd width=$$height -rd height=$$width -rd output=$@ > $(BUILD)/sealring.log 2>&1 \
	  || { tail -20 $(BUILD)/sealring.log; exit 1; }
	@echo "sealring: $@"

# Metal fill comes with the layout; Activ and GatPoly fill is added after it, since the router's fill has neither.
$(eval $(call inputs,gds,$(BUILD)/final.odb $(BUILD)/sealring.gds tools/gds.tcl tools/fill.json scripts/device_fill.py $(GDS_CELLS) $(FLOW_SCRIPTS),$(PNR_VERSION) $(KLAYOUT_VERSION)))
$(BUILD)/$(TOP).gds: $(BUILD)/gds.inputs
	@start=$$(date +%s); GDS_CELLS="$(GDS_CELLS)" $(GDS) > /dev/null 2>&1 || { tail -30 $(BUILD)/gds.log; exit 1; }; \
	  echo "gds: metal fill $$(( $$(date +%s) - start )) s"
	@$(PYTHON_EXE) scripts/device_fill.py --input $(BUILD)/$(TOP)_metal.gds --output $@ --top $(TOP) > $(BUILD)/device_fill.log 2>&1 \
	  || { tail -20 $(BUILD)/device_fill.log; exit 1; }
	@cat $(BUILD)/device_fill.log

# Hand-off views of the signed-off layout in the ECO build's handoff/ folder: GDS, abstract, netlists with and
# without supplies, the constraints of each mode as written from the final database, and for each corner the
# parasitics and a timing model. The parasitics are sign-off's extraction of the final layout, which its timing reads.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func bist shift
HANDOFF_RUN := $(BUILD)/handoff_signoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v .pg.v $(addprefix _,$(addsuffix .sdc,$(HANDOFF_MODES))) \
                   $(addprefix _,$(addsuffix .spef,$(HANDOFF_CORNERS)) $(addsuffix .lib,$(HANDOFF_CORNERS))))

handoff_stage = @HANDOFF_DIR=$(abspath $(HANDOFF)) $(2) $(PNR) -log $(BUILD)/handoff_$(1).log flow/handoff.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/handoff_$(1).log; exit 1; }; echo "handoff: $(1)"

.PHONY: handoff handoff-views
handoff: eco
	@$(MAKE) --no-print-directory handoff-views BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD)

handoff-views: $(HANDOFF_VIEWS)
	@cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"

$(HANDOFF):
	mkdir -p $@

$(eval $(call inputs,handoff_gds,$(BUILD)/$(TOP).gds,))
$(HANDOFF)/$(TOP).gds: $(BUILD)/handoff_gds.inputs | $(HANDOFF)
	cp $(BUILD)/$(TOP).gds $@

$(eval $(call inputs,handoff_layout,$(BUILD)/final.odb flow/handoff.tcl $(FLOW_SCRIPTS),$(PNR_VERSION)))
$(addprefix $(HANDOFF)/$(TOP),.lef .v .pg.v) &: $(BUILD)/handoff_layout.inputs | $(HANDOFF)
	$(call handoff_stage,layout,HANDOFF_VIEW=layout)

define handoff_mode
$(eval $(call inputs,handoff_sdc_$(1),$(BUILD)/final.odb flow/handoff.tcl $(FLOW_SCRIPTS) $(wildcard constraints/*),$(PNR_VERSION)))
$(HANDOFF)/$(TOP)_$(1).sdc: $(BUILD)/handoff_sdc_$(1).inputs | $(HANDOFF)
	$$(call handoff_stage,sdc_$(1),HANDOFF_VIEW=sdc HANDOFF_MODE=$(1))
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

$(eval $(call inputs,handoff_parasitics,$(BUILD)/final.def signoff/$(TOP).toml,$(shell $(SIGNOFF) --version 2>/dev/null | head -1)))
$(addprefix $(HANDOFF_RUN)/parasitics/,$(addsuffix .spef,$(HANDOFF_CORNERS))) &: $(BUILD)/handoff_parasitics.inputs
	@$(SIGNOFF) run signoff/$(TOP).toml --only parasitics -D flow=$(BUILD) -j $(THREADS) --out $(HANDOFF_RUN) \
	  > $(BUILD)/handoff_parasitics.log 2>&1 || { tail -20 $(BUILD)/handoff_parasitics.log; exit 1; }
	@echo "handoff: parasitics"

define handoff_corner
$(HANDOFF)/$(TOP)_$(1).spef: $(HANDOFF_RUN)/parasitics/$(1).spef | $(HANDOFF)
	cp $$< $$@

$(eval $(call inputs,handoff_lib_$(1),$(BUILD)/final.odb $(HANDOFF)/$(TOP)_$(1).spef flow/handoff.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION)))
$(HANDOFF)/$(TOP)_$(1).lib: $(BUILD)/handoff_lib_$(1).inputs | $(HANDOFF)
	$$(call handoff_stage,lib_$(1),HANDOFF_VIEW=liberty HANDOFF_CORNER=$(1) HANDOFF_SPEF=$(abspath $(HANDOFF))/$(TOP)_$(1).spef)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

.PHONY: final-timing
final-timing: $(addprefix $(BUILD)/final_,$(addsuffix _timing.txt,$(TIMING_RUNS)))

picture_rule = @PICTURE_STAGE=$(1) $(IMAGE) -log $(BUILD)/picture_$(1).log flow/picture.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/picture_$(1).log; exit 1; }; echo "picture: $(BUILD)/$(1).png"

$(eval $(call inputs,picture,$(BUILD)/placed.def flow/picture.tcl $(FLOW_SCRIPTS),$(IMAGE_VERSION)))
$(BUILD)/placed.png: $(BUILD)/picture.inputs
	$(call picture_rule,placed)

$(eval $(call inputs,picture_final,$(BUILD)/final.def flow/picture.tcl $(FLOW_SCRIPTS),$(IMAGE_VERSION)))
$(BUILD)/final.png: $(BUILD)/picture_final.inputs
	$(call picture_rule,final)

.PHONY: picture-final
picture-final: $(BUILD)/final.png

# Checks
MODES := $(basename $(notdir $(wildcard constraints/*.sdc)))

# Constraints of every mode on the placed and stitched cells, then the floorplan and scan targets
ci-flow: $(BUILD)/scan_stitch.odb
	@for sdc in $(addprefix constraints/,$(addsuffix .sdc,$(MODES))); do \
	  CHECK_STAGE=scan_stitch CHECK_SDC=$$sdc $(PNR) -log $(BUILD)/checks_$$(basename $$sdc .sdc).log flow/checks.tcl > /dev/null 2>&1; \
	  status=$$?; grep -h "^FAIL\|^checks of" $(BUILD)/checks_$$(basename $$sdc .sdc).log; [ $$status -eq 0 ] || exit 1; \
	done
	@CHECK_DB=$(FLOW_BUILD)/scan_stitch.odb $(PNR) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	  status=$$?; grep -h "^FAIL\|^floorplan check" $(BUILD)/check_floorplan.log; exit $$status

# Scan shift through the stitched chains of the flow
.PHONY: scan-shift-flow
scan-shift-flow: $(BUILD)/scan_stitch.v $(BUILD)/scan_chains.txt
	@$(MAKE) --no-print-directory scan-shift NETLIST=$(BUILD)/scan_stitch.v CHAINS=$(BUILD)/scan_chains.txt

# The floorplan and scan check on a later stage's database: make check-floorplan CHECK_STAGE=scan_hold
CHECK_STAGE ?= detail_place
check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	@CHECK_DB=$(FLOW_BUILD)/$(CHECK_STAGE).odb $(PNR) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	  status=$$?; grep -h "^FAIL\|^floorplan check" $(BUILD)/check_floorplan.log; exit $$status

# The check must fail on the planted faults, and name each of them
test-floorplan-check: $(BUILD)/detail_place.odb
	@CHECK_DB=$(FLOW_BUILD)/detail_place.odb CHECK_FAULTS=tests/cases/floorplan_faults.tcl \
	  $(PNR) -log $(BUILD)/check_floorplan_faults.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	  status=$$?; log=$(BUILD)/check_floorplan_faults.log; grep -h "^FAIL" $$log; \
	  [ $$status -ne 0 ] && grep -q "^FAIL .*u_bank0.* in row 0 is MX" $$log && grep -q "^FAIL no cell inside a macro halo" $$log \
	    && grep -q "^FAIL pads on the south side in table order" $$log && grep -q "^FAIL database routes signals" $$log && grep -q "^FAIL port registers inside their regions" $$log \
	    && echo "floorplan check: every planted fault found"

# The constraint check must refuse the shift mode's hold exception once the scan enable is held low
.PHONY: test-constraint-check
test-constraint-check: $(BUILD)/scan_stitch.odb
	@CHECK_STAGE=scan_stitch CHECK_SDC=tests/cases/shift_scan_en_low.sdc $(PNR) -log $(BUILD)/checks_fault.log flow/checks.tcl \
	  > /dev/null 2>&1; status=$$?; log=$(BUILD)/checks_fault.log; grep -h -m 2 "^FAIL" $$log; \
	  [ $$status -ne 0 ] && grep -q "is out of the hold check, but its scan enable is not held at 1" $$log \
	    && echo "constraint check: the planted fault found"

# Equivalence of the stitched netlist with the RTL
include tools/equivalence.mk

early: $(BUILD)/placed.def
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD)/placed.def

# Model checks of the queue manager, outside CI
.PHONY: model
model:
	@command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C model

clean-flow:
	rm -rf $(BUILD)

# Unit benches and the project's own checks
include scripts/checks.mk
include tests/unit.mk

# Continuous integration: sign-off's source groups, unit benches, own checks, the flow through placement,
# equivalence and the early constraint check. Each step stops the run when it fails.
CI_GROUPS ?= lock,design,bench,mutants,coverage
.PHONY: ci
ci:
	$(SIGNOFF) run signoff/$(TOP).toml --only $(CI_GROUPS) -j $(THREADS) --out build/ci/signoff
	$(MAKE) unit
	$(MAKE) four-state
	$(MAKE) check-faults
	$(MAKE) ci-flow
	$(MAKE) scan-shift-flow
	$(MAKE) test-floorplan-check
	$(MAKE) test-constraint-check
	$(MAKE) equivalence
	$(MAKE) early
