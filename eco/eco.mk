# Release 1.3 ECO: patched sources, ECO stages on the frozen database, and their sign-off

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model bench
ECO_COPIED_FILES := $(sort $(shell find $(ECO_COPIED) -type f))

.PHONY: eco-source

# Copy the frozen sources and apply every patch in name order
eco-source: build/eco/stamps/source.done
build/eco/stamps/source.sha: $(ECO_COPIED_FILES) $(ECO_PATCHES) FORCE
	$(call content_stamp,$@,$(ECO_COPIED_FILES) $(ECO_PATCHES))
build/eco/stamps/source.done: build/eco/stamps/source.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -N -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' | grep -q .; then echo "eco: rejected hunks"; exit 1; fi
	@touch $@

# ECO build folder of the grade, beside the frozen stages
ECO_FLOW := $(FLOW)/eco
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_LEVEL := $(LEVEL)_eco
ECO_DESIGN_FILE := designs/$(ECO_LEVEL).json
ECO_SIGNOFF_CONFIG := signoff/$(ECO_LEVEL).toml
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))'))
ECO_SYNTH := $(ECO_FLOW)/synth/$(TOP).v

.PHONY: eco-synth eco-targets eco-layout eco-views eco-layout-checks eco-whole-frame eco-signoff

# Synthesize the patched RTL with the released synthesis script and settings
ECO_SYNTH_INPUTS := $(ECO_RTL_FILES) tools/synth.tcl tools/cells_by_unit.py flow/settings.tcl $(GRADE_SETTINGS) \
  constraints/func.sdc
eco-synth: $(ECO_SYNTH)
$(ECO_STAMPS)/synth.sha: build/eco/stamps/source.done FORCE
	$(call content_stamp,$@,$(ECO_SYNTH_INPUTS))
$(ECO_SYNTH): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH): $(ECO_STAMPS)/synth.sha
	$(call run_synthesis,$(ECO_FLOW)/synth)

# List the new registers and the outputs and registers whose function changed
eco-targets: $(ECO_FLOW)/diff/targets.json
$(ECO_STAMPS)/targets.sha: $(SYNTH_NETLIST) $(ECO_SYNTH) tools/eco_targets.py FORCE
	$(call content_stamp,$@,$(SYNTH_NETLIST) $(ECO_SYNTH) tools/eco_targets.py)
$(ECO_FLOW)/diff/targets.json: $(ECO_STAMPS)/targets.sha
	@mkdir -p $(ECO_FLOW)
	$(call run_eco_diff,$(shell mkdir -p $(ECO_FLOW) && realpath $(ECO_FLOW))/diff,$(SYNTH_NETLIST),$(ECO_SYNTH),\
	  $(FLOW)/synth/registers.tsv,$(ECO_FLOW)/synth/registers.tsv)

# Take their fan-in cones from the patched netlist
$(ECO_STAMPS)/cones.sha: $(ECO_FLOW)/diff/targets.json $(ECO_SYNTH) eco/cones.py FORCE
	$(call content_stamp,$@,$(ECO_FLOW)/diff/targets.json $(ECO_SYNTH) eco/cones.py)
$(ECO_FLOW)/cones.tsv: $(ECO_STAMPS)/cones.sha
	python3 eco/cones.py $(ECO_SYNTH) $(ECO_FLOW)/diff/targets.json $(ECO_FLOW)/cones.json $@

# ECO stages on the frozen routed database, each from the checkpoint of the one before
define eco_stage
$(ECO_STAMPS)/$(1).sha: $(2) eco/$(1).tcl $(LAYOUT_COMMON) FORCE
	$$(call content_stamp,$$@,$(2) eco/$(1).tcl $(LAYOUT_COMMON))
$(ECO_FLOW)/$(3).odb: $(ECO_STAMPS)/$(1).sha
	$$(call run_layout_file,eco/$(1).tcl,eco_$(1),$(FLOW))
endef

$(eval $(call eco_stage,2_cones,$(FLOW)/12_final.odb $(ECO_FLOW)/cones.tsv,2_cones))
$(eval $(call eco_stage,3_scan_clock,$(ECO_FLOW)/2_cones.odb,3_scan_clock))
$(eval $(call eco_stage,4_place,$(ECO_FLOW)/3_scan_clock.odb,4_place))
$(eval $(call eco_stage,5_route,$(ECO_FLOW)/4_place.odb $(BACK_END),5_route))
$(eval $(call eco_stage,6_repair,$(ECO_FLOW)/5_route.odb $(BACK_END) tools/eco.tcl,11_eco))

# Fill and write the views with the frozen final stage, run on the ECO folder
$(ECO_STAMPS)/12_final.sha: $(ECO_FLOW)/11_eco.odb flow/12_final.tcl $(BACK_END) $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$@,$(ECO_FLOW)/11_eco.odb flow/12_final.tcl $(BACK_END) $(LAYOUT_COMMON))
$(ECO_FLOW)/12_final.odb: $(ECO_STAMPS)/12_final.sha
	$(call run_layout_file,flow/12_final.tcl,12_final,$(ECO_FLOW))

eco-layout: $(ECO_FLOW)/12_final.odb

# The frozen targets run on the ECO folder, which holds its final database under the
# frozen name. -o keeps make from building that database by the frozen rules.
ECO_MAKE = $(MAKE) --no-print-directory FLOW=$(ECO_FLOW) DESIGN_FILE=$(ECO_DESIGN_FILE) \
  XSTATE_RTL=$(ECO_SRC)/rtl WHOLE_FRAME_RTL=$(ECO_SRC)/rtl -o $(ECO_FLOW)/12_final.odb

eco-views: $(ECO_FLOW)/12_final.odb
	@ln -sfn ../2_floorplan.odb $(ECO_FLOW)/2_floorplan.odb
	$(ECO_MAKE) views

eco-layout-checks: eco-views
	$(ECO_MAKE) -k layout-checks

eco-whole-frame: eco-source
	$(ECO_MAKE) whole-frame

# The ECO level's own checks: the frozen ones, the start and equivalence with the patched RTL
ECO_OWN := $(ECO_FLOW)/own
ECO_OWN_CHECKS := $(OWN_CHECKS) eco_start eco_equiv
.PHONY: eco-start-check eco-equiv eco-bench

# Check that the frozen build is release 1.2's layout before the edit
# The figures come from the frozen level's sign-off report when make signoff ran it.
eco-start-check:
	@mkdir -p $(ECO_OWN)
	python3 scripts/check_start eco/release_1_2.tsv $(LEVEL) $(FLOW)/final/$(TOP).def \
	  $(if $(filter 0,$(FROZEN_SIGNOFF)),none,build/signoff/$(LEVEL)/report.json) $(ECO_OWN)/eco_start.rows
	@! grep -q "	fail	" $(ECO_OWN)/eco_start.rows

# Prove the ECO's final netlist equal to the patched RTL
eco-equiv: eco-views
	@mkdir -p $(ECO_OWN)
	@ln -sfn final/$(TOP).v $(ECO_FLOW)/placed.v
	@if $(ECO_MAKE) -o $(ECO_FLOW)/7_detail_place.odb equiv; then status=pass; else status=fail; fi; \
	  printf 'eco_equiv/final\t%s\t%s\n' $$status "ECO final netlist against the patched RTL, scan off" > $(ECO_OWN)/eco_equiv.rows; \
	  test $$status = pass

# Lock, design description and testbench of the ECO level on the patched copy
eco-bench: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_ci/$(ECO_LEVEL)

# Build the ECO from the frozen database and run the sign-off command and the own checks on it
# ECO_SIGNOFF_RUN_ARGS passes options such as --record to the ECO level's sign-off alone.
ECO_SIGNOFF_RUN_ARGS ?= $(SIGNOFF_RUN_ARGS)
eco-signoff: eco-source
	$(MAKE) eco-views
	$(PIN) signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_RUN_ARGS); echo $$? > $(ECO_FLOW)/signoff_status
	-$(MAKE) -k eco-layout-checks eco-equiv eco-start-check

# Layout picture of the ECO layout, for the README
.PHONY: eco-picture
eco-picture: eco-views
	$(ECO_MAKE) picture PICTURE=runs/layout$(if $(filter 1000,$(GRADE)),,_$(GRADE))_eco.png
