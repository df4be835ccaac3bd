# tex_l15 build

.DEFAULT_GOAL := all

# Installed flow and kits
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include $(wildcard tools/*.mk)
include scripts/checks.mk
include scripts/meco.mk
-include model/model.mk

SIGNOFF_CONFIG := signoff/tex_l15.toml
ECO_SIGNOFF_CONFIG := signoff/tex_l15_eco.toml
MECO_SIGNOFF_CONFIG := signoff/tex_l15_meco.toml
SIGNOFF_ARGS ?= -j 8
SIGNOFF_BARS ?= --release
PLACED_DEF := $(FLOW_WORK)/tex_l15_placed.def
FLOORPLAN_CHECK = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	FLOW_CONFIG=flow/config.mk PIN_ORDER_FILE=flow/pin_order.cfg \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: all views-eco placed-image routed-image meco-image meco-power-mode bench meco-bench function signoff early check-floorplan check-floorplan-selftest ci

all: views views-eco views-meco placed-image routed-image meco-image

# Write the change order's hand-off views
views-eco: $(FLOW_WORK)/tex_l15_eco.def
	$(MAKE) views VIEW_VARIANT=eco

# Draw the placed layout
PYTHON_EXE ?= python3
placed-image: $(FLOW_WORK)/placed.png

$(FLOW_WORK)/placed.png: $(PLACED_DEF) scripts/placed_image.py
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PLACED_DEF=$< PLACED_IMAGE=$@ $(PYTHON_EXE) scripts/placed_image.py

# Draw the routed layout
routed-image: $(FLOW_WORK)/routed.png

$(FLOW_WORK)/routed.png: $(FLOW_WORK)/tex_l15.def scripts/routed_image.py
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ROUTED_DEF=$< ROUTED_IMAGE=$@ $(PYTHON_EXE) scripts/routed_image.py

# Draw the metal-only change: used and unused spares and the changed nets' wires
meco-image: $(FLOW_WORK)/meco.png

$(FLOW_WORK)/meco.png: $(FLOW_WORK)/tex_l15_meco.def scripts/meco_image.py
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MECO_DEF=$< MECO_IMAGE=$@ \
		MECO_NETS=$(FLOW_WORK)/results/asap7/tex_l15/meco/meco_nets.txt \
		MECO_TABLE=$(FLOW_WORK)/reports/asap7/tex_l15/meco/spares.tsv $(PYTHON_EXE) scripts/meco_image.py

# Run the bench checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Run the patched bench and its coverage on the patched RTL of the metal-only change
meco-bench: meco-src
	signoff run $(MECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/meco-bench

# Run the bench, the mutants and the coverage
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Build the three revisions to GDS and the views, then run the project checks
# and the whole sign-off of each with the release bars. Each revision's
# sign-off runs even where an earlier one fails, and any failure fails the
# target. After a change that moves the recorded figures, run it once with
# SIGNOFF_BARS=--record and commit runs/signoff.csv.
signoff: views views-eco views-meco four-state bumps meco-synth
	$(MAKE) check-eco
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(FLOW_WORK)/views_eco/tex_l15.v EQUIVALENCE_DIR=build/equivalence/eco
	$(MAKE) meco-equivalence MECO_EQUIVALENCE_NETLIST=$(FLOW_WORK)/views_meco/tex_l15.v \
		MECO_EQUIVALENCE_SPARES=$(FLOW_WORK)/reports/asap7/tex_l15/meco/spares.tsv \
		MECO_EQUIVALENCE_DIR=build/equivalence/meco
	$(MAKE) meco-equivalence-selftest
	$(MAKE) checks SCAN_NETLIST=$(VIEW_DIR)/tex_l15.v
	$(MAKE) checks CHECKS_DIR=build/checks/eco SCAN_NETLIST=$(FLOW_WORK)/views_eco/tex_l15.v \
		VT_LAYOUT=$(FLOW_WORK)/tex_l15_eco.def
	$(MAKE) checks CHECKS_DIR=build/checks/meco SCAN_NETLIST=$(FLOW_WORK)/views_meco/tex_l15.v \
		VT_LAYOUT=$(FLOW_WORK)/tex_l15_meco.def
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_BARS) $(SIGNOFF_ARGS) --out build/signoff/full; base=$$?; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_BARS) $(SIGNOFF_ARGS) --out build/signoff/eco; eco=$$?; \
	signoff run $(MECO_SIGNOFF_CONFIG) $(SIGNOFF_BARS) $(SIGNOFF_ARGS) --out build/signoff/meco; meco=$$?; \
	test $$base -eq 0 && test $$eco -eq 0 && test $$meco -eq 0

# Power and IR drop of the metal-only change at the workload with MODE bit 0
# set, beside the sign-off's figures with it clear
meco-power-mode: $(FLOW_WORK)/tex_l15_meco.def meco-src
	signoff run $(MECO_SIGNOFF_CONFIG) --only power,ir -D 'workload=test=workload +mode=1' $(SIGNOFF_ARGS) \
		--out build/signoff/meco-mode

# Check constraints and taps on the placed layout
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# Hold the placed layout to the floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) $(FLOORPLAN_CHECK)

# Show that the floorplan check fails on a flipped data RAM
check-floorplan-selftest: $(PLACED_DEF)
	sed '0,/fakeram7_256x256 + FIXED \(.*\) FS ;/s//fakeram7_256x256 + FIXED \1 N ;/' $(PLACED_DEF) > $(FLOW_WORK)/flipped_macro.def
	! PLACED_DEF=$(FLOW_WORK)/flipped_macro.def $(FLOORPLAN_CHECK)
	@echo "Floorplan check failed on the flipped data RAM, as it must"

# Everything that CI runs
ci: function meco-bench place check-floorplan check-floorplan-selftest spare-coverage spare-coverage-selftest early bridge-payload-selftest tag-write-gate-selftest delivery-gap delivery-gap-selftest replay-queue replay-queue-selftest filter-hash filter-hash-selftest review-seed-2
	$(MAKE) equivalence EQUIVALENCE_NETLIST=build/flow/tex_l15_placed.v
	signoff validate $(ECO_SIGNOFF_CONFIG)
