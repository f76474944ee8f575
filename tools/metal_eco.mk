# Tool commands of the metal-only ECO

# functional difference of the base netlist $(2) and the patched one $(3), in the real folder $(1)
# eqcheck pairs them by register name and reports every point that differs under that pairing;
# exit status 1 is a difference found.
# $(4) and $(5) are the two register lists, which tell new registers apart.
define run_metal_eco_diff
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(2) $(1)/in/base.v
	@cp $(3) $(1)/in/patched.v
	@echo "/* no boxes */" > $(1)/in/boxes
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/base.v', 'in/boxes']" \
	  "  - ['in/patched.v', 'in/boxes']" \
	  "verilog_design1_top: $(TOP)" \
	  "verilog_design2_top: $(TOP)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(CELL_LIBS) $(MACRO_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk_core, clk_fab, clk_pix]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
	@echo "metal eco: functional difference of the base and the patched netlists"
	@cd $(1) && $(PIN) $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; test $$status -eq 1 || { tail -20 run.log; echo "metal eco: the check ended with status $$status, not 1 for a difference"; exit 1; }
	python3 tools/eco_targets.py $(1)/report.json $(4) $(5) $(1)/targets.json
endef

# the patch logic $(1), a module of assignments, mapped onto the spare masters $(3) into $(2)
define run_spare_map
	@echo "metal eco: mapping the patch onto the spare masters"
	@PATCH_RTL=$(abspath $(1)) PATCH_NETLIST=$(abspath $(2)) SPARE_MASTERS="$(3)" \
	  CELL_LIBS="$(CELL_LIBS)" $(PIN) $(GATESYN) tools/spare_map.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef

# an ECO stage script $(1) in the ECO folder $(3), logged as $(2)
define run_metal_eco_stage
	@mkdir -p $(3)/logs
	@echo "layout: $(2)"
	@cd $(3) && ROOT=$(CURDIR) FLOW=$(abspath $(3)) BASE_FLOW=$(abspath $(FLOW)) \
	  $(PIN) $(LAYPNR) -threads $(THREADS) -no_splash -exit -log logs/$(2).log $(CURDIR)/$(1) \
	  > logs/$(2).out 2>&1 || { grep -v "ODB-0227" logs/$(2).out | tail -40; exit 1; }
	@grep -E "^[a-z][a-z ]*: |^ *(group|clk_|path delay)|^(func|shift)_(ss|ff) " $(3)/logs/$(2).out || true
endef

# a project script $(2) on the layout database of folder $(1), with environment settings $(3)
define run_layout_script_in
	cd $(1) && ROOT=$(CURDIR) FLOW=$(abspath $(1)) $(3) \
	  $(PIN) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(CURDIR)/$(2) 2>&1 \
	  | grep -v "ODB-0227\|^read \|^generated-by"; exit $${PIPESTATUS[0]}
endef
