# Tool commands

GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
PIN := taskset -c $(CPUS)

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_2*.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_2*.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_2*.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_2*.lib))
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

comma := ,
space := $(empty) $(empty)

# synthesis into folder $(1)
define run_synthesis
	@mkdir -p $(1)
	@rm -f $(1)/run.json
	@echo "synthesis: $(TOP) at the slow corner into $(1)"
	@ROOT=$(CURDIR) SYNTH_OUT=$(abspath $(1)) THREADS=$(THREADS) TOP_PARAMS="$(TOP_PARAMS)" \
	  RTL_FILES="$(abspath $(RTL_FILES))" \
	  $(PIN) $(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(1)/synth.log
	@python3 tools/cells_by_unit.py $(1)/cells_by_unit.rpt > $(1)/cells_by_unit.tsv
endef

# one layout stage, flow/$(1).tcl, run in the build folder
define run_layout
	@mkdir -p $(FLOW)/logs
	@echo "layout: $(1)"
	@cd $(FLOW) && ROOT=$(CURDIR) FLOW=$(abspath $(FLOW)) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	  $(PIN) $(LAYPNR) -threads $(THREADS) -no_splash -exit -log logs/$(1).log $(CURDIR)/flow/$(1).tcl \
	  > logs/$(1).out 2>&1 || { grep -v "ODB-0227" logs/$(1).out | tail -40; exit 1; }
	@grep -E "^[a-z][a-z ]*: |^ *(group|clk_|path delay)" $(FLOW)/logs/$(1).out || true
endef

# a project script on the layout database: $(1) script, $(2) environment settings
define run_layout_script
	cd $(FLOW) && ROOT=$(CURDIR) FLOW=$(abspath $(FLOW)) $(2) \
	  $(PIN) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(CURDIR)/$(1) 2>&1 \
	  | grep -v "ODB-0227\|^read \|^generated-by"; exit $${PIPESTATUS[0]}
endef

# equivalence of the placed netlist with the RTL, in the real folder $(1)
# The checker refuses links and inputs in its own folder, so inputs go one folder down.
define run_equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "equivalence: reference from the RTL"
	@$(PIN) $(GATESYN) ref --top $(TOP) --threads $(THREADS) -I $(CURDIR)/rtl \
	  $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) $(foreach param,$(TOP_PARAMS),-G $(param)) \
	  --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/findings.txt \
	  $(abspath $(RTL_FILES)) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@python3 tools/remove_output.py scan_out $(FLOW)/placed.v $(1)/in/placed.v
	@cp -r $(FLOW)/synth/stages $(1)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/placed.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(TOP)" \
	  "verilog_design2_top: $(TOP)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(CELL_LIBS) $(MACRO_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk_core, clk_fab, clk_pix]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: [in/stages]" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
	@echo "equivalence: placed netlist against the reference"
	@cd $(1) && $(PIN) $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef
