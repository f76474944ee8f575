# ECHIZEN-PIP build

SHELL := /bin/bash
TOP := echizen_pip
CPUS ?= 8-11
THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

# speed grade, the clk_core frequency in MHz
# Each grade is a level of its own with its design description, sign-off configuration,
# flow settings, skew schedule and build folder. 1000 is the released grade.
GRADE ?= 1000
grade_flow = $(if $(filter 1000,$(1)),build/flow,build/flow_$(1))
FLOW ?= $(call grade_flow,$(GRADE))
ifeq ($(GRADE),1000)
  LEVEL := $(TOP)
  DESIGN_FILE := design.json
else
  LEVEL := $(TOP)_$(GRADE)
  DESIGN_FILE := designs/$(LEVEL).json
endif
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
ifeq ($(wildcard $(GRADE_SETTINGS)),)
  $(error no speed grade $(GRADE): $(GRADE_SETTINGS) is missing)
endif

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
TOP_PARAMS ?=
SYNTH_NETLIST := $(FLOW)/synth/$(TOP).v
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
STAMPS := $(FLOW)/stamps

export FLOW TOP SYNTH_NETLIST THREADS CPUS GRADE

include tools/tools.mk

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch place check-placement \
  equiv early bench ci clean-flow FORCE
all: place

# A stage runs again only when the content of its inputs changes. Each stamp holds the
# checksums of the inputs and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl tools/cells_by_unit.py flow/settings.tcl $(GRADE_SETTINGS) \
  constraints/func.sdc

synth: $(SYNTH_NETLIST)
$(STAMPS)/synth.sha: $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS))
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	$(call run_synthesis,$(FLOW)/synth)

# layout stages, each from the database of the one before
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS) constraints/func.sdc

define layout_stage
$(STAMPS)/$(1).sha: $(2) flow/$(1).tcl $(LAYOUT_COMMON) FORCE
	$$(call content_stamp,$$@,$(2) flow/$(1).tcl $(LAYOUT_COMMON))
$(FLOW)/$(1).odb: $(STAMPS)/$(1).sha
	$$(call run_layout,$(1))
endef

$(eval $(call layout_stage,2_floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,3_pdn,$(FLOW)/2_floorplan.odb))
$(eval $(call layout_stage,4_scan_swap,$(FLOW)/3_pdn.odb))
$(eval $(call layout_stage,5_global_place,$(FLOW)/4_scan_swap.odb))
$(eval $(call layout_stage,6_scan_stitch,$(FLOW)/5_global_place.odb))
$(eval $(call layout_stage,7_detail_place,$(FLOW)/6_scan_stitch.odb flow/spare_cells.tcl))

floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
scan_swap: $(FLOW)/4_scan_swap.odb
global_place: $(FLOW)/5_global_place.odb
scan_stitch: $(FLOW)/6_scan_stitch.odb
place: $(FLOW)/7_detail_place.odb

# floorplan and scan targets of the placed design, or of the database in CHECK_DB
CHECK_DB ?=
check-placement: $(FLOW)/7_detail_place.odb
	$(call run_layout_script,scripts/check_placement.tcl,CHECK_DB=$(abspath $(CHECK_DB)))

# placed netlist against the RTL
equiv: $(FLOW)/7_detail_place.odb
	$(call run_equivalence,$(realpath $(FLOW))/equiv)

# constraints and taps of the placed design
early: $(FLOW)/7_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/placed.def

# lock, design description and testbench
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS)

# the same targets for the 1.2 GHz grade, as in 'make place-1200'
# FLOW is exported, so the grade's build folder is named again.
%-1200: FORCE
	$(MAKE) --no-print-directory $* GRADE=1200 FLOW=$(call grade_flow,1200)

# Run every check of a landing, go on past failures, and end on one count line
CI_STEPS := bench bench-xstate read-error-reset place check-placement equiv early place-1200 early-1200 \
  metal-eco-bench metal-eco-bench-1200 metal-eco-early metal-eco-early-1200
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    result=passed; passed=$$((passed + 1)); \
	  else \
	    result=FAILED; failed=$$((failed + 1)); \
	  fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# layout picture of the final DEF, for the README
PICTURE := runs/$(if $(filter 1000,$(GRADE)),layout,layout_$(GRADE)).png
picture: $(PICTURE)
$(PICTURE): $(FLOW)/final/$(TOP).def scripts/layout_picture.tcl
	cd $(FLOW) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=final/$(TOP).def \
	  PICTURE_PNG=$(CURDIR)/$(PICTURE) openroad -no_splash -exit $(CURDIR)/scripts/layout_picture.tcl

clean-flow:
	rm -rf $(FLOW)

-include flow/back_end.mk
-include eco/eco.mk
