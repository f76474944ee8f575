# Release 2.2 metal-only fix

METAL_ECO_SRC := build/metal_eco/src
METAL_ECO_PATCHES := $(sort $(wildcard eco/*.patch))
METAL_ECO_COPIED := rtl tb model bench
METAL_ECO_COPIED_FILES := $(sort $(shell find $(METAL_ECO_COPIED) -type f))

.PHONY: metal-eco-source metal-eco-bench metal-eco-early metal-eco-synth metal-eco-targets metal-eco-patch metal-eco-map metal-eco-assign metal-eco-layout

# Copy the base sources and apply every patch in name order
metal-eco-source: build/metal_eco/stamps/source.done
build/metal_eco/stamps/source.sha: $(METAL_ECO_COPIED_FILES) $(METAL_ECO_PATCHES) FORCE
	$(call content_stamp,$@,$(METAL_ECO_COPIED_FILES) $(METAL_ECO_PATCHES))
build/metal_eco/stamps/source.done: build/metal_eco/stamps/source.sha
	@rm -rf $(METAL_ECO_SRC) && mkdir -p $(METAL_ECO_SRC)
	@cp -r $(METAL_ECO_COPIED) $(METAL_ECO_SRC)/
	@for patch in $(METAL_ECO_PATCHES); do \
	  echo "metal eco: applying $$patch"; \
	  patch -p1 -s -N -d $(METAL_ECO_SRC) < $$patch || exit 1; \
	done
	@if find $(METAL_ECO_SRC) -name '*.rej' | grep -q .; then echo "metal eco: rejected hunks"; exit 1; fi
	@touch $@

# ECO level of the grade
METAL_ECO_LEVEL := $(LEVEL)_metal_eco
METAL_ECO_DESIGN_FILE := designs/$(METAL_ECO_LEVEL).json
METAL_ECO_CONFIG := signoff/$(METAL_ECO_LEVEL).toml
METAL_ECO_FLOW := $(FLOW)/metal_eco
METAL_ECO_STAMPS := $(METAL_ECO_FLOW)/stamps
METAL_ECO_RTL_FILES := $(addprefix $(METAL_ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))'))
METAL_ECO_SYNTH := $(METAL_ECO_FLOW)/synth/$(TOP).v

# Lock, design description, bench, coverage and mutants of the ECO level on the patched copy
metal-eco-bench: metal-eco-source
	$(PIN) signoff run $(METAL_ECO_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(or $(CHECK_OUT),build/signoff_ci/$(METAL_ECO_LEVEL))

# Synthesize the patched RTL with the released synthesis script and settings
METAL_ECO_SYNTH_INPUTS := $(METAL_ECO_RTL_FILES) tools/synth.tcl tools/cells_by_unit.py flow/settings.tcl \
  $(GRADE_SETTINGS) constraints/func.sdc
metal-eco-synth: $(METAL_ECO_SYNTH)
$(METAL_ECO_STAMPS)/synth.sha: build/metal_eco/stamps/source.done FORCE
	$(call content_stamp,$@,$(METAL_ECO_SYNTH_INPUTS))
$(METAL_ECO_SYNTH): RTL_FILES = $(METAL_ECO_RTL_FILES)
$(METAL_ECO_SYNTH): $(METAL_ECO_STAMPS)/synth.sha
	$(call run_synthesis,$(METAL_ECO_FLOW)/synth)

include tools/metal_eco.mk

# List the new registers and the outputs and registers whose function changed
metal-eco-targets: $(METAL_ECO_FLOW)/diff/targets.json
$(METAL_ECO_STAMPS)/targets.sha: $(SYNTH_NETLIST) $(METAL_ECO_SYNTH) tools/eco_targets.py FORCE
	$(call content_stamp,$@,$(SYNTH_NETLIST) $(METAL_ECO_SYNTH) tools/eco_targets.py)
$(METAL_ECO_FLOW)/diff/targets.json: $(METAL_ECO_STAMPS)/targets.sha
	$(call run_metal_eco_diff,$(shell mkdir -p $(METAL_ECO_FLOW) && realpath $(METAL_ECO_FLOW))/diff,$(SYNTH_NETLIST),\
	  $(METAL_ECO_SYNTH),$(FLOW)/synth/registers.tsv,$(METAL_ECO_FLOW)/synth/registers.tsv)

# Express the changed points over nets of the base layout that the equivalence check proves
metal-eco-patch: $(METAL_ECO_FLOW)/patch/patch.sv
$(METAL_ECO_STAMPS)/patch.sha: $(METAL_ECO_FLOW)/diff/targets.json $(METAL_ECO_SYNTH) $(FINAL)/$(TOP).v \
  eco/patch_logic.py FORCE
	$(call content_stamp,$@,$(METAL_ECO_FLOW)/diff/targets.json $(METAL_ECO_SYNTH) $(FINAL)/$(TOP).v eco/patch_logic.py)
$(METAL_ECO_FLOW)/patch/patch.sv: $(METAL_ECO_STAMPS)/patch.sha
	$(PIN) python3 eco/patch_logic.py $(FINAL)/$(TOP).v $(METAL_ECO_SYNTH) $(METAL_ECO_FLOW)/diff/targets.json \
	  $(METAL_ECO_FLOW)/patch $(CELL_LIBS) $(MACRO_LIBS)

# Map the patch logic onto the masters of the spare groups
METAL_ECO_SPARE_MASTERS := $(shell sed -n '/^set spare_group {/,/^}/p' flow/spare_cells.tcl | awk 'NF == 3 && $$1 ~ /_ASAP7_/ && $$1 !~ /^SDF/ {print $$1}')
metal-eco-map: $(METAL_ECO_FLOW)/patch/mapped.v
$(METAL_ECO_STAMPS)/map.sha: $(METAL_ECO_FLOW)/patch/patch.sv tools/spare_map.tcl flow/spare_cells.tcl FORCE
	$(call content_stamp,$@,$(METAL_ECO_FLOW)/patch/patch.sv tools/spare_map.tcl flow/spare_cells.tcl)
$(METAL_ECO_FLOW)/patch/mapped.v: $(METAL_ECO_STAMPS)/map.sha
	$(call run_spare_map,$(METAL_ECO_FLOW)/patch/patch.sv,$@,$(METAL_ECO_SPARE_MASTERS))

# Take spares of the group nearest to the nets that the patch joins
metal-eco-assign: $(METAL_ECO_FLOW)/patch/assignment.tsv
$(METAL_ECO_STAMPS)/assign.sha: $(METAL_ECO_FLOW)/patch/mapped.v $(FINAL)/$(TOP).def eco/assign_spares.py FORCE
	$(call content_stamp,$@,$(METAL_ECO_FLOW)/patch/mapped.v $(FINAL)/$(TOP).def eco/assign_spares.py)
$(METAL_ECO_FLOW)/patch/assignment.tsv: $(METAL_ECO_STAMPS)/assign.sha
	python3 eco/assign_spares.py $(METAL_ECO_FLOW)/patch/patch.json $(METAL_ECO_FLOW)/patch/mapped.v \
	  $(FINAL)/$(TOP).def $@ $(METAL_ECO_FLOW)/patch/spares_assigned.tsv

# Check the rebuilt base against release 2.1's DEF checksum, and keep a copy of its DEF
# outside the build folder as the frozen start
# A derivative keeps the pin order of the 1.0 GHz base, so its make builds that base's start.
METAL_ECO_START := build/metal_eco_start/$(GRADE)
METAL_ECO_OWN := $(METAL_ECO_FLOW)/own
.PHONY: metal-eco-start
metal-eco-start: $(METAL_ECO_START)/$(TOP).def
ifneq ($(DERIVATIVE),)
$(METAL_ECO_START)/$(TOP).def: FORCE
	$(MAKE) --no-print-directory DERIVATIVE= GRADE=1000 FLOW=$(call grade_flow,1000) $@
else
$(METAL_ECO_START)/$(TOP).def: $(FINAL)/$(TOP).def eco/base_def.sha256
	@mkdir -p $(METAL_ECO_OWN) $(METAL_ECO_START)
	@built=$$(sha256sum < $(FINAL)/$(TOP).def | cut -d ' ' -f 1); \
	  released=$$(awk '$$2 == "$(GRADE)" {print $$1}' eco/base_def.sha256); \
	  if test -n "$$released" && test "$$built" = "$$released"; then \
	    printf 'metal_eco_start/def\tpass\t%s\n' "base DEF equals release 2.1's, sha256 $$built" > $(METAL_ECO_OWN)/metal_eco_start.rows; \
	  else \
	    printf 'metal_eco_start/def\tfail\t%s\n' "base DEF sha256 $$built, release 2.1's $${released:-missing}" \
	      > $(METAL_ECO_OWN)/metal_eco_start.rows; \
	    echo "metal eco: the rebuilt base DEF is not release 2.1's"; exit 1; \
	  fi
	cp $(FINAL)/$(TOP).def $@.new.$$$$ && mv $@.new.$$$$ $@
	@echo "metal eco: base DEF equals release 2.1's, copied to $@"
endif

# ECO stages on the routed base, each from the checkpoint of the one before
define metal_eco_stage
$(METAL_ECO_STAMPS)/$(1).sha: $(2) eco/$(1).tcl $(LAYOUT_COMMON) FORCE
	$$(call content_stamp,$$@,$(2) eco/$(1).tcl $(LAYOUT_COMMON))
$(METAL_ECO_FLOW)/$(3).odb: $(METAL_ECO_STAMPS)/$(1).sha
	$$(call run_metal_eco_stage,eco/$(1).tcl,metal_eco_$(1),$(METAL_ECO_FLOW))
endef

$(eval $(call metal_eco_stage,3_rewire,$(METAL_ECO_START)/$(TOP).def $(FLOW)/12_final.odb $(METAL_ECO_FLOW)/patch/assignment.tsv,3_rewire))
$(eval $(call metal_eco_stage,4_route,$(METAL_ECO_FLOW)/3_rewire.odb $(BACK_END),4_route))
$(eval $(call metal_eco_stage,5_final,$(METAL_ECO_FLOW)/4_route.odb $(BACK_END),12_final))

metal-eco-layout: $(METAL_ECO_FLOW)/12_final.odb

# The base flow's view and check targets, run on the ECO folder, which holds its final
# database under the base's name. -o keeps make from building that database by the base rules.
METAL_ECO_MAKE = $(MAKE) --no-print-directory FLOW=$(METAL_ECO_FLOW) DESIGN_FILE=$(METAL_ECO_DESIGN_FILE) \
  XSTATE_RTL=$(METAL_ECO_SRC)/rtl WHOLE_FRAME_RTL=$(METAL_ECO_SRC)/rtl -o $(METAL_ECO_FLOW)/12_final.odb

.PHONY: metal-eco-views metal-eco-feed-nets metal-eco-equiv metal-eco-layout-checks metal-eco-signoff metal-eco-layers

metal-eco-views: $(METAL_ECO_FLOW)/12_final.odb metal-eco-source
	@ln -sfn ../2_floorplan.odb $(METAL_ECO_FLOW)/2_floorplan.odb
	@mkdir -p $(METAL_ECO_FLOW)/reports && cp $(FLOW)/reports/floorplan.txt $(METAL_ECO_FLOW)/reports/floorplan.txt
	$(METAL_ECO_MAKE) views

# Feed nets of the macro clock gates: their loads' mean arrival on the ECO's final layout
# against the base's, within the clock-tree stage's tolerance
METAL_ECO_FEED_TOLERANCE := 5.0
metal-eco-feed-nets: $(METAL_ECO_FLOW)/12_final.odb
	@mkdir -p $(METAL_ECO_OWN) $(METAL_ECO_FLOW)/reports
	@test -s $(FLOW)/reports/feed_nets.rows || { echo "metal eco: the base wrote no feed-net rows"; exit 1; }
	$(call run_layout_script_in,$(FLOW),eco/feed_nets.tcl,ARGS="12_final $(abspath $(FLOW))/reports/feed_nets.rows \
	  $(abspath $(METAL_ECO_FLOW))/reports/feed_nets_base.tsv")
	$(call run_layout_script_in,$(METAL_ECO_FLOW),eco/feed_nets.tcl,ARGS="12_final \
	  $(abspath $(FLOW))/reports/feed_nets.rows $(abspath $(METAL_ECO_FLOW))/reports/feed_nets_eco.tsv")
	@join -t '	' $(METAL_ECO_FLOW)/reports/feed_nets_base.tsv $(METAL_ECO_FLOW)/reports/feed_nets_eco.tsv \
	  | awk -F '\t' -v tolerance=$(METAL_ECO_FEED_TOLERANCE) '{later = $$3 - $$2; \
	    printf "metal_eco_feed_nets/%s\t%s\tother loads at %.1f ps, %+.1f ps against the base, at most %+.1f\n", \
	    $$1, (later <= tolerance && later >= -tolerance) ? "pass" : "fail", $$3, later, tolerance}' \
	  > $(METAL_ECO_OWN)/metal_eco_feed_nets.rows
	@test $$(wc -l < $(METAL_ECO_OWN)/metal_eco_feed_nets.rows) -eq $$(wc -l < $(FLOW)/reports/feed_nets.rows) \
	  || { echo "metal eco: feed nets missing from the comparison"; exit 1; }
	@! grep "	fail	" $(METAL_ECO_OWN)/metal_eco_feed_nets.rows
	@echo "metal eco: $$(wc -l < $(METAL_ECO_OWN)/metal_eco_feed_nets.rows) feed nets within $(METAL_ECO_FEED_TOLERANCE) ps of the base"

# Prove the ECO's final netlist equal to the patched RTL
# Its registers are the base synthesis's, so the proof takes that synthesis's stages as
# hints, in a folder of its own. The patched synthesis names the memories' registers
# otherwise, and with its stages 498 registers found no partner (run ME1).
METAL_ECO_EQUIV_FLOW := $(METAL_ECO_FLOW)/equiv_flow
metal-eco-equiv: metal-eco-views
	@mkdir -p $(METAL_ECO_OWN) $(METAL_ECO_EQUIV_FLOW)
	@ln -sfn $(abspath $(FLOW))/synth $(METAL_ECO_EQUIV_FLOW)/synth
	@ln -sfn $(abspath $(METAL_ECO_FLOW))/final/$(TOP).v $(METAL_ECO_EQUIV_FLOW)/placed.v
	@if $(MAKE) --no-print-directory FLOW=$(METAL_ECO_EQUIV_FLOW) DESIGN_FILE=$(METAL_ECO_DESIGN_FILE) \
	    -o $(METAL_ECO_EQUIV_FLOW)/7_detail_place.odb equiv; then status=pass; else status=fail; fi; \
	  printf 'metal_eco_equiv/final\t%s\t%s\n' $$status "ECO final netlist against the patched RTL, scan off" \
	    > $(METAL_ECO_OWN)/metal_eco_equiv.rows; \
	  test $$status = pass

# The ECO's own checks: those of the base layout that a metal-only fix can change, on the
# ECO folder, and the start and feed nets above. The read-error reset run tests base RTL
# files alone, so it stays with the base level. The proof of metal-eco-equiv had not ended
# after 540 s in run ME1, so it is no own check; the sign-off equiv check compares the
# final netlist with the resynthesized patched RTL.
METAL_ECO_OWN_CHECKS := metal_eco_start clock_report metal_eco_feed_nets check_targets_floorplan check_targets_final \
  scan_shift_sim reset_xcheck check_views bench_xstate whole_frame
metal-eco-layout-checks: metal-eco-views
	-$(METAL_ECO_MAKE) -k clock-report check-targets scan-shift reset-xcheck check-views bench-xstate
	-$(MAKE) -k metal-eco-feed-nets metal-eco-layers

# Build the base to GDS, check it against release 2.1, build the ECO, run the sign-off
# command on the ECO level and write its timing table, then the ECO's own checks, whose
# misses go into the pending list under the ECO level's name. The two halves are targets
# of their own, so that a grade's own checks can run beside the other grade's sign-off.
# METAL_ECO_SIGNOFF_RUN_ARGS passes options such as --record to the sign-off command.
METAL_ECO_SIGNOFF_RUN_ARGS ?= $(SIGNOFF_RUN_ARGS)
.PHONY: metal-eco-signoff-run metal-eco-own
metal-eco-signoff: metal-eco-signoff-run metal-eco-own
	@test "$$(cat $(METAL_ECO_FLOW)/signoff_status)" = 0 || { echo "metal eco: the sign-off command did not pass on $(METAL_ECO_LEVEL)"; exit 1; }
	@test ! -f $(METAL_ECO_FLOW)/own_status || { echo "metal eco: an own check could not run"; exit 1; }

metal-eco-signoff-run: metal-eco-source
	$(MAKE) views
	$(MAKE) metal-eco-views
	@rm -f $(METAL_ECO_FLOW)/own_status $(METAL_ECO_FLOW)/signoff_status
	$(PIN) signoff run $(METAL_ECO_CONFIG) -j $(SIGNOFF_JOBS) $(METAL_ECO_SIGNOFF_RUN_ARGS); \
	  echo $$? > $(METAL_ECO_FLOW)/signoff_status
	python3 scripts/timing_table.py build/signoff/$(METAL_ECO_LEVEL) $(METAL_ECO_OWN)/timing_table.rst \
	  || { echo "metal eco: no timing table from build/signoff/$(METAL_ECO_LEVEL)"; echo 1 > $(METAL_ECO_FLOW)/own_status; }
	@echo "metal eco: the sign-off command ended with status $$(cat $(METAL_ECO_FLOW)/signoff_status) on $(METAL_ECO_LEVEL)"

metal-eco-own: metal-eco-views
	-$(MAKE) metal-eco-layout-checks
	-$(METAL_ECO_MAKE) whole-frame
	flock $(PENDING_LOCK) scripts/update_pending --prefix $(METAL_ECO_LEVEL)/ signoff/pending $(METAL_ECO_OWN) \
	  $(METAL_ECO_OWN_CHECKS) || echo 1 > $(METAL_ECO_FLOW)/own_status
	@test ! -f $(METAL_ECO_FLOW)/own_status || { echo "metal eco: an own check could not run"; exit 1; }

# 'make signoff' of a grade runs the base level as release 2.1 did, then the ECO level on its
# layout. A derivative has no metal ECO, and its frozen check reads the 1.0 GHz base's DEF.
ifneq ($(DERIVATIVE),)
signoff: build/metal_eco/stamps/source.done $(METAL_ECO_START)/$(TOP).def
	$(MAKE) --no-print-directory level-signoff
else ifeq ($(SIGNOFF_ALL),)
signoff:
	$(MAKE) --no-print-directory level-signoff
	$(MAKE) --no-print-directory metal-eco-signoff
endif

-include eco/picture.mk

# Metal and via layers that the fix changes, against the frozen start
metal-eco-layers: $(METAL_ECO_FLOW)/reports/changed_layers.tsv
$(METAL_ECO_FLOW)/reports/changed_layers.tsv: $(METAL_ECO_FLOW)/12_final.odb $(METAL_ECO_START)/$(TOP).def eco/changed_layers.py
	python3 eco/changed_layers.py $(METAL_ECO_START)/$(TOP).def $(METAL_ECO_FLOW)/final/$(TOP).def $@

# Constraints of the ECO level on its synthesized netlist, taken through the base flow's
# floorplan, scan and placement stages in a folder of its own
# The synthesized netlist has no scan chains, so the SDC's two exceptions on the scan
# outputs match no path in it, and the early check failed on them there (CI run of
# commit 6da3fc9). The placed netlist has the chains, as the base level's early check does.
METAL_ECO_EARLY_FLOW := $(METAL_ECO_FLOW)/early
metal-eco-early: $(METAL_ECO_SYNTH)
	$(MAKE) --no-print-directory place FLOW=$(METAL_ECO_EARLY_FLOW) SYNTH_NETLIST=$(abspath $(METAL_ECO_SYNTH)) \
	  -o $(abspath $(METAL_ECO_SYNTH))
	$(PIN) signoff run $(METAL_ECO_CONFIG) --early $(METAL_ECO_EARLY_FLOW)/placed.def -j $(SIGNOFF_JOBS) \
	  $(if $(CHECK_OUT),--out $(CHECK_OUT))

# Worst setup at SS and hold at FF through each spare of the fix, one session for each corner
metal-eco-new-paths: $(METAL_ECO_FLOW)/12_final.odb
	$(call run_layout_script_in,$(METAL_ECO_FLOW),eco/new_paths.tcl,ARGS="ss $(abspath $(METAL_ECO_FLOW))/reports/new_paths_ss.tsv")
	$(call run_layout_script_in,$(METAL_ECO_FLOW),eco/new_paths.tcl,ARGS="ff $(abspath $(METAL_ECO_FLOW))/reports/new_paths_ff.tsv")
