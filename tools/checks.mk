# Four-state reset run with Poppy

CHECKS_DIR ?= build/checks
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE_SOURCES = $(abspath $(RTL_FILES) $(wildcard macros/*.sv) tests/four_state_tb.sv)

# Run the testbench on the sources listed in $(1)/files.f
define four_state_run
	@echo "four-state: poppy sim in $(1), log in $(1)/run.log"
	@cd $(1) && { poppy sim -f files.f --top four_state_tb --seed 1 --timescale 1ns/1ps; echo $$? > status; } 2>&1 | tee run.log
endef

.PHONY: four-state four-state-selftest

# Simulate the RTL from X through both resets and a short workload
four-state: $(RTL_FILES) tests/four_state_tb.sv
	@rm -rf $(FOUR_STATE_DIR)
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(FOUR_STATE_SOURCES) > $(FOUR_STATE_DIR)/files.f
	$(call four_state_run,$(FOUR_STATE_DIR))
	@test "$$(cat $(FOUR_STATE_DIR)/status)" -eq 0

# Show that a response valid without its reset fails
four-state-selftest: $(RTL_FILES) tests/four_state_tb.sv
	@rm -rf $(FOUR_STATE_DIR)_selftest
	@mkdir -p $(FOUR_STATE_DIR)_selftest/rtl
	@cp $(RTL_FILES) $(FOUR_STATE_DIR)_selftest/rtl/
	@sed -i "s/^      rsp_valid <= 1'b0;$$/      rsp_valid <= rsp_valid;/" $(FOUR_STATE_DIR)_selftest/rtl/tex_l15_port_slice.sv
	@! cmp -s rtl/tex_l15_port_slice.sv $(FOUR_STATE_DIR)_selftest/rtl/tex_l15_port_slice.sv
	@echo "four-state: rsp_valid reset removed in the port slice copy"
	@printf '%s\n' $(FOUR_STATE_SOURCES) | sed 's|$(CURDIR)/rtl/|$(abspath $(FOUR_STATE_DIR)_selftest)/rtl/|' > $(FOUR_STATE_DIR)_selftest/files.f
	$(call four_state_run,$(FOUR_STATE_DIR)_selftest)
	@test "$$(cat $(FOUR_STATE_DIR)_selftest/status)" -ne 0
	@grep -q "rsp_valid is X or Z" $(FOUR_STATE_DIR)_selftest/run.log
	@echo "four-state: failed on the unreset rsp_valid, as it must"
