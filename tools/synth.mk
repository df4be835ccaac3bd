# Synthesis

SYNTH_DIR := build/synth
SYNTH_SDC := constraints/tex_l15_func.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth
synth: $(SYNTH_DIR)/tex_l15.v

# Synthesize the RTL with stage files for the equivalence check
$(SYNTH_DIR)/tex_l15.v: tools/synth.tcl design.json $(SYNTH_SDC) $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: gatesyn on $(words $(RTL_FILES)) files, log in $(SYNTH_DIR)/synth.log"
	@gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "PROOF-001|FLOW-040|^cells|^registers|^threshold|^wns|^tns" $(SYNTH_DIR)/synth.log
