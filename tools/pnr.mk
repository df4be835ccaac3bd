# Layout with laypnr

PNR_EXE ?= $(shell command -v laypnr)
EXTRACT_EXE ?= $(shell command -v openroad)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/tex_l15/base
FLOW_REPORTS := $(FLOW_WORK)/reports
FLOW_NETLIST ?= build/synth/tex_l15.v
FLOW_SDC ?= constraints/tex_l15_func.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The repair after detailed routing runs the router's own command, so its
# hook stands in this folder. The hold repairs before it take the router's
# own option that pads only the ends under the hold margin.
#
# The stock flow's makefile is not safe to run in parallel (its floorplan
# stage asks for two of its own files at once), so it always runs with one
# job, whatever -j the project's make has; each step is threaded by NUM_CORES.
#
# The netlist comes from synthesis, so the stock flow's own synthesis files
# are marked old (-o). Its database of the netlist is then never remade by
# itself, so the floorplan rule deletes it whenever a new netlist comes in.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=8 \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_post.tcl \
	HOLD_REPAIR_ARGS=-hold_missed_only \
	-o $(FLOW_RESULTS)/1_2_yosys.v \
	-o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_SCRIPTS := $(addprefix $(CURDIR)/flow/,config.mk floorplan.tcl pins.tcl pin_order.cfg scan_swap.tcl macro_place.tcl pdn.tcl)
PLACE_SCRIPTS := $(addprefix $(CURDIR)/flow/,global_place_post.tcl spares.tcl scan_stitch.tcl place_checks.tcl detail_place_post.tcl \
	spare_check.tcl place_report.tcl)

.PHONY: floorplan place cts route final gds eco-check eco growth flow-clean

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $@
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_WORK)/tex_l15_floorplan.def: $(FLOW_RESULTS)/1_2_yosys.v $(FLOORPLAN_SCRIPTS)
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOW_RESULTS)/2_*.odb
	$(ORFS) floorplan
	$(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_write_def \
		ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$@

floorplan: $(FLOW_WORK)/tex_l15_floorplan.def

$(FLOW_WORK)/tex_l15_placed.def: $(FLOW_WORK)/tex_l15_floorplan.def $(PLACE_SCRIPTS)
	rm -f $(FLOW_RESULTS)/3_*.odb
	$(ORFS) place
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report \
		FLOW_REPORT_DIR=$(FLOW_REPORTS) PLACED_DEF=$@ PLACED_NETLIST=$(FLOW_WORK)/tex_l15_placed.v

place: $(FLOW_WORK)/tex_l15_placed.def

CTS_SCRIPTS := $(addprefix $(CURDIR)/flow/,route.mk cts_pre.tcl cts_post.tcl spare_check.tcl)
ROUTE_SCRIPTS := $(CURDIR)/tools/route_post.tcl $(addprefix $(CURDIR)/flow/,global_route_pre.tcl spare_check.tcl)
FINAL_SCRIPTS := $(addprefix $(CURDIR)/flow/,final_pre.tcl route_report.tcl spare_check.tcl)
ROUTE_REPORT = for mode in func shift; do \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_report.tcl FLOW_REPORT_DIR=$(FLOW_REPORTS) \
		REPORT_MODE=$$mode RUN_LOG_NAME_STEM=$(1)_report_$$mode REPORT_STAGE=$(1) $(2) || exit 1; \
	done

# The stock flow does not remake a stage when a hook changes, so each rule
# deletes its own stage's databases first.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_WORK)/tex_l15_placed.def $(CTS_SCRIPTS)
	rm -f $(FLOW_RESULTS)/4_*
	$(ORFS) cts
	$(call ROUTE_REPORT,4_cts,REPORT_ODB=4_cts.odb)

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	rm -f $(FLOW_RESULTS)/5_*
	$(ORFS) route

route: $(FLOW_RESULTS)/5_route.odb

# The final DEF is written before extraction, which drops the router's patches.
# The routed database is a target too, since the change order starts from it.
$(FLOW_WORK)/tex_l15.def $(FLOW_WORK)/tex_l15.gds $(FLOW_RESULTS)/6_final.odb &: $(FLOW_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS) finish
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/tex_l15.def
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/tex_l15.gds
	$(call ROUTE_REPORT,6_final,REPORT_ODB=6_final.odb REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef)

final: $(FLOW_WORK)/tex_l15.def

gds: $(FLOW_WORK)/tex_l15.gds

# Hand-off views, one router session for the layout views, one per mode
# and one per corner
# VIEW_VARIANT=eco writes the change order's views from its own database,
# with its constraints folded into each mode's hand-off constraints, and
# VIEW_VARIANT=meco the metal-only change's, which keeps those constraints.
VIEW_VARIANT ?= base
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_SDC_FILES := constraints/tex_l15_func.sdc constraints/tex_l15_shift.sdc
ifneq ($(filter eco meco,$(VIEW_VARIANT)),)
VIEW_DIR ?= $(FLOW_WORK)/views_$(VIEW_VARIANT)
VIEW_LAYOUT := $(FLOW_WORK)/tex_l15_$(VIEW_VARIANT)
VIEW_SDC_FILES += constraints/tex_l15_eco.sdc
VIEW_ORFS_ARGS := FLOW_VARIANT=$(VIEW_VARIANT) VIEW_EXTRA_SDC=$(CURDIR)/constraints/tex_l15_eco.sdc
VIEW_CHECK_ARGS := FLOW_VARIANT=$(VIEW_VARIANT) CHECK_EXTRA_SDC=$(CURDIR)/constraints/tex_l15_eco.sdc
else
VIEW_DIR ?= $(FLOW_WORK)/views
VIEW_LAYOUT := $(FLOW_WORK)/tex_l15
VIEW_ORFS_ARGS :=
VIEW_CHECK_ARGS :=
endif
VIEW_COPIES := tex_l15.gds pin_order.cfg
VIEW_FILES := $(addprefix $(VIEW_DIR)/,tex_l15.lef tex_l15.v tex_l15.spef \
	$(foreach corner,$(VIEW_CORNERS),tex_l15_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),tex_l15_$(mode)_$(corner).sdc)) $(VIEW_COPIES))
VIEW_SOURCES := $(CURDIR)/flow/views.tcl $(VIEW_SDC_FILES) flow/pin_order.cfg

# The mode steps read the layout step's netlist and SPEF, and each mode and
# corner has a session of its own. They run in OpenROAD, whose timer picks
# the port delays' reference registers as sign-off's does; laypnr's picked
# one 0.76 ps away for the change order's functional mode at FF, which failed
# the hand-off constraint check.
$(VIEW_FILES) &: $(VIEW_LAYOUT).def $(VIEW_LAYOUT).gds $(VIEW_SOURCES)
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_layout \
		NUM_CORES=4 VIEW_DIR=$(VIEW_DIR) VIEW_STEP=layout $(VIEW_ORFS_ARGS)
	for step in $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS))); do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$step OPENROAD_EXE=$(EXTRACT_EXE) \
			NUM_CORES=4 VIEW_DIR=$(VIEW_DIR) VIEW_STEP=$$step $(VIEW_ORFS_ARGS) || exit 1; \
	done
	for step in $(VIEW_CORNERS); do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$step \
			NUM_CORES=4 VIEW_DIR=$(VIEW_DIR) VIEW_STEP=$$step $(VIEW_ORFS_ARGS) || exit 1; \
	done
	cp $(VIEW_LAYOUT).gds $(VIEW_DIR)/tex_l15.gds
	cp flow/pin_order.cfg $(VIEW_DIR)/

# Hand-off constraints against the committed ones, in OpenROAD
# Each mode and corner is read once with the committed constraints and once
# with the hand-off ones, which must not need sign-off's SDC script.
VIEW_CHECK_DIR := $(FLOW_REPORTS)/views_check_$(VIEW_VARIANT)

.PHONY: views-check views-check-selftest

views-check: $(VIEW_FILES) $(CURDIR)/flow/views_check.tcl
	mkdir -p $(VIEW_CHECK_DIR)
	for mode in $(VIEW_MODES); do \
		for corner in slow fast; do \
			for role in committed standalone; do \
				$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_check.tcl OPENROAD_EXE=$(EXTRACT_EXE) \
					NUM_CORES=4 CHECK_VIEW_DIR=$(VIEW_DIR) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
					CHECK_ROLE=$$role CHECK_RESULT_DIR=$(VIEW_CHECK_DIR) $(VIEW_CHECK_ARGS) \
					RUN_LOG_NAME_STEM=views_check_$${mode}_$${corner}_$$role || exit 1; \
			done; \
		done; \
	done

# Show that the check fails on a hand-off SDC with one port delay changed
views-check-selftest: views-check
	rm -rf $(VIEW_CHECK_DIR)_damaged
	mkdir -p $(VIEW_CHECK_DIR)_damaged/views
	ln -s $(VIEW_DIR)/tex_l15.v $(VIEW_DIR)/tex_l15.spef $(VIEW_CHECK_DIR)_damaged/views/
	sed '0,/set_input_delay 380.0000 \(.*\)-max\(.*l1_0_req_addr\[5\]\)/s//set_input_delay 1380.0000 \1-max\2/' \
		$(VIEW_DIR)/tex_l15_func_ss.sdc > $(VIEW_CHECK_DIR)_damaged/views/tex_l15_func_ss.sdc
	! cmp -s $(VIEW_DIR)/tex_l15_func_ss.sdc $(VIEW_CHECK_DIR)_damaged/views/tex_l15_func_ss.sdc
	cp $(VIEW_CHECK_DIR)/views_check_func_slow.txt $(VIEW_CHECK_DIR)_damaged/
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_check.tcl OPENROAD_EXE=$(EXTRACT_EXE) NUM_CORES=4 \
		CHECK_VIEW_DIR=$(VIEW_CHECK_DIR)_damaged/views CHECK_MODE=func CHECK_CORNER=slow \
		CHECK_ROLE=standalone CHECK_RESULT_DIR=$(VIEW_CHECK_DIR)_damaged \
		RUN_LOG_NAME_STEM=views_check_damaged > $(VIEW_CHECK_DIR)_damaged/check.log 2>&1
	grep -q "FAIL func slow setup_wns_ps" $(VIEW_CHECK_DIR)_damaged/check.log
	@echo "views-check: failed on the changed port delay, as it must"

# Clock insertion delay of the hand-off views, one corner a session
# The views are never remade here, so the rule stops where one is missing.
# VIEW_DIR can name another build's views, which are only read.
LATENCY_DIR := $(FLOW_REPORTS)/clock_latency_$(VIEW_VARIANT)
LATENCY_VIEWS := $(addprefix $(VIEW_DIR)/,tex_l15.v tex_l15.spef \
	$(foreach corner,$(VIEW_CORNERS),tex_l15_$(corner).lib tex_l15_func_$(corner).sdc))

.PHONY: clock-latency

clock-latency: $(CURDIR)/flow/clock_latency.tcl
	ls -l $(LATENCY_VIEWS)
	rm -rf $(LATENCY_DIR)
	mkdir -p $(LATENCY_DIR)
	for corner in $(VIEW_CORNERS); do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_latency.tcl OPENROAD_EXE=$(EXTRACT_EXE) NUM_CORES=4 \
			LATENCY_VIEW_DIR=$(VIEW_DIR) LATENCY_CORNER=$$corner LATENCY_RESULT_DIR=$(LATENCY_DIR) \
			RUN_LOG_NAME_STEM=clock_latency_$$corner || exit 1; \
	done
	awk 'FNR > 1 || NR == 1' $(foreach corner,$(VIEW_CORNERS),$(LATENCY_DIR)/clock_latency_$(corner).tsv) | column -t

# The change order's limits on the routed base, one mode and corner a session.
# The base is frozen, so this rule never remakes it and stops where it is missing.
# Its routed DEF is extracted in OpenROAD, as sign-off extracts it.
ECO_CHECK_SPEF := $(FLOW_REPORTS)/eco_check_base.spef

eco-check: $(CURDIR)/flow/eco_check.tcl $(CURDIR)/flow/eco_extract.tcl
	test -f $(FLOW_RESULTS)/6_final.odb
	test -f $(FLOW_WORK)/tex_l15.def
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_check_extract \
		OPENROAD_EXE=$(EXTRACT_EXE) EXTRACT_DEF=$(FLOW_WORK)/tex_l15.def EXTRACT_SPEF=$(ECO_CHECK_SPEF)
	for mode in func shift; do \
		for corner in slow fast; do \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl FLOW_REPORT_DIR=$(FLOW_REPORTS) \
				CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$(ECO_CHECK_SPEF) \
				RUN_LOG_NAME_STEM=eco_check_$${mode}_$$corner || exit 1; \
		done; \
	done

# Change order on the routed base
# The change order's script runs on the base's routed database, so the base
# is never remade here. Its extraction runs in OpenROAD, as sign-off's does,
# since the router's own extraction reads less slew on long nets.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/tex_l15/eco
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/tex_l15/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
ECO_SCRIPTS := $(addprefix $(CURDIR)/,flow/eco.tcl flow/eco_common.tcl flow/eco_corner.tcl flow/eco_extract.tcl \
	constraints/tex_l15_eco.sdc)

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_SCRIPTS)
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_WORK)/logs/asap7/tex_l15/eco $(FLOW_WORK)/objects/asap7/tex_l15/eco
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		ECO_BASE_ODB=$(FLOW_RESULTS)/6_final.odb EXTRACT_EXE=$(EXTRACT_EXE)
	for corner in fast slow typical; do \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_corner.tcl RUN_LOG_NAME_STEM=6_eco_$$corner \
			ECO_CORNER=$$corner EXTRACT_EXE=$(EXTRACT_EXE) || exit 1; \
	done

$(FLOW_WORK)/tex_l15_eco.def $(FLOW_WORK)/tex_l15_eco.gds &: $(ECO_RESULTS)/6_1_fill.odb $(FINAL_SCRIPTS)
	rm -f $(ECO_RESULTS)/6_final.*
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(FLOW_WORK)/tex_l15_eco.def
	cp $(ECO_RESULTS)/6_final.gds $(FLOW_WORK)/tex_l15_eco.gds
	$(call ROUTE_REPORT,6_final,FLOW_VARIANT=eco FLOW_REPORT_DIR=$(ECO_REPORTS) REPORT_ODB=6_final.odb \
		REPORT_SPEF=$(ECO_RESULTS)/6_final.spef REPORT_EXTRA_SDC=$(CURDIR)/constraints/tex_l15_eco.sdc)

eco: $(FLOW_WORK)/tex_l15_eco.def

# Slew and arrival at every macro clock pin and its driver, at SS, TT and FF,
# on the routed base with the flow's extraction
.PHONY: macro-clocks

macro-clocks: $(FLOW_RESULTS)/6_final.odb $(CURDIR)/flow/macro_clocks.tcl
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/macro_clocks.tcl RUN_LOG_NAME_STEM=macro_clocks \
		FLOW_REPORT_DIR=$(FLOW_REPORTS)
	column -t $(FLOW_REPORTS)/macro_clocks.tsv


flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports $(FLOW_WORK)/*.def

# Cell growth by flow step and kind of net, and where the hold buffers sit
# Each stage's database is listed in a session of its own, and the hold
# buffers' ends are timed one mode and corner a session on the routed DEF's
# extraction.
GROWTH_DIR := $(FLOW_WORK)/growth
GROWTH_STAGES := 1_synth 2_1_floorplan 2_3_floorplan_tapcell 2_floorplan 3_3_place_gp \
	3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 6_final
GROWTH_SCRIPTS := $(CURDIR)/flow/cell_growth.tcl $(CURDIR)/scripts/cell_growth.py $(CURDIR)/flow/eco_extract.tcl

$(GROWTH_DIR)/growth.txt: $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/tex_l15.def $(GROWTH_SCRIPTS)
	rm -rf $(GROWTH_DIR)
	mkdir -p $(GROWTH_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cell_growth.tcl RUN_LOG_NAME_STEM=growth_list \
		GROWTH_DIR=$(GROWTH_DIR)/listings GROWTH_STAGE_DIR=$(FLOW_RESULTS) \
		GROWTH_STAGES="$(GROWTH_STAGES)" GROWTH_NET_STAGES=6_final
	python3 scripts/cell_growth.py --listings $(GROWTH_DIR)/listings --stages $(GROWTH_STAGES) \
		--endpoints $(GROWTH_DIR)/endpoints.txt > $(GROWTH_DIR)/first_pass.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=growth_extract \
		OPENROAD_EXE=$(EXTRACT_EXE) EXTRACT_DEF=$(FLOW_WORK)/tex_l15.def EXTRACT_SPEF=$(GROWTH_DIR)/base.spef
	for mode in func shift; do \
		for corner in fast slow; do \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cell_growth.tcl RUN_LOG_NAME_STEM=growth_hold_$${mode}_$$corner \
				GROWTH_STEP=hold GROWTH_MODE=$$mode GROWTH_CORNER=$$corner GROWTH_DIR=$(GROWTH_DIR)/hold \
				GROWTH_TIMING_ODB=$(FLOW_RESULTS)/6_final.odb GROWTH_SPEF=$(GROWTH_DIR)/base.spef \
				GROWTH_ENDPOINTS=$(GROWTH_DIR)/endpoints.txt || exit 1; \
		done; \
	done
	python3 scripts/cell_growth.py --listings $(GROWTH_DIR)/listings --stages $(GROWTH_STAGES) \
		--hold $(GROWTH_DIR)/hold/hold_func_fast.tsv $(GROWTH_DIR)/hold/hold_func_slow.tsv \
		$(GROWTH_DIR)/hold/hold_shift_fast.tsv $(GROWTH_DIR)/hold/hold_shift_slow.tsv \
		--details $(GROWTH_DIR)/hold_details.tsv > $@

growth: $(GROWTH_DIR)/growth.txt

# Worst paths of a routed revision, one mode and corner a session
# VIEW_VARIANT=eco takes the change order's layout and adds its constraints.
# The layout is never remade here, so the rule stops where its DEF is missing.
# Its DEF is extracted in OpenROAD first, as sign-off extracts it. The two
# corners of a mode run side by side, and each session keeps its own log.
WORST_DIR := $(FLOW_REPORTS)/worst_paths_$(VIEW_VARIANT)
WORST_SPEF := $(WORST_DIR)/tex_l15.spef
WORST_EXTRA_SDC := $(if $(filter eco meco,$(VIEW_VARIANT)),$(CURDIR)/constraints/tex_l15_eco.sdc)

.PHONY: worst-paths

worst-paths: $(CURDIR)/flow/worst_paths.tcl $(CURDIR)/flow/eco_extract.tcl scripts/worst_paths.py
	test -f $(VIEW_LAYOUT).def
	rm -rf $(WORST_DIR)
	mkdir -p $(WORST_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=worst_paths_extract \
		OPENROAD_EXE=$(EXTRACT_EXE) NUM_CORES=4 $(VIEW_ORFS_ARGS) \
		EXTRACT_DEF=$(VIEW_LAYOUT).def EXTRACT_SPEF=$(WORST_SPEF)
	for mode in func shift; do \
		pids=""; \
		for corner in slow fast; do \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths_$${mode}_$$corner \
				OPENROAD_EXE=$(EXTRACT_EXE) NUM_CORES=4 $(VIEW_ORFS_ARGS) \
				WORST_DEF=$(VIEW_LAYOUT).def WORST_SPEF=$(WORST_SPEF) WORST_EXTRA_SDC=$(WORST_EXTRA_SDC) \
				WORST_MODE=$$mode WORST_CORNER=$$corner WORST_DIR=$(WORST_DIR) > /dev/null & \
			pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || exit 1; done; \
	done
	python3 scripts/worst_paths.py $(WORST_DIR) --output $(WORST_DIR)/worst_paths.rst
