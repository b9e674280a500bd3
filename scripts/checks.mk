# Four-state run from power-up, scan shift through every chain and lookup latency, included by the top-level Makefile

CHECKS_BUILD := build/checks
CHECK_SEED ?= 1
# Stand-in modules for RTL that does not exist yet, given on the command line
EXTRA_RTL ?=
# A stand-in queue manager holds no cell, so with one (or NO_CELLS=1 for a netlist made with one) no cell is
# required to leave on the downlinks.
NO_CELLS ?=
four_state_cells = $(if $(or $(EXTRA_RTL),$(NO_CELLS)),--no-cells)
NETLIST ?=
CHAINS ?= build/flow/scan_chains.txt
SIGNOFF_RUN ?= build/signoff/cell_switch
LOOKUP_LIMIT ?= 6

# The simulator command comes from tools/tools.mk.
export SIM

.PHONY: four-state four-state-netlist scan-shift scan-shift-example lookup-latency check-faults \
        fault-four-state fault-scan-cut fault-scan-swapped power-grid fault-power-grid fault-lookup-latency

four-state:
	@scripts/four_state_check --seed $(CHECK_SEED) --build $(CHECKS_BUILD)/four_state_rtl $(addprefix --extra ,$(EXTRA_RTL)) \
	  $(four_state_cells)

four-state-netlist:
	@scripts/four_state_check --netlist "$(NETLIST)" --seed $(CHECK_SEED) --build $(CHECKS_BUILD)/four_state_netlist \
	  $(four_state_cells)

scan-shift:
	@scripts/scan_shift_check --netlist "$(NETLIST)" --chains "$(CHAINS)" --seed $(CHECK_SEED) --build $(CHECKS_BUILD)/scan_shift

scan-shift-example:
	@scripts/scan_shift_check --netlist tests/cases/scan_example.v --chains tests/cases/scan_example_chains.txt \
	  --seed $(CHECK_SEED) --build $(CHECKS_BUILD)/scan_example

lookup-latency:
	@scripts/lookup_latency_check --limit $(LOOKUP_LIMIT) --build $(CHECKS_BUILD)/lookup_latency_rtl

# Supply grid at 1.25 times the power virus, from the drop and current files of a sign-off run
power_grid_lefs = --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(addprefix --cell-lef ,$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
    $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef)

power-grid:
	@scripts/power_grid_check --run $(SIGNOFF_RUN) $(power_grid_lefs) --maps $(CHECKS_BUILD)/power_grid

# Bad inputs
# Each check must end with status 1 and report the planted fault. A run that could not be made (status 2), or one
# that fails for another reason, does not count. The same check on the good input must not report that fault, so
# the four-state fault still counts while the RTL has faults of its own; the scan example and the lookup latency of
# the RTL must pass outright.
define expect_failure
	@mkdir -p $(CHECKS_BUILD)/faults
	@$(2) > $(CHECKS_BUILD)/faults/$(1).log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q -e '$(3)' $(CHECKS_BUILD)/faults/$(1).log; then \
	    echo "$(1): failed as it must ($$(grep -m 1 -e '$(3)' $(CHECKS_BUILD)/faults/$(1).log))"; \
	  else echo "$(1): did not fail as it must (status $$status)"; tail -n 8 $(CHECKS_BUILD)/faults/$(1).log; exit 1; fi
endef

four_state_fault = ^four-state: ring_out unknown in

fault-four-state:
	@mkdir -p $(CHECKS_BUILD)/faults
	@scripts/four_state_check $(addprefix --extra ,$(EXTRA_RTL)) $(four_state_cells) --seed $(CHECK_SEED) \
	  --build $(CHECKS_BUILD)/faults/four_state_good > $(CHECKS_BUILD)/faults/four_state_good.log 2>&1; status=$$?; \
	  if [ $$status -eq 2 ] || grep -q -e '$(four_state_fault)' $(CHECKS_BUILD)/faults/four_state_good.log; then \
	    echo "four_state_good: status $$status, the good RTL cannot show the planted fault"; \
	    tail -n 8 $(CHECKS_BUILD)/faults/four_state_good.log; exit 1; fi; \
	  echo "four_state_good: $$(tail -n 1 $(CHECKS_BUILD)/faults/four_state_good.log), without the planted fault"
	$(call expect_failure,four_state_no_result_reset,scripts/four_state_check --patch tests/cases/four_state_no_result_reset.patch \
	  $(addprefix --extra ,$(EXTRA_RTL)) $(four_state_cells) --seed $(CHECK_SEED) \
	  --build $(CHECKS_BUILD)/faults/four_state_no_result_reset,$(four_state_fault))

fault-scan-cut: scan-shift-example
	$(call expect_failure,scan_example_cut,scripts/scan_shift_check --netlist tests/cases/scan_example.v \
	  --patch tests/cases/scan_example_cut.patch --chains tests/cases/scan_example_chains.txt \
	  --build $(CHECKS_BUILD)/faults/scan_example_cut,^scan chain 2: .*the walking one never came out)

fault-scan-swapped: scan-shift-example
	$(call expect_failure,scan_example_swapped,scripts/scan_shift_check --netlist tests/cases/scan_example.v \
	  --patch tests/cases/scan_example_swapped.patch --chains tests/cases/scan_example_chains.txt \
	  --build $(CHECKS_BUILD)/faults/scan_example_swapped,^scan chain 1: .* bits differ)

fault-lookup-latency: lookup-latency
	$(call expect_failure,lookup_latency_extra_stage,scripts/lookup_latency_check \
	  --patch tests/cases/lookup_latency_extra_stage.patch --limit $(LOOKUP_LIMIT) \
	  --build $(CHECKS_BUILD)/faults/lookup_latency_extra_stage,^lookup-latency: over the limit)

# One Metal1 segment of VDD carries 85 % of its limit and VSS drops 2.08 %, both at 1.25 times the load.
fault-power-grid:
	$(call expect_failure,power_grid_density,scripts/power_grid_check --run tests/cases/power_grid_bad $(power_grid_lefs) \
	  --maps $(CHECKS_BUILD)/faults/power_grid_bad,^power grid FAIL: VDD Metal1: 1 of 2 segments over 70 %)
	$(call expect_failure,power_grid_drop,scripts/power_grid_check --run tests/cases/power_grid_bad $(power_grid_lefs),^power grid FAIL: VSS: drop 2.083 % over 2 %)

# Layout against netlist by the kit's KLayout deck, on the final GDS of a build (after make gds or make eco). The pads
# take the port order of the kit's SPICE view, whose CDL view the deck cannot read.
KIT_LVS_NETLISTS := $(PLATFORM_DIR)/cdl/sg13g2_stdcell.cdl $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/spice/sg13g2_io.spi \
  $(SRAM_DIR)/cdl/RM_IHPSG13_1P_512x64_c2_bm_bist.cdl $(SRAM_DIR)/cdl/RM_IHPSG13_1P_512x32_c2_bm_bist.cdl \
  flow/bondpad_70x70.cdl
KIT_LVS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

.PHONY: kit-lvs fault-kit-lvs
kit-lvs:
	@LVS_MASTERS="$(KIT_LVS_NETLISTS)" $(PNR) -log $(BUILD)/lvs_netlist.log flow/lvs_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/lvs_netlist.log; exit 2; }
	@scripts/kit_lvs_check --layout $(BUILD)/$(TOP).gds --top $(TOP) --netlist $(BUILD)/final.cdl \
	  $(addprefix --netlist ,$(KIT_LVS_NETLISTS)) --run $(BUILD)/kit_lvs

# The kit's inverter against its own netlist, then against one with a transistor's gate and drain swapped
fault-kit-lvs:
	@scripts/kit_lvs_check --layout $(KIT_LVS_CELLS) --top sg13g2_inv_1 --netlist tests/cases/kit_lvs_inverter.cdl \
	  --run $(CHECKS_BUILD)/kit_lvs_inverter
	$(call expect_failure,kit_lvs_inverter_swapped,scripts/kit_lvs_check --layout $(KIT_LVS_CELLS) --top sg13g2_inv_1 \
	  --netlist tests/cases/kit_lvs_inverter_swapped.cdl --run $(CHECKS_BUILD)/faults/kit_lvs_inverter_swapped,^kit lvs FAIL: sg13g2_inv_1 does not match)

# Layer density of a build's final GDS against the kit's density rules, global and in 800 um windows; stands in for
# sign-off's density deck, which runs on one thread
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_CASE := $(CHECKS_BUILD)/faults/density
# The Python with the klayout module
DENSITY_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: density fault-density
density:
	@mkdir -p $(CHECKS_BUILD)/density
	@$(DENSITY_PYTHON) scripts/density_check --layout $(BUILD)/$(TOP).gds --top $(TOP) --threads $(THREADS) \
	  --report $(CHECKS_BUILD)/density/$(notdir $(BUILD)).txt

# A chip whose layers are half covered, then the same with Metal3 cleared under the top right corner window, which
# the check must refuse; the kit's density deck must see the same single marker on it
fault-density:
	@mkdir -p $(DENSITY_CASE)
	@$(DENSITY_PYTHON) tests/cases/density_layout.py $(DENSITY_CASE)/good.gds
	@$(DENSITY_PYTHON) tests/cases/density_layout.py --sparse $(DENSITY_CASE)/sparse.gds
	@$(DENSITY_PYTHON) scripts/density_check --layout $(DENSITY_CASE)/good.gds --top density_case --threads 2 \
	  > $(DENSITY_CASE)/good.log 2>&1 || { tail -8 $(DENSITY_CASE)/good.log; exit 1; }
	@echo "density_good: $$(tail -n 1 $(DENSITY_CASE)/good.log)"
	$(call expect_failure,density_sparse,$(DENSITY_PYTHON) scripts/density_check --layout $(DENSITY_CASE)/sparse.gds \
	  --top density_case --threads 2,^density FAIL: M3Fil.h: Metal3 window at (1300.0, 1300.0) um)
	@rm -rf $(DENSITY_CASE)/kit && $(DENSITY_PYTHON) $(DENSITY_DECK) --path=$(abspath $(DENSITY_CASE))/sparse.gds \
	  --topcell=density_case --density_only --density_thr=2 --run_dir=$(abspath $(DENSITY_CASE))/kit \
	  > $(DENSITY_CASE)/kit.log 2>&1; \
	  markers=$$(cat $(DENSITY_CASE)/kit/*density*.lyrdb 2>/dev/null | grep -o '<category>[^<]*</category>' | sort | uniq -c \
	    | tr -s ' ' | tr '\n' ';'); \
	  if [ "$$markers" = " 1 <category>'M3Fil.h'</category>;" ]; then echo "density_sparse: the kit's deck marks M3Fil.h once too"; \
	  else echo "density_sparse: the kit's deck gives '$$markers', not one M3Fil.h marker"; exit 1; fi

.NOTPARALLEL: check-faults
check-faults: fault-clock-tree fault-capture-timing fault-four-state fault-scan-cut fault-scan-swapped fault-lookup-latency fault-power-grid \
  fault-kit-lvs fault-density
	@echo "check-faults: every check failed on its bad input"

# Core clock tree of the final database on sign-off's parasitics at the slow corner: insertion, skew and the macros'
# lead, then the same check on planted figures, which it must refuse
.PHONY: clock-tree fault-clock-tree
clock-tree: $(BUILD)/final.odb
	@TIMING_STAGE=final TIMING_SDC=constraints/func.sdc TIMING_CORNER=slow TIMING_TAG=signoff \
	  TIMING_SPEF=$(abspath $(SIGNOFF_RUN))/parasitics/slow_1p08V_125C.spef \
	  $(PNR) -log $(BUILD)/timing_final_signoff.log flow/timing.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/timing_final_signoff.log; exit 2; }
	@scripts/clock_tree_check $(BUILD)/final_signoff_clocks.txt

fault-clock-tree:
	$(call expect_failure,clock_tree_late,scripts/clock_tree_check tests/cases/clock_figures_late.txt,^clock tree FAIL: core_clk insertion)

# Scan capture mode of the final database on sign-off's parasitics at both corners, then the same check on a planted
# hold miss, which it must refuse
.PHONY: capture-timing fault-capture-timing
capture-timing: $(BUILD)/final.odb
	@for corner in slow fast; do \
	  spef=$(abspath $(SIGNOFF_RUN))/parasitics/$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
	  TIMING_STAGE=final TIMING_SDC=constraints/capture.sdc TIMING_CORNER=$$corner TIMING_TAG=signoff TIMING_SPEF=$$spef \
	    $(PNR) -log $(BUILD)/timing_final_signoff_capture_$$corner.log flow/timing.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/timing_final_signoff_capture_$$corner.log; exit 2; }; \
	done
	@scripts/capture_timing_check slow=$(BUILD)/final_signoff_capture_slow_timing.txt fast=$(BUILD)/final_signoff_capture_fast_timing.txt

fault-capture-timing:
	$(call expect_failure,capture_timing_hold_miss,scripts/capture_timing_check fast=tests/cases/capture_timing_hold_miss.txt,^capture timing FAIL: fast core_clk hold)
