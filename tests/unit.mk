# Unit benches: each builds with the whole RTL and the kit's models, and must end with BENCH PASS

UNIT_BUILD := build/unit
UNIT_BENCHES := secded lookup matcher bank_path cdc_fifo link ring mbist queue_manager
UNIT_SEEDS ?= 1 2
# Benches with several tests take them one a run
UNIT_TESTS_queue_manager := traffic limits backlog stop lock fatal
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
UNIT_RTL := $(filter-out rtl/cell_switch.sv rtl/pad_%.sv,$(sort $(wildcard rtl/*.sv)))
UNIT_THREADS ?= 4

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))
unit: $(addprefix unit-,$(UNIT_BENCHES))

$(UNIT_BUILD)/%/bench: tests/unit/%_tb.sv $(UNIT_RTL)
	@mkdir -p $(@D)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL -j $(UNIT_THREADS) \
	  --top-module $*_tb -Mdir $(@D)/obj -o ../bench $< $(UNIT_RTL) $(UNIT_MODELS) > $(@D)/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(@D)/build.log; exit 1; }

$(addprefix unit-,$(UNIT_BENCHES)): unit-%: $(UNIT_BUILD)/%/bench
	@for test in $(or $(UNIT_TESTS_$*),default); do for seed in $(UNIT_SEEDS); do \
	  log=$(UNIT_BUILD)/$*/$$test.seed$$seed.log; \
	  timeout 300 $< +verilator+quiet +seed=$$seed $$([ $$test = default ] || echo +test=$$test) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -E 'BENCH FAIL|%Error' $$log; then echo "$*_tb $$test seed $$seed: passed"; \
	  else echo "$*_tb $$test seed $$seed: FAILED"; tail -n 5 $$log; exit 1; fi; \
	done; done
