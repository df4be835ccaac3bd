# Equivalence check of a netlist against the RTL

EQUIVALENCE_NETLIST ?= build/synth/tex_l15.v
EQCHECK_NETLIST ?= $(EQUIVALENCE_NETLIST)
EQUIVALENCE_HINTS ?= build/synth/stages
EQCHECK_HINTS ?= $(EQUIVALENCE_HINTS)
EQUIVALENCE_DIR ?= build/eqcheck/$(basename $(notdir $(EQCHECK_NETLIST)))
EQCHECK_DIR := $(EQUIVALENCE_DIR)
EQCHECK_WALL_S ?= 3600
# A metal-only change's table of spares (gate, master, spare): its flops are
# named in the hints' ladder by the spares that hold them
EQUIVALENCE_SPARES ?=
EQCHECK_SPARES ?= $(EQUIVALENCE_SPARES)
# Active-low resets that the job holds low for its first cycles, for a
# self-test only: a proof from reset claims less than one from any start, so a
# difference found from reset is also a difference without one. The proofs
# themselves name no reset.
EQUIVALENCE_RESET ?=
EQCHECK_RESET ?= $(EQUIVALENCE_RESET)
EQCHECK_RESET_CYCLES ?= 8
EQCHECK_COMMA := ,
EQCHECK_EMPTY :=
EQCHECK_SPACE := $(EQCHECK_EMPTY) $(EQCHECK_EMPTY)
EQCHECK_RESET_MAP = $(subst =,: ,$(subst $(EQCHECK_SPACE),$(EQCHECK_COMMA)$(EQCHECK_SPACE),$(strip $(addsuffix =0,$(EQCHECK_RESET)))))

EQCHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,fakeram7_256x256 fakeregfile_64x64 fakeram7_64x28,$(EQCHECK_LIB_DIR)/$(macro).lib)

.PHONY: equivalence
equivalence: $(EQCHECK_NETLIST)
	@rm -rf $(EQCHECK_DIR)
	@mkdir -p $(EQCHECK_DIR)/in
	@echo "eqcheck: reference from $(words $(RTL_FILES)) RTL files"
	@gatesyn ref --top tex_l15 $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQCHECK_DIR)/ref.log; exit 1; }
	@echo "eqcheck: $(EQCHECK_NETLIST) without scan_out, hints from $(EQCHECK_HINTS)"
	@perl -0pe 's/,\s*scan_out(?=[\s,)])//; s/\boutput\s*(\[[^]]*\])?\s*scan_out\s*;/wire $$1 scan_out;/' \
	  $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/netlist.v
	@cp -r $(EQCHECK_HINTS) $(EQCHECK_DIR)/in/hints
	@if [ -n "$(EQCHECK_SPARES)" ]; then \
	  python3 tools/spare_hints.py --table $(EQCHECK_SPARES) --ladder $(EQCHECK_DIR)/in/hints/ladder.txt \
	    --netlist $(EQCHECK_DIR)/in/netlist.v || exit 1; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tex_l15'"; \
	  echo "verilog_design2_top: 'tex_l15'"; \
	  echo "liberty_files: [$$(echo $(EQCHECK_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, hclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(strip $(EQCHECK_RESET)),echo "reset: {$(EQCHECK_RESET_MAP)}"; echo "reset_cycles: $(EQCHECK_RESET_CYCLES)";) \
	  echo "hints: ['in/hints']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQCHECK_DIR)/job.yaml
	@echo "eqcheck: proving in $(EQCHECK_DIR), at most $(EQCHECK_WALL_S) s"
	@cd "$$(realpath $(EQCHECK_DIR))" && start=$$(date +%s) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -n 5 run.log; \
	  echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0
