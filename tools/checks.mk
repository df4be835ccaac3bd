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

# Bridge payload assertions with Poppy

BRIDGE_DIR := $(CHECKS_DIR)/bridge_payload
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BRIDGE_SOURCES = $(abspath $(RTL_FILES) $(wildcard macros/*.sv) $(BENCH_FILES))

# Run the testbench with the plusargs $(2) on the sources listed in $(1)/files.f
define bench_run
	@echo "poppy sim $(2) in $(1), log in $(1)/run.log"
	@cd $(1) && { poppy sim -f files.f --top tex_l15_tb --seed 1 --timescale 1ns/1ps $(2); echo $$? > status; } > run.log 2>&1
endef

# Copy the RTL to $(1)/rtl and list the copy's sources in $(1)/files.f
define bench_copy
	@mkdir -p $(1)/rtl
	@cp $(RTL_FILES) $(1)/rtl/
	@printf '%s\n' $(BRIDGE_SOURCES) | sed 's|$(CURDIR)/rtl/|$(abspath $(1))/rtl/|' > $(1)/files.f
endef

.PHONY: bridge-payload-selftest

# Show that the bridge assertions pass on the RTL and fail on a payload that moves
bridge-payload-selftest: $(RTL_FILES) $(BENCH_FILES)
	@rm -rf $(BRIDGE_DIR)
	@mkdir -p $(BRIDGE_DIR)/clean
	@printf '%s\n' $(BRIDGE_SOURCES) > $(BRIDGE_DIR)/clean/files.f
	$(call bench_run,$(BRIDGE_DIR)/clean,+test=ahb)
	@test "$$(cat $(BRIDGE_DIR)/clean/status)" -eq 0 || { tail -n 20 $(BRIDGE_DIR)/clean/run.log; exit 1; }
	@! grep -q "changed while" $(BRIDGE_DIR)/clean/run.log
	@echo "bridge payload: the RTL passes, $$(tail -n 1 $(BRIDGE_DIR)/clean/run.log)"
	$(call bench_copy,$(BRIDGE_DIR)/request)
	@sed -i "s/^    if (accepting && transfer) begin$$/    if ((accepting \&\& transfer) || state == SLAVE_WAIT) begin/" $(BRIDGE_DIR)/request/rtl/tex_l15_ahb_slave.sv
	@! cmp -s rtl/tex_l15_ahb_slave.sv $(BRIDGE_DIR)/request/rtl/tex_l15_ahb_slave.sv
	@echo "bridge payload: the AHB slave copy reloads the word and write flag in every wait cycle"
	$(call bench_run,$(BRIDGE_DIR)/request,+test=ahb)
	@test "$$(cat $(BRIDGE_DIR)/request/status)" -ne 0
	@grep -q "bridge request payload changed while the core took it" $(BRIDGE_DIR)/request/run.log
	@echo "bridge payload: $$(grep -c 'bridge request payload changed' $(BRIDGE_DIR)/request/run.log) takes failed on the moving request, as they must"
	$(call bench_copy,$(BRIDGE_DIR)/response)
	@sed -i "s/^    if (access) begin$$/    if (request_seen) begin/" $(BRIDGE_DIR)/response/rtl/tex_l15_bridge_core.sv
	@! cmp -s rtl/tex_l15_bridge_core.sv $(BRIDGE_DIR)/response/rtl/tex_l15_bridge_core.sv
	@echo "bridge payload: the core side copy reloads the read data while the request is high"
	$(call bench_run,$(BRIDGE_DIR)/response,+test=random +seed=1)
	@test "$$(cat $(BRIDGE_DIR)/response/status)" -ne 0
	@grep -q "bridge response data changed while the AHB side took it" $(BRIDGE_DIR)/response/run.log
	@echo "bridge payload: $$(grep -c 'bridge response data changed' $(BRIDGE_DIR)/response/run.log) reads failed on the moving response, as they must"

# Tag write gate assertion with Poppy

TAG_GATE_DIR := $(CHECKS_DIR)/tag_write_gate
TAG_GATE_TEST ?= +test=review

.PHONY: tag-write-gate-selftest

# Show that a tag write gate that misses a filter drop fails its assertion
tag-write-gate-selftest: $(RTL_FILES) $(BENCH_FILES)
	@rm -rf $(TAG_GATE_DIR)
	@mkdir -p $(TAG_GATE_DIR)/clean
	@printf '%s\n' $(BRIDGE_SOURCES) > $(TAG_GATE_DIR)/clean/files.f
	$(call bench_run,$(TAG_GATE_DIR)/clean,$(TAG_GATE_TEST))
	@test "$$(cat $(TAG_GATE_DIR)/clean/status)" -eq 0 || { tail -n 20 $(TAG_GATE_DIR)/clean/run.log; exit 1; }
	@! grep -q "write clock stopped" $(TAG_GATE_DIR)/clean/run.log
	@echo "tag write gate: the RTL passes, $$(tail -n 1 $(TAG_GATE_DIR)/clean/run.log)"
	$(call bench_copy,$(TAG_GATE_DIR))
	@sed -i "s/(compare_in_range | filter_positive)/compare_in_range/" $(TAG_GATE_DIR)/rtl/tex_l15_bank.sv
	@! cmp -s rtl/tex_l15_bank.sv $(TAG_GATE_DIR)/rtl/tex_l15_bank.sv
	@echo "tag write gate: the bank copy leaves the positive filter test out of the write gate"
	$(call bench_run,$(TAG_GATE_DIR),$(TAG_GATE_TEST))
	@test "$$(cat $(TAG_GATE_DIR)/status)" -ne 0
	@grep -q "write with a mask and its write clock stopped" $(TAG_GATE_DIR)/run.log
	@echo "tag write gate: $$(grep -c 'write clock stopped' $(TAG_GATE_DIR)/run.log) writes failed on the stopped clock, as they must"

# Review cases at a second seed with Poppy

REVIEW_SEED_DIR := $(CHECKS_DIR)/review_seed_2

.PHONY: review-seed-2

# Run the review cases at seed 2, which the sign-off bench list has no room for
review-seed-2: $(RTL_FILES) $(BENCH_FILES)
	@rm -rf $(REVIEW_SEED_DIR)
	@mkdir -p $(REVIEW_SEED_DIR)
	@printf '%s\n' $(BRIDGE_SOURCES) > $(REVIEW_SEED_DIR)/files.f
	$(call bench_run,$(REVIEW_SEED_DIR),+test=review +seed=2)
	@tail -n 2 $(REVIEW_SEED_DIR)/run.log
	@test "$$(cat $(REVIEW_SEED_DIR)/status)" -eq 0
	@grep -q "^BENCH PASS" $(REVIEW_SEED_DIR)/run.log

# Delivery gap test with Poppy

DELIVERY_GAP_DIR := $(CHECKS_DIR)/delivery_gap
PORT_HARNESS := tests/port_harness.svh

# Sources of the port test $(1): its include folder, the RTL, the macro models and the test
port_test_sources = +incdir+$(abspath tests) $(abspath $(RTL_FILES) $(wildcard macros/*.sv) tests/$(1).sv)

# Run the port test $(2) on the sources listed in $(1)/files.f
define port_test_run
	@echo "poppy sim $(2) in $(1), log in $(1)/run.log"
	@cd $(1) && { poppy sim -f files.f --top $(2) --seed 1 --timescale 1ns/1ps; echo $$? > status; } > run.log 2>&1
endef

.PHONY: delivery-gap delivery-gap-selftest

# Check that an offer to a credit reserved after a withdrawal enters within six cycles
delivery-gap: $(RTL_FILES) tests/delivery_gap_tb.sv $(PORT_HARNESS)
	@rm -rf $(DELIVERY_GAP_DIR)/clean
	@mkdir -p $(DELIVERY_GAP_DIR)/clean
	@printf '%s\n' $(call port_test_sources,delivery_gap_tb) > $(DELIVERY_GAP_DIR)/clean/files.f
	$(call port_test_run,$(DELIVERY_GAP_DIR)/clean,delivery_gap_tb)
	@tail -n 4 $(DELIVERY_GAP_DIR)/clean/run.log
	@test "$$(cat $(DELIVERY_GAP_DIR)/clean/status)" -eq 0
	@grep -q "^delivery gap: PASS" $(DELIVERY_GAP_DIR)/clean/run.log

# Show that the test fails on a port slice that never skips again for a late offer
delivery-gap-selftest: $(RTL_FILES) tests/delivery_gap_tb.sv $(PORT_HARNESS)
	@rm -rf $(DELIVERY_GAP_DIR)/mutant
	@mkdir -p $(DELIVERY_GAP_DIR)/mutant/rtl
	@cp $(RTL_FILES) $(DELIVERY_GAP_DIR)/mutant/rtl/
	@printf '%s\n' $(call port_test_sources,delivery_gap_tb) | sed 's|$(CURDIR)/rtl/|$(abspath $(DELIVERY_GAP_DIR)/mutant)/rtl/|' > $(DELIVERY_GAP_DIR)/mutant/files.f
	@sed -i "s/assign gap_coming = skip | (skipped != '0);/assign gap_coming = skip | ({skipped[3:2], ~skipped[1], skipped[0]} != '0);/" \
		$(DELIVERY_GAP_DIR)/mutant/rtl/tex_l15_port_slice.sv
	@! cmp -s rtl/tex_l15_port_slice.sv $(DELIVERY_GAP_DIR)/mutant/rtl/tex_l15_port_slice.sv
	@echo "delivery gap: the port slice copy has bit 1 of its skip history inverted"
	$(call port_test_run,$(DELIVERY_GAP_DIR)/mutant,delivery_gap_tb)
	@test "$$(cat $(DELIVERY_GAP_DIR)/mutant/status)" -ne 0
	@grep -q "waiting more than 6 cycles" $(DELIVERY_GAP_DIR)/mutant/run.log
	@echo "delivery gap: $$(grep -c 'waiting more than 6 cycles' $(DELIVERY_GAP_DIR)/mutant/run.log) offers failed on the copy, as they must"

# Replay queue test with Poppy

REPLAY_QUEUE_DIR := $(CHECKS_DIR)/replay_queue

.PHONY: replay-queue replay-queue-selftest

# Check that a stalled port fills its replay queue and every request is answered
replay-queue: $(RTL_FILES) tests/replay_queue_tb.sv $(PORT_HARNESS)
	@rm -rf $(REPLAY_QUEUE_DIR)/clean
	@mkdir -p $(REPLAY_QUEUE_DIR)/clean
	@printf '%s\n' $(call port_test_sources,replay_queue_tb) > $(REPLAY_QUEUE_DIR)/clean/files.f
	$(call port_test_run,$(REPLAY_QUEUE_DIR)/clean,replay_queue_tb)
	@tail -n 2 $(REPLAY_QUEUE_DIR)/clean/run.log
	@test "$$(cat $(REPLAY_QUEUE_DIR)/clean/status)" -eq 0
	@grep -q "^replay queue: PASS" $(REPLAY_QUEUE_DIR)/clean/run.log

# Show that the test fails on a port slice that writes every replay into its first slot
replay-queue-selftest: $(RTL_FILES) tests/replay_queue_tb.sv $(PORT_HARNESS)
	@rm -rf $(REPLAY_QUEUE_DIR)/mutant
	@mkdir -p $(REPLAY_QUEUE_DIR)/mutant/rtl
	@cp $(RTL_FILES) $(REPLAY_QUEUE_DIR)/mutant/rtl/
	@printf '%s\n' $(call port_test_sources,replay_queue_tb) | sed 's|$(CURDIR)/rtl/|$(abspath $(REPLAY_QUEUE_DIR)/mutant)/rtl/|' > $(REPLAY_QUEUE_DIR)/mutant/files.f
	@sed -i "s/if (replay_take && !replay_shifted\[i\] && replay_load == '0) begin/if (replay_take \&\& replay_load == '0) begin/" \
		$(REPLAY_QUEUE_DIR)/mutant/rtl/tex_l15_port_slice.sv
	@! cmp -s rtl/tex_l15_port_slice.sv $(REPLAY_QUEUE_DIR)/mutant/rtl/tex_l15_port_slice.sv
	@echo "replay queue: the port slice copy writes every replay into the first free slot before the shift"
	$(call port_test_run,$(REPLAY_QUEUE_DIR)/mutant,replay_queue_tb)
	@test "$$(cat $(REPLAY_QUEUE_DIR)/mutant/status)" -ne 0
	@grep -q "queued at most 1 replays at once" $(REPLAY_QUEUE_DIR)/mutant/run.log
	@echo "replay queue: failed on the copy, as it must"

# Filter hash test with Poppy

FILTER_HASH_DIR := $(CHECKS_DIR)/filter_hash

.PHONY: filter-hash filter-hash-selftest

# Check which lines a one-granule post makes stale, for folds at both ends of the reduction
filter-hash: $(RTL_FILES) tests/filter_hash_tb.sv $(PORT_HARNESS)
	@rm -rf $(FILTER_HASH_DIR)/clean
	@mkdir -p $(FILTER_HASH_DIR)/clean
	@printf '%s\n' $(call port_test_sources,filter_hash_tb) > $(FILTER_HASH_DIR)/clean/files.f
	$(call port_test_run,$(FILTER_HASH_DIR)/clean,filter_hash_tb)
	@tail -n 2 $(FILTER_HASH_DIR)/clean/run.log
	@test "$$(cat $(FILTER_HASH_DIR)/clean/status)" -eq 0
	@grep -q "^filter hash: PASS" $(FILTER_HASH_DIR)/clean/run.log

# Show that the test fails on a hash whose modulo 7 takes its first branch inverted
filter-hash-selftest: $(RTL_FILES) tests/filter_hash_tb.sv $(PORT_HARNESS)
	@rm -rf $(FILTER_HASH_DIR)/mutant
	@mkdir -p $(FILTER_HASH_DIR)/mutant/rtl
	@cp $(RTL_FILES) $(FILTER_HASH_DIR)/mutant/rtl/
	@printf '%s\n' $(call port_test_sources,filter_hash_tb) | sed 's|$(CURDIR)/rtl/|$(abspath $(FILTER_HASH_DIR)/mutant)/rtl/|' > $(FILTER_HASH_DIR)/mutant/files.f
	@sed -i "s/^    if (sum >= 4'd14) begin$$/    if (!(sum >= 4'd14)) begin/" $(FILTER_HASH_DIR)/mutant/rtl/tex_l15_hash.sv
	@! cmp -s rtl/tex_l15_hash.sv $(FILTER_HASH_DIR)/mutant/rtl/tex_l15_hash.sv
	@echo "filter hash: the hash copy inverts the test for a sum of 14 or more"
	$(call port_test_run,$(FILTER_HASH_DIR)/mutant,filter_hash_tb)
	@test "$$(cat $(FILTER_HASH_DIR)/mutant/status)" -ne 0
	@grep -q "missed in 0 of 4 banks, stale expected" $(FILTER_HASH_DIR)/mutant/run.log
	@echo "filter hash: $$(grep -cE 'missed in [0-3] of 4 banks, stale|missed in [1-4] of 4 banks, hit' $(FILTER_HASH_DIR)/mutant/run.log) of 12 cases failed on the copy, as they must"
