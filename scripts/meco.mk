# Metal-only change: patched sources, synthesis and equivalence

MECO_DIR := build/meco
MECO_SRC := $(MECO_DIR)/src
MECO_DESIGN := eco/design.json
MECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
MECO_PATCH_LIST := $(MECO_DIR)/patches.txt
# The design file names the copy under build/meco, so another MECO_DIR
# takes the same names under itself.
MECO_RTL_FILES := $(patsubst build/meco/%,$(MECO_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(MECO_DESIGN)"))["files"]))'))
MECO_BENCH_FILES := $(patsubst build/meco/%,$(MECO_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(MECO_DESIGN)"))["bench"]["files"]))'))
MECO_SYNTH_DIR := $(MECO_DIR)/synth

# Run the synthesis rules on the patched copy
MECO_SYNTH = $(MAKE) --no-print-directory SYNTH_DIR=$(MECO_SYNTH_DIR) RTL_FILES="$(MECO_RTL_FILES)"

.PHONY: meco-src meco-synth meco-equivalence meco-patch-list

meco-src: $(MECO_RTL_FILES) $(MECO_BENCH_FILES)

# Note the patches in use, so that adding or removing one remakes the copy
$(MECO_PATCH_LIST): meco-patch-list
	@mkdir -p $(@D)
	@echo "$(MECO_PATCHES)" | cmp -s - $@ || echo "$(MECO_PATCHES)" > $@

# Copy the frozen RTL and testbench and apply the patches
# A patch must apply without fuzz, so one that no longer fits the frozen
# sources fails here. The copy is built aside and moved into place only when
# every patch applies, so a failed or stopped make leaves no copy that looks
# current.
$(MECO_RTL_FILES) $(MECO_BENCH_FILES) &: $(wildcard rtl/*.sv tb/*) $(MECO_PATCHES) $(MECO_PATCH_LIST)
	@rm -rf $(MECO_SRC).new
	@mkdir -p $(MECO_SRC).new
	@cp -r rtl tb $(MECO_SRC).new/
	@for patch in $(MECO_PATCHES); do \
	  echo "meco: applying $$patch to $(MECO_SRC)"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(MECO_SRC).new -i $(CURDIR)/$$patch || { rm -rf $(MECO_SRC) $(MECO_SRC).new; echo "meco: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(MECO_SRC)
	@mv $(MECO_SRC).new $(MECO_SRC)

# Synthesize the patched RTL with stage files for the equivalence check
meco-synth: meco-src
	@$(MECO_SYNTH) synth

# Prove the patched netlist equal to the patched RTL
# MECO_EQUIVALENCE_NETLIST can name the metal-only change's own netlist, and
# MECO_EQUIVALENCE_SPARES then its table of spares, so that the hints pair the
# registers built from spare flops, which keep their spare names.
# MECO_EQUIVALENCE_RESET names the active-low resets that a self-test's job
# holds low at its start.
MECO_EQUIVALENCE_NETLIST ?= $(MECO_SYNTH_DIR)/tex_l15.v
MECO_EQUIVALENCE_SPARES ?=
MECO_EQUIVALENCE_RESET ?=
MECO_EQUIVALENCE_DIR ?= $(MECO_DIR)/equivalence

meco-equivalence: meco-src
	@$(MECO_SYNTH) equivalence EQUIVALENCE_NETLIST=$(MECO_EQUIVALENCE_NETLIST) \
	  EQUIVALENCE_DIR=$(MECO_EQUIVALENCE_DIR) \
	  EQUIVALENCE_HINTS=$(MECO_SYNTH_DIR)/stages \
	  EQUIVALENCE_SPARES=$(MECO_EQUIVALENCE_SPARES) \
	  EQUIVALENCE_RESET="$(MECO_EQUIVALENCE_RESET)"
