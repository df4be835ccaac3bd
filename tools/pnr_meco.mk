# Metal-only change with laypnr

# The change starts from the released change order. Its DEF is an order-only
# prerequisite: a clean build makes it first, and these rules never remake one
# that exists, which its own rule would do whenever a flow script changes.
MECO_START := $(FLOW_WORK)/tex_l15_eco.def
MECO_RESULTS := $(FLOW_WORK)/results/asap7/tex_l15/meco
MECO_REPORTS := $(FLOW_WORK)/reports/asap7/tex_l15/meco
MECO_ORFS = $(ORFS) FLOW_VARIANT=meco
MECO_CHANGE ?= eco/meco_change.v
MECO_MACROS := fakeram7_256x256 fakeregfile_64x64 fakeram7_64x28
MECO_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MECO_LEFS := $(MECO_TECH_LEF) \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MECO_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MECO_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_TT_*.lib*) \
	$(foreach macro,$(MECO_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MECO_SLOW_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_*.lib*)
MECO_SDC_FILES := $(CURDIR)/constraints/tex_l15_func.sdc $(CURDIR)/constraints/tex_l15_eco.sdc
MECO_MIN_SLACK := 60
# M5 is the lowest top layer on which the force nets that cross the RAM tops
# stay within 90 ps: on M3 they reached 120 ps, and on M4 111 ps.
MECO_TOP_LAYERS := M5 M6 M7
MECO_ROUNDS := 1 2 3
MECO_NETS := $(MECO_RESULTS)/meco_nets.txt
MECO_TABLE := $(MECO_REPORTS)/spares.tsv
MECO_ROUTE = $(MECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/meco_route.tcl MECO_NETS=$(MECO_NETS) \
	MECO_REPORTS_DIR=$(MECO_REPORTS) MECO_KEEPOUTS=$(MECO_RESULTS)/meco_keepouts.txt \
	MECO_CHECK_BOXES=$(MECO_RESULTS)/meco_boxes.txt

.PHONY: meco-hooks meco-slack meco views-meco

# Filter test nets of the change order, by support and proved function
meco-hooks:
	test -f $(ECO_RESULTS)/6_final.v
	mkdir -p $(MECO_REPORTS)
	python3 scripts/meco_hooks.py $(ECO_RESULTS)/6_final.v --liberty $(MECO_LIBERTY) \
		--work $(MECO_REPORTS)/hooks --output $(MECO_REPORTS)/hooks.tsv --prove-rejected

# Extract the change order's layout in OpenROAD, as sign-off extracts it
$(MECO_REPORTS)/start.spef: flow/eco_extract.tcl | $(MECO_START)
	test -f $(MECO_START)
	mkdir -p $(MECO_RESULTS) $(MECO_REPORTS) $(FLOW_WORK)/logs/asap7/tex_l15/meco $(FLOW_WORK)/objects/asap7/tex_l15/meco
	$(MECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_meco_extract \
		OPENROAD_EXE=$(EXTRACT_EXE) EXTRACT_DEF=$(MECO_START) EXTRACT_SPEF=$@.new
	mv $@.new $@

# Setup slack at SS through every net that the change joins
# A cut net under the margin stops the stage.
$(MECO_REPORTS)/slack.tsv: $(MECO_REPORTS)/start.spef $(MECO_CHANGE) flow/meco_route.tcl
	$(MECO_ROUTE) RUN_LOG_NAME_STEM=6_meco_slack OPENROAD_EXE=$(EXTRACT_EXE) MECO_STEP=slack \
		MECO_SLACK_DEF=$(MECO_START) MECO_SPEF=$(MECO_REPORTS)/start.spef MECO_SDC_FILES="$(MECO_SDC_FILES)" \
		MECO_CHANGE=$(CURDIR)/$(MECO_CHANGE) MECO_MIN_SLACK=$(MECO_MIN_SLACK) MECO_SLACK_TABLE=$@.new
	mv $@.new $@

meco-slack: $(MECO_REPORTS)/slack.tsv

# Spares for the change's gates, and their reconnection
# The mapping edits the netlist through odb's Python interface, which
# laypnr does not run, so OpenROAD reads the change order's DEF.
$(MECO_RESULTS)/meco_patched.def $(MECO_NETS) $(MECO_TABLE) &: $(MECO_REPORTS)/slack.tsv $(MECO_CHANGE) scripts/meco_map.py
	$(EXTRACT_EXE) -python -no_splash -exit scripts/meco_map.py --lef $(MECO_LEFS) --liberty $(MECO_SLOW_LIBERTY) \
		--design $(MECO_START) --change $(MECO_CHANGE) \
		--output $(MECO_RESULTS)/meco_patched.def --nets $(MECO_NETS) --table $(MECO_TABLE)

# Changed nets routed with every other net held, and spliced back
# laypnr routes one top layer a session, lowest first, since its detailed
# router keeps the layer range of its first run. OpenROAD then checks the
# spliced layout around the changed nets and the change order's layout in
# the same boxes, and each new marker becomes a keepout for another round.
$(MECO_RESULTS)/meco_spliced.def: $(MECO_RESULTS)/meco_patched.def $(MECO_NETS) flow/meco_route.tcl scripts/meco_def.py
	python3 scripts/meco_def.py hold --design $(MECO_RESULTS)/meco_patched.def --nets $(MECO_NETS) \
		--lef $(MECO_TECH_LEF) --output $(MECO_RESULTS)/meco_scratch.def
	rm -f $@ $(MECO_RESULTS)/meco_keepouts.txt $(MECO_RESULTS)/meco_boxes.txt $(MECO_REPORTS)/meco_markers_*
	for round in $(MECO_ROUNDS); do \
		rm -f $(MECO_RESULTS)/meco_routed.def; \
		for top in $(MECO_TOP_LAYERS); do \
			$(MECO_ROUTE) RUN_LOG_NAME_STEM=6_meco_route_$${round}_$$top MECO_STEP=route MECO_TOP_LAYER=$$top \
				MECO_HOLD_DEF=$(MECO_RESULTS)/meco_scratch.def MECO_ROUTED_DEF=$(MECO_RESULTS)/meco_routed.def && break; \
		done; \
		test -f $(MECO_RESULTS)/meco_routed.def || exit 1; \
		python3 scripts/meco_def.py splice --design $(MECO_START) \
			--routed $(MECO_RESULTS)/meco_routed.def --nets $(MECO_NETS) --lef $(MECO_TECH_LEF) \
			--output $(MECO_RESULTS)/meco_spliced_try.def || exit 1; \
		$(MECO_ROUTE) RUN_LOG_NAME_STEM=6_meco_check_$$round OPENROAD_EXE=$(EXTRACT_EXE) MECO_STEP=check \
			MECO_CHECK_DEF=$(MECO_RESULTS)/meco_spliced_try.def \
			MECO_MARKERS=$(MECO_REPORTS)/meco_markers_after_$$round.rpt || exit 1; \
		test -f $(MECO_REPORTS)/meco_markers_before.rpt || \
			$(MECO_ROUTE) RUN_LOG_NAME_STEM=6_meco_check_before OPENROAD_EXE=$(EXTRACT_EXE) MECO_STEP=check \
				MECO_CHECK_DEF=$(MECO_START) MECO_MARKERS=$(MECO_REPORTS)/meco_markers_before.rpt || exit 1; \
		if python3 scripts/meco_def.py markers --after $(MECO_REPORTS)/meco_markers_after_$$round.rpt \
				--before $(MECO_REPORTS)/meco_markers_before.rpt --nets $(MECO_NETS) --lef $(MECO_TECH_LEF) \
				--keepouts $(MECO_RESULTS)/meco_keepouts.txt; then \
			mv $(MECO_RESULTS)/meco_spliced_try.def $@; \
			break; \
		fi; \
	done
	test -f $@
	python3 scripts/meco_def.py diff $(MECO_START) $@ --nets $(MECO_NETS) | tee $(MECO_REPORTS)/meco_diff.txt

# Database, reports, extraction and GDS of the spliced layout
# The router turns the spliced DEF into the database that the stock final
# report reads. The spliced DEF itself then stands as 6_final.def, so the
# GDS is streamed from it with the LEF paths of the flow's results folder.
$(FLOW_WORK)/tex_l15_meco.def $(FLOW_WORK)/tex_l15_meco.gds &: $(MECO_RESULTS)/meco_spliced.def $(MECO_TABLE) $(FINAL_SCRIPTS)
	rm -f $(MECO_RESULTS)/6_*
	$(MECO_ROUTE) RUN_LOG_NAME_STEM=6_meco_database MECO_STEP=database MECO_DATABASE_DEF=$< \
		MECO_SPARE_TABLE=$(MECO_TABLE) MECO_DATABASE=$(MECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(MECO_RESULTS)/6_1_fill.sdc
	$(MECO_ORFS) do-6_report MECO_SPARE_TABLE=$(MECO_TABLE)
	cp $< $(MECO_RESULTS)/6_final.def
	$(MECO_ORFS) do-gds
	cp $(MECO_RESULTS)/6_final.def $(FLOW_WORK)/tex_l15_meco.def
	cp $(MECO_RESULTS)/6_final.gds $(FLOW_WORK)/tex_l15_meco.gds
	$(call ROUTE_REPORT,6_final,FLOW_VARIANT=meco FLOW_REPORT_DIR=$(MECO_REPORTS) REPORT_ODB=6_final.odb \
		REPORT_SPEF=$(MECO_RESULTS)/6_final.spef REPORT_EXTRA_SDC=$(CURDIR)/constraints/tex_l15_eco.sdc)

meco: $(FLOW_WORK)/tex_l15_meco.def

# Show that the spare check fails on a spare that the table maps elsewhere
MECO_DAMAGED := $(MECO_REPORTS)/spare_check_damaged

.PHONY: meco-spare-check-selftest

meco-spare-check-selftest: $(FLOW_WORK)/tex_l15_meco.def
	rm -rf $(MECO_DAMAGED)
	mkdir -p $(MECO_DAMAGED)
	awk -F '\t' 'BEGIN { OFS = FS } NR == 2 { sub(/=[^ ]*/, "=meco_wrong_net", $$NF) } { print }' \
		$(MECO_TABLE) > $(MECO_DAMAGED)/spares.tsv
	! cmp -s $(MECO_TABLE) $(MECO_DAMAGED)/spares.tsv
	$(MECO_ROUTE) RUN_LOG_NAME_STEM=6_meco_spares MECO_STEP=spares \
		MECO_DATABASE=$(MECO_RESULTS)/6_final.odb MECO_SPARE_TABLE=$(MECO_TABLE)
	! $(MECO_ROUTE) RUN_LOG_NAME_STEM=6_meco_spares_damaged MECO_STEP=spares \
		MECO_DATABASE=$(MECO_RESULTS)/6_final.odb MECO_SPARE_TABLE=$(MECO_DAMAGED)/spares.tsv > $(MECO_DAMAGED)/check.log 2>&1
	grep "Spare check failed: .*mapped to meco_wrong_net" $(MECO_DAMAGED)/check.log
	@echo "meco-spare-check-selftest: failed on the damaged table, as it must"

# Write the metal-only change's hand-off views
views-meco: $(FLOW_WORK)/tex_l15_meco.def
	$(MAKE) views VIEW_VARIANT=meco

# Show that the proof of the metal-only change fails on a wrong netlist: a copy
# of the hand-off netlist whose MODE read-back gate takes the response bit
# without its inverter, so that bit 0 of every other word reads inverted, has to
# end not equivalent (exit 1), with the same hints as the real proof.
# The job holds both resets low for its first cycles. Without a reset the
# prover's trace search found a witness for such a copy in some runs and in
# others none (exit 2, which it gives for a real fault it cannot show), by the
# threads that the host gave it.
MECO_SELFTEST_DIR := build/equivalence/meco_selftest
MECO_SELFTEST_NETLIST := $(FLOW_WORK)/views_meco/tex_l15.v
MECO_SELFTEST_TABLE := $(MECO_TABLE)

.PHONY: meco-equivalence-selftest
meco-equivalence-selftest:
	@test -f $(MECO_SELFTEST_NETLIST) && test -f $(MECO_SELFTEST_TABLE) \
	  || { echo "meco-equivalence-selftest: make views-meco first"; exit 1; }
	@rm -rf $(MECO_SELFTEST_DIR)
	@mkdir -p $(MECO_SELFTEST_DIR)
	@gate=$$(awk -F'\t' '$$1 == "u_bridge_core.response_rdata_next[0]" { print $$3; exit }' $(MECO_SELFTEST_TABLE)); \
	  inverter=$$(awk -F'\t' '$$1 == "u_bridge_core.response_rdata_base_n[0]" { print $$3; exit }' $(MECO_SELFTEST_TABLE)); \
	  test -n "$$gate" && test -n "$$inverter" || { echo "meco-equivalence-selftest: no spares for the MODE read-back gate"; exit 1; }; \
	  GATE=$$gate INVERTER=$$inverter perl -0pe 'my ($$net) = /\b\Q$$ENV{INVERTER}\E \(\.A\(([^)]*)\)/; \
	    defined $$net or die "meco-equivalence-selftest: no input for $$ENV{INVERTER}\n"; \
	    s/(\b\Q$$ENV{GATE}\E \((?:(?!;).)*?\.B\()[^)]*(\))/$$1$$net$$2/s' \
	    $(MECO_SELFTEST_NETLIST) > $(MECO_SELFTEST_DIR)/tex_l15.v || exit 1; \
	  ! cmp -s $(MECO_SELFTEST_NETLIST) $(MECO_SELFTEST_DIR)/tex_l15.v || { echo "meco-equivalence-selftest: $$gate not changed"; exit 1; }; \
	  echo "meco-equivalence-selftest: $$gate (MODE read-back gate) takes the input of $$inverter in place of its output"
	@! $(MAKE) --no-print-directory meco-equivalence MECO_EQUIVALENCE_NETLIST=$(MECO_SELFTEST_DIR)/tex_l15.v \
	  MECO_EQUIVALENCE_SPARES=$(MECO_SELFTEST_TABLE) MECO_EQUIVALENCE_RESET="rst_core_n hresetn" \
	  MECO_EQUIVALENCE_DIR=$(MECO_SELFTEST_DIR)/proof > $(MECO_SELFTEST_DIR)/proof.log 2>&1
	@grep -E "Verdict:|^eqcheck: exit" $(MECO_SELFTEST_DIR)/proof.log | cut -c1-160 || true
	@grep -q "^reset: {rst_core_n: 0, hresetn: 0}$$" $(MECO_SELFTEST_DIR)/proof/job.yaml \
	  || { echo "meco-equivalence-selftest: FAIL, the job holds no reset"; exit 1; }
	@grep -q "^eqcheck: exit 1 after" $(MECO_SELFTEST_DIR)/proof.log \
	  || { echo "meco-equivalence-selftest: FAIL, the proof of the wrong netlist did not end not equivalent"; \
	       tail -n 20 $(MECO_SELFTEST_DIR)/proof.log; exit 1; }
	@echo "meco-equivalence-selftest: the proof of the wrong netlist ended not equivalent, as it must"
