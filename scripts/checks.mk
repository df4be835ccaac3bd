# Project checks beside sign-off

FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/checks
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_MACROS := fakeram7_256x256 fakeregfile_64x64 fakeram7_64x28

.PHONY: checks checks-selftest scan-shift scan-shift-selftest check-vt check-vt-selftest \
	check-utilization check-utilization-selftest

checks: scan-shift check-vt check-utilization
checks-selftest: scan-shift-selftest check-vt-selftest check-utilization-selftest

# Scan shift simulation

SCAN_NETLIST ?= build/flow/tex_l15_placed.v
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_CUT_CHAIN ?= 3
SCAN_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
SCAN_MACRO_MODELS := $(addprefix macros/,$(addsuffix .sv,$(CHECKS_MACROS)))
SCAN_TRACE = python3 scripts/scan_chains.py --chains 16 --models $(SCAN_CELLS) $(SCAN_MACRO_MODELS) --netlist

# Build the netlist testbench in $(1) and shift through it with the chain table $(2)
# The C++ is compiled without optimization to keep the build of this large
# netlist short, and the shift itself still takes under a second.
define scan_simulate
	@echo "scan shift: building $(1)/scan_shift, log in $(1)/build.log"
	@verilator --binary --timing -j 8 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module scan_shift_tb -Mdir $(1)/obj -o scan_shift \
	  rtl/tex_l15_pkg.sv $(SCAN_CELLS) $(SCAN_MACRO_MODELS) $(1)/netlist.v tests/scan_shift_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
	@echo "scan shift: shifting with scan_en high"
	@{ $(1)/obj/scan_shift +chains=$(2); echo $$? > $(1)/status; } 2>&1 | tee $(1)/run.log
endef

$(SCAN_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py $(CHECKS_PLATFORM)/verilog/stdcell $@

# Trace every chain in the netlist, then shift a pattern through all of them
scan-shift: $(SCAN_NETLIST) $(SCAN_CELLS)
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	@echo "scan shift: tracing the chains of $(SCAN_NETLIST)"
	@$(SCAN_TRACE) $(SCAN_DIR)/netlist.v --table $(SCAN_DIR)/chains.txt --flops $(SCAN_DIR)/flops.txt
	$(call scan_simulate,$(SCAN_DIR),$(SCAN_DIR)/chains.txt)
	@test "$$(cat $(SCAN_DIR)/status)" -eq 0

# Show that a cut link fails both the trace and the simulation
scan-shift-selftest: $(SCAN_NETLIST) $(SCAN_CELLS)
	@rm -rf $(SCAN_DIR)_cut
	@mkdir -p $(SCAN_DIR)_cut
	@echo "scan shift: tracing the chains of $(SCAN_NETLIST)"
	@$(SCAN_TRACE) $(SCAN_NETLIST) --table $(SCAN_DIR)_cut/intact_chains.txt --flops $(SCAN_DIR)_cut/intact_flops.txt \
	  > $(SCAN_DIR)_cut/intact_trace.log 2>&1 || { cat $(SCAN_DIR)_cut/intact_trace.log; exit 1; }
	@python3 scripts/cut_scan_link.py $(SCAN_NETLIST) $(SCAN_DIR)_cut/intact_flops.txt $(SCAN_CUT_CHAIN) $(SCAN_DIR)_cut/netlist.v
	@! $(SCAN_TRACE) $(SCAN_DIR)_cut/netlist.v --table $(SCAN_DIR)_cut/chains.txt --flops $(SCAN_DIR)_cut/flops.txt \
	  > $(SCAN_DIR)_cut/trace.log 2>&1
	@grep "chain $(SCAN_CUT_CHAIN) BROKEN" $(SCAN_DIR)_cut/trace.log
	@echo "scan shift: the tracer failed on the cut chain, as it must"
	$(call scan_simulate,$(SCAN_DIR)_cut,$(SCAN_DIR)_cut/intact_chains.txt)
	@test "$$(cat $(SCAN_DIR)_cut/status)" -ne 0
	@grep -q "chain $(SCAN_CUT_CHAIN) FAIL" $(SCAN_DIR)_cut/run.log
	@echo "scan shift: the simulation failed on the cut chain, as it must"

# SLVT share

VT_LAYOUT ?= $(firstword $(wildcard build/flow/tex_l15.def) build/flow/tex_l15_placed.def)
VT_LIMIT ?= 28

# Count cells by flavour in the routed layout, or else the placed one
check-vt:
	python3 scripts/check_vt.py $(VT_LAYOUT) --limit $(VT_LIMIT)

# Show that the count fails against a limit of 1 %
check-vt-selftest:
	@mkdir -p $(CHECKS_DIR)
	@! python3 scripts/check_vt.py $(VT_LAYOUT) --limit 1 > $(CHECKS_DIR)/vt_selftest.log 2>&1
	@cat $(CHECKS_DIR)/vt_selftest.log
	@grep -q "FAIL, SLVT" $(CHECKS_DIR)/vt_selftest.log
	@echo "check vt: failed against 1 %, as it must"

# Utilization and aspect at the floorplan

UTILIZATION_DEF ?= build/flow/tex_l15_floorplan.def
UTILIZATION_TARGET ?= 46
UTILIZATION_LEFS := $(foreach flavour,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,$(CHECKS_MACROS),$(CHECKS_PLATFORM)/lef/$(macro).lef)
# The outline is frozen with the die area goal, so an RTL change moves the
# utilization, which must stay within two points of the 46% that sized it.
UTILIZATION_CHECK = python3 scripts/check_utilization.py --lefs $(UTILIZATION_LEFS) --target $(UTILIZATION_TARGET) \
	--tolerance 2 --aspect 2 --aspect-tolerance 1

# The floorplan has no spare cells yet, so they are taken from the placed layout.
UTILIZATION_SPARES ?= $(FLOW_WORK)/tex_l15_placed.def

check-utilization: $(UTILIZATION_DEF) $(UTILIZATION_SPARES)
	$(UTILIZATION_CHECK) --spares-from $(UTILIZATION_SPARES) $(UTILIZATION_DEF)

# Show that a core 10 % wider fails both targets
check-utilization-selftest: $(UTILIZATION_DEF)
	@mkdir -p $(CHECKS_DIR)
	@awk '$$1 == "ROW" { $$4 = int($$4 * 1.1); $$8 = int($$8 * 1.1) } { print }' $(UTILIZATION_DEF) > $(CHECKS_DIR)/scaled_core.def
	@! $(UTILIZATION_CHECK) $(CHECKS_DIR)/scaled_core.def > $(CHECKS_DIR)/utilization_selftest.log 2>&1
	@cat $(CHECKS_DIR)/utilization_selftest.log
	@grep -q "FAIL, utilization" $(CHECKS_DIR)/utilization_selftest.log
	@grep -q "FAIL, aspect" $(CHECKS_DIR)/utilization_selftest.log
	@echo "check utilization: failed on the scaled core, as it must"

# Distance from every logic cell to its nearest spare cluster
SPARE_COVERAGE = python3 scripts/spare_coverage.py

.PHONY: spare-coverage spare-coverage-selftest

spare-coverage: $(FLOW_WORK)/tex_l15_placed.def
	$(SPARE_COVERAGE) $< --lefs $(UTILIZATION_LEFS)

# Show that the check fails with clusters 10 to 29 taken out
# Ten clusters out left every cell within 28.7 um on the base of runs/026.
spare-coverage-selftest: $(FLOW_WORK)/tex_l15_placed.def
	@mkdir -p $(CHECKS_DIR)
	@grep -vE '^ *- spare_[12][0-9]_' $< > $(CHECKS_DIR)/fewer_spares.def
	@! $(SPARE_COVERAGE) $(CHECKS_DIR)/fewer_spares.def --lefs $(UTILIZATION_LEFS) > $(CHECKS_DIR)/spare_coverage_selftest.log 2>&1
	@tail -n 3 $(CHECKS_DIR)/spare_coverage_selftest.log
	@echo "spare coverage: failed with twenty clusters taken out, as it must"

# Hand-off views
VIEW_CHECK = tclsh scripts/check_views.tcl

.PHONY: views views-selftest

# The check runs on every call, so a view that was damaged after its rule
# ran still fails.
views: $(VIEW_FILES) scripts/check_views.tcl
	$(VIEW_CHECK) $(VIEW_DIR) $(VIEW_LAYOUT).def

# Link every view into the folder $(1)
VIEW_LINKS = rm -rf $(1) && mkdir -p $(1) && \
	for view in $(notdir $(VIEW_FILES)); do ln -s $(VIEW_DIR)/$$view $(1)/$$view || exit 1; done

# Show that the check fails on an empty model, a missing SPEF and a wrong
# LEF size, and on a fast model that holds the slow corner's times
views-selftest: $(VIEW_FILES) scripts/check_views.tcl
	$(call VIEW_LINKS,$(VIEW_DIR)_damaged)
	rm $(VIEW_DIR)_damaged/tex_l15_ff.lib $(VIEW_DIR)_damaged/tex_l15.spef $(VIEW_DIR)_damaged/tex_l15.lef
	touch $(VIEW_DIR)_damaged/tex_l15_ff.lib
	sed 's/^  SIZE .*/  SIZE 400 BY 200 ;/' $(VIEW_DIR)/tex_l15.lef > $(VIEW_DIR)_damaged/tex_l15.lef
	! $(VIEW_CHECK) $(VIEW_DIR)_damaged $(FLOW_WORK)/tex_l15.def > $(VIEW_DIR)_damaged/check.log 2>&1
	cat $(VIEW_DIR)_damaged/check.log
	grep -q "FAIL tex_l15_ff.lib: empty" $(VIEW_DIR)_damaged/check.log
	grep -q "FAIL tex_l15.spef: missing" $(VIEW_DIR)_damaged/check.log
	grep -q "FAIL tex_l15.lef: SIZE 400 BY 200" $(VIEW_DIR)_damaged/check.log
	$(call VIEW_LINKS,$(VIEW_DIR)_slow_fast)
	rm $(VIEW_DIR)_slow_fast/tex_l15_ff.lib
	sed 's/^library (tex_l15_ss)/library (tex_l15_ff)/' $(VIEW_DIR)/tex_l15_ss.lib > $(VIEW_DIR)_slow_fast/tex_l15_ff.lib
	! $(VIEW_CHECK) $(VIEW_DIR)_slow_fast $(FLOW_WORK)/tex_l15.def > $(VIEW_DIR)_slow_fast/check.log 2>&1
	grep "FAIL" $(VIEW_DIR)_slow_fast/check.log
	grep -q "FAIL corners: .* out of order: [1-9]" $(VIEW_DIR)_slow_fast/check.log
	@echo "views: the check failed on both damaged copies, as it must"

# Bump feed points
# The committed points must be the ones that the routed M9 stripes give.
BUMPS_FILE := signoff/tex_l15.bumps.toml
BUMPS_DEF ?= $(FLOW_WORK)/tex_l15.def
BUMPS = python3 scripts/bump_sources.py

.PHONY: bumps bumps-update bumps-selftest

bumps: $(BUMPS_DEF) scripts/bump_sources.py
	@mkdir -p $(CHECKS_DIR)
	$(BUMPS) $(BUMPS_DEF) $(CHECKS_DIR)/bumps.toml
	@cmp $(CHECKS_DIR)/bumps.toml $(BUMPS_FILE) || { echo "bumps: $(BUMPS_FILE) differs from the routed grid; run make bumps-update"; exit 1; }
	@echo "bumps: $(BUMPS_FILE) matches the routed grid"

bumps-update: $(BUMPS_DEF) scripts/bump_sources.py
	$(BUMPS) $(BUMPS_DEF) $(BUMPS_FILE)

# Show that the check fails on M9 stripes moved by half their pitch
bumps-selftest: $(BUMPS_DEF) scripts/bump_sources.py
	@mkdir -p $(CHECKS_DIR)
	@perl -pe 'if (/^SPECIALNETS/ .. /^END SPECIALNETS/) { s/(M9 \d+ \+ SHAPE STRIPE \( )(\d+)( -?\d+ \) \( )(\d+)/$$1 . ($$2 + 2700) . $$3 . ($$4 + 2700)/e }' $(BUMPS_DEF) > $(CHECKS_DIR)/shifted_m9.def
	@! cmp -s $(BUMPS_DEF) $(CHECKS_DIR)/shifted_m9.def
	@! $(MAKE) --no-print-directory bumps BUMPS_DEF=$(CHECKS_DIR)/shifted_m9.def > $(CHECKS_DIR)/bumps_selftest.log 2>&1
	@cat $(CHECKS_DIR)/bumps_selftest.log
	@echo "bumps: failed on the shifted M9 stripes, as it must"

# Change order budget
# Macros stay in place and hold buffers stay under 10% of the cell area.
# Sign-off's frozen check counts the touched cells.
ECO_CHECK = python3 scripts/check_eco.py --lefs $(UTILIZATION_LEFS) --base $(FLOW_WORK)/tex_l15.def

.PHONY: check-eco check-eco-selftest

check-eco: $(FLOW_WORK)/tex_l15_eco.def scripts/check_eco.py
	$(ECO_CHECK) --eco $(FLOW_WORK)/tex_l15_eco.def

# Show that the check fails on a data RAM moved by one row and a hold limit of 1%
check-eco-selftest: $(FLOW_WORK)/tex_l15_eco.def scripts/check_eco.py
	@mkdir -p $(CHECKS_DIR)
	@perl -pe 'if (!$$done && s/(fakeram7_256x256 \+ FIXED \( \d+ )(\d+)/$$1 . ($$2 + 270)/e) { $$done = 1 }' \
		$(FLOW_WORK)/tex_l15_eco.def > $(CHECKS_DIR)/moved_macro.def
	@! $(ECO_CHECK) --eco $(CHECKS_DIR)/moved_macro.def --hold-limit 1 > $(CHECKS_DIR)/eco_selftest.log 2>&1
	@cat $(CHECKS_DIR)/eco_selftest.log
	@grep -q "FAIL, 1 macros moved" $(CHECKS_DIR)/eco_selftest.log
	@grep -q "not under 1.0 %" $(CHECKS_DIR)/eco_selftest.log
	@echo "check eco: failed on the moved data RAM and the 1% hold limit, as it must"
