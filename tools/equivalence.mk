# Equivalence of the stitched netlist (its copy with the scan enables and scan outputs held as in the RTL) with the RTL
EQUIV_DIR = $(realpath $(BUILD))/equivalence
equivalence: $(BUILD)/scan_stitch_equivalence.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@cp $(BUILD)/scan_stitch_equivalence.v $(EQUIV_DIR)/in/net.v && cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	@$(EQUIV_REFERENCE) --top $(TOP) $(if $(NUM_BEAMS),-G NUM_BEAMS=$(NUM_BEAMS)) $(addprefix --lib ,$(SLOW_LIBS)) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail $(EQUIV_DIR)/ref.log; exit 1; }
	@sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,\]|]|' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQUIV) job.yaml > eqcheck.log 2>&1; status=$$?; grep -h "Verdict" eqcheck.log; exit $$status
