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
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
ifeq ($(wildcard $(GRADE_SETTINGS)),)
  $(error no speed grade $(GRADE): $(GRADE_SETTINGS) is missing)
endif

# derivative, a level of its own on the 1.0 GHz grade with the same function and
# an outline of its own, as in 'make place DERIVATIVE=compact'
# Its settings file flow/derivative_NAME.tcl is read after the grade's. It names its own
# design description, sign-off configuration, build folder and picture.
DERIVATIVE ?=
derivative_flow = build/flow_$(1)
ifneq ($(DERIVATIVE),)
  ifneq ($(GRADE),1000)
    $(error the derivative $(DERIVATIVE) is of the 1.0 GHz grade, not GRADE=$(GRADE))
  endif
  DERIVATIVE_SETTINGS := flow/derivative_$(DERIVATIVE).tcl
  ifeq ($(wildcard $(DERIVATIVE_SETTINGS)),)
    $(error no derivative $(DERIVATIVE): $(DERIVATIVE_SETTINGS) is missing)
  endif
  GRADE_SETTINGS := $(DERIVATIVE_SETTINGS) $(GRADE_SETTINGS)
  FLOW ?= $(call derivative_flow,$(DERIVATIVE))
  LEVEL := $(TOP)_$(DERIVATIVE)
  DESIGN_FILE := designs/$(LEVEL).json
else ifeq ($(GRADE),1000)
  FLOW ?= $(call grade_flow,$(GRADE))
  LEVEL := $(TOP)
  DESIGN_FILE := design.json
else
  FLOW ?= $(call grade_flow,$(GRADE))
  LEVEL := $(TOP)_$(GRADE)
  DESIGN_FILE := designs/$(LEVEL).json
endif

# 'make signoff' with no grade or derivative named signs off every level (flow/levels.mk)
SIGNOFF_ALL := $(if $(DERIVATIVE),,$(filter file,$(origin GRADE)))

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
TOP_PARAMS ?=
SYNTH_NETLIST := $(FLOW)/synth/$(TOP).v
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
STAMPS := $(FLOW)/stamps

export FLOW TOP SYNTH_NETLIST THREADS CPUS GRADE DERIVATIVE

include tools/tools.mk

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch place check-placement \
  equiv early bench ci clean-flow FORCE
all: place

# A stage runs again only when the content of its inputs changes. Each stamp holds the
# checksums of the inputs and is rewritten only when they differ. The new checksums go to a
# file of the shell's own, so that makes running side by side, such as the whole-frame run
# beside the layout in 'make signoff', never take each other's file.
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new.$$$$ && \
	  if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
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
# CHECK_OUT names another output folder for the sign-off command, as CI gives each step.
CHECK_OUT ?=
early: $(FLOW)/7_detail_place.odb
	$(PIN) signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/placed.def -j $(SIGNOFF_JOBS) $(if $(CHECK_OUT),--out $(CHECK_OUT))

# lock, design description and testbench
bench:
	$(PIN) signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) $(if $(CHECK_OUT),--out $(CHECK_OUT))

# the same targets for the 1.2 GHz grade, as in 'make place-1200'
# FLOW is exported, so the grade's build folder is named again.
%-1200: FORCE
	$(MAKE) --no-print-directory $* GRADE=1200 FLOW=$(call grade_flow,1200)

# the same targets for the compact derivative, as in 'make place-compact'
%-compact: FORCE
	$(MAKE) --no-print-directory $* DERIVATIVE=compact FLOW=$(call derivative_flow,compact)

# Run every check of a landing, go on past failures, and end on one count line
# Steps run side by side, each on cores of its own with a pinned thread count, and a step
# starts when the steps that build what it reads have ended. Each step's output goes to
# build/ci/STEP.log and its sign-off output to build/ci/STEP.
# The table gives each step its first core, its core count and the steps it waits for. Steps
# that share a core run one after the other. Each of the three placement and early-check chains
# has a core of its own, and the benches of the two grades share the other twelve. The
# derivative's bench is the 1.0 GHz grade's, on the same sources and clocks.
CI_OUT := build/ci
CI_STEPS := \
  bench:0:6 \
  bench-1200:6:6 \
  place:12:1 \
  early:12:1:place \
  bench-xstate:12:1:early \
  read-error-reset:12:1:bench-xstate \
  place-1200:13:1 \
  early-1200:13:1:place-1200 \
  check-placement:13:1:early-1200,place \
  equiv:13:1:check-placement \
  place-compact:14:1 \
  early-compact:14:1:place-compact \
  check-placement-compact:14:1:early-compact \
  equiv-compact:14:1:check-placement-compact
NPROC := $(shell nproc)
ci_field = $(word $(2),$(subst :, ,$(1)))
ci_cores = $(shell seq $(1) $$(($(1) + $(2) - 1)) | awk -v n=$(NPROC) '{printf "%s%d", (NR > 1 ? "," : ""), $$1 % n}')
CI_THREADS := 4

.PHONY: ci
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@echo "ci: $(words $(CI_STEPS)) steps on $(NPROC) cores, logs in $(CI_OUT)"
	@$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) $(foreach step,$(CI_STEPS),$(CI_OUT)/$(call ci_field,$(step),1).result) \
	  || true
	@passed=$$(cat $(foreach step,$(CI_STEPS),$(CI_OUT)/$(call ci_field,$(step),1).result) 2>/dev/null | grep -cx passed); \
	  failed=$$(( $(words $(CI_STEPS)) - passed )); \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0

# one step: $(1) name, $(2) first core, $(3) core count, $(4) steps it waits for
define ci_step
$(CI_OUT)/$(1).result: $(addprefix $(CI_OUT)/,$(addsuffix .result,$(subst $(comma), ,$(4))))
	@start=$$$$(date +%s); \
	  if $(MAKE) -j1 --no-print-directory $(1) CPUS=$(call ci_cores,$(2),$(3)) THREADS=$(CI_THREADS) SIGNOFF_JOBS=$(3) \
	    CHECK_OUT=$(CI_OUT)/$(1) > $(CI_OUT)/$(1).log 2>&1 < /dev/null; then result=passed; else result=FAILED; fi; \
	  echo $$$$result > $$@; \
	  echo "ci: $(1) $$$$result in $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach step,$(CI_STEPS),$(eval $(call ci_step,$(call ci_field,$(step),1),$(call ci_field,$(step),2),$(call ci_field,$(step),3),$(call ci_field,$(step),4))))

# Pin order of the released 1.0 GHz floorplan, which the derivative's floorplan keeps
# The file is committed; this rebuilds it from the released level's floorplan.
.PHONY: pin-order pin-order-file
pin-order:
	$(MAKE) --no-print-directory pin-order-file DERIVATIVE= GRADE=1000 FLOW=$(call grade_flow,1000)
pin-order-file: $(FLOW)/2_floorplan.odb
	$(call run_layout_script,scripts/pin_order.tcl,ARGS="$(CURDIR)/flow/pin_order.tsv")

# layout picture of the final DEF, for the README
PICTURE := runs/$(if $(DERIVATIVE),layout_$(DERIVATIVE),$(if $(filter 1000,$(GRADE)),layout,layout_$(GRADE))).png
picture: $(PICTURE)
$(PICTURE): $(FLOW)/final/$(TOP).def scripts/layout_picture.tcl
	cd $(FLOW) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=final/$(TOP).def \
	  PICTURE_PNG=$(CURDIR)/$(PICTURE) openroad -no_splash -exit $(CURDIR)/scripts/layout_picture.tcl

clean-flow:
	rm -rf $(FLOW)

-include flow/back_end.mk
-include flow/levels.mk
