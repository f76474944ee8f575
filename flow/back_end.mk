# Back-end stages, hand-off views and sign-off

include tools/back_end.mk

FINAL := $(FLOW)/final
OWN := $(FLOW)/own
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BACK_END := flow/back_end.tcl tools/back_end.tcl constraints/shift.sdc
SCHEDULE := $(shell sed -n 's/^set skew_schedule_file //p' $(GRADE_SETTINGS) flow/settings.tcl | head -1)

.PHONY: cts repair route eco final views check-views clock-report feed-nets path-classes placed-path-classes check-targets global-route-check region-density port-distances port-paths \
  scan-shift reset-xcheck bench-xstate gate-rates whole-frame layout-checks own-checks level-signoff signoff

# clock tree, timing repair, routing, routed repair and fill
$(eval $(call layout_stage,8_cts,$(FLOW)/7_detail_place.odb $(BACK_END) $(SCHEDULE)))
$(eval $(call layout_stage,9_repair,$(FLOW)/8_cts.odb $(BACK_END)))
$(eval $(call layout_stage,10_route,$(FLOW)/9_repair.odb $(BACK_END)))
$(eval $(call layout_stage,11_eco,$(FLOW)/10_route.odb $(BACK_END) $(SCHEDULE)))
$(eval $(call layout_stage,12_final,$(FLOW)/11_eco.odb $(BACK_END)))

cts: $(FLOW)/8_cts.odb
repair: $(FLOW)/9_repair.odb
route: $(FLOW)/10_route.odb
eco: $(FLOW)/11_eco.odb
final: $(FLOW)/12_final.odb

# views written by the final stage
FINAL_STAGE_VIEWS := $(addprefix $(FINAL)/$(TOP),.def .v .lef _func.sdc _shift.sdc _ss.spef _ff.spef)

$(FINAL_STAGE_VIEWS): $(FLOW)/12_final.odb
	@test -s $@ || { echo "views: the final stage wrote no $@"; exit 1; }

# timing view of each corner, each from a session of its own
$(FINAL)/$(TOP)_%.lib: $(FLOW)/12_final.odb $(FINAL)/$(TOP)_%.spef flow/12_liberty.tcl constraints/func.sdc
	$(call run_layout_corner,12_liberty,$*)

# layout merged with the cells' own layouts
VT_TAGS := R L SL
MERGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MERGE_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL)/$(TOP).gds: $(FLOW)/12_final.odb $(FINAL)/$(TOP).def flow/merge_gds.py
	@echo "views: merging the GDS"
	@$(PIN) klayout -zz -r flow/merge_gds.py -rd def_path=$(FINAL)/$(TOP).def -rd gds_path=$@ \
	  -rd tech_path=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_paths=$(MERGE_LEFS)" \
	  -rd "cell_gds_paths=$(MERGE_GDS)" -rd "allow_empty=fakeregfile_.*" \
	  > $(FLOW)/logs/merge_gds.out 2>&1 || { tail -20 $(FLOW)/logs/merge_gds.out; exit 1; }
	@grep "^merge: wrote" $(FLOW)/logs/merge_gds.out

HANDOFF_VIEWS := $(FINAL_STAGE_VIEWS) $(FINAL)/$(TOP).gds $(FINAL)/$(TOP)_ss.lib $(FINAL)/$(TOP)_ff.lib

views: $(HANDOFF_VIEWS)
	@echo "views: $(words $(HANDOFF_VIEWS)) files in $(FINAL)"

# hand-off views against the final layout and each other
check-views: views
	@mkdir -p $(OWN)
	$(PIN) python3 scripts/check_views.py $(FINAL) $(TOP) $(OWN)/check_views.rows $(DESIGN_FILE)

# the project's own checks on the final layout
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell

OWN_CHECKS := clock_report feed_nets check_targets_floorplan check_targets_final scan_shift_sim reset_xcheck \
  check_views bench_xstate whole_frame read_error_reset

clock-report: $(FLOW)/12_final.odb
	@mkdir -p $(OWN)
	$(call run_layout_script,scripts/clock_report.tcl,ARGS="12_final $(abspath $(OWN))/clock_report.rows")

# feed nets of the macro clock gates against their loads' arrival before the gates, as the
# clock-tree stage measured them
feed-nets: $(FLOW)/8_cts.odb
	@mkdir -p $(OWN)
	@test -s $(FLOW)/reports/feed_nets.rows || { echo "feed nets: the clock-tree stage wrote no rows"; exit 1; }
	@cp $(FLOW)/reports/feed_nets.rows $(OWN)/feed_nets.rows
	@! grep -q "	fail	" $(OWN)/feed_nets.rows || { grep "	fail	" $(OWN)/feed_nets.rows; exit 1; }
	@echo "feed nets: $$(wc -l < $(OWN)/feed_nets.rows) feed nets within the tolerance"

# worst slack of each path class of the skew schedule, one session for each corner
path-classes: $(FLOW)/12_final.odb
	@mkdir -p $(OWN)
	$(call run_layout_script,scripts/path_classes.tcl,ARGS="12_final ss $(abspath $(OWN))/path_classes_ss.rows")
	$(call run_layout_script,scripts/path_classes.tcl,ARGS="12_final ff $(abspath $(OWN))/path_classes_ff.rows")
	cat $(OWN)/path_classes_ss.rows $(OWN)/path_classes_ff.rows > $(OWN)/path_classes.rows

# the same classes on the placed layout, with estimated wires and ideal clocks
placed-path-classes: $(FLOW)/7_detail_place.odb
	@mkdir -p $(OWN)
	$(call run_layout_script,scripts/path_classes.tcl,ARGS="7_detail_place ss $(abspath $(OWN))/placed_path_classes_ss.rows")
	$(call run_layout_script,scripts/path_classes.tcl,ARGS="7_detail_place ff $(abspath $(OWN))/placed_path_classes_ff.rows")

# global route of the repaired placement, its congestion map and timing, to judge a
# floorplan before detailed routing
ROUTE_CHECK := $(FLOW)/route_check
CONGESTION_PICTURE ?= $(ROUTE_CHECK)/congestion.png
global-route-check: $(FLOW)/9_repair.odb
	@rm -rf $(ROUTE_CHECK) && mkdir -p $(ROUTE_CHECK)
	( $(call run_layout_script,scripts/global_route_check.tcl,ARGS="9_repair $(abspath $(ROUTE_CHECK))") ) \
	  > $(ROUTE_CHECK)/route.log 2>&1 || { tail -20 $(ROUTE_CHECK)/route.log; exit 1; }
	@sed -n '/GRT-0096/,/^Total/p' $(ROUTE_CHECK)/route.log
	@grep -E "GRT-9010|GRT-9011|GRT-0018|^(func|shift)_" $(ROUTE_CHECK)/route.log
	python3 scripts/congestion_map.py $(ROUTE_CHECK) $(shell sed -n 's/^set route_adjustment //p' flow/settings.tcl) \
	  $(CONGESTION_PICTURE) "$(LEVEL) global route"

# density of the floorplan's regions at detailed placement and routed, and the pin positions and
# the distances that the port budgets see (runs/compact_floorplan.rst)
region-density: $(FLOW)/12_final.odb
	@mkdir -p $(OWN)
	$(call run_layout_script,scripts/region_density.tcl,ARGS="7_detail_place $(abspath $(OWN))/region_density_placed.tsv")
	$(call run_layout_script,scripts/region_density.tcl,ARGS="12_final $(abspath $(OWN))/region_density_routed.tsv")

port-distances: $(FLOW)/12_final.odb
	@mkdir -p $(OWN)
	$(call run_layout_script,scripts/port_distances.tcl,ARGS="$(abspath $(OWN))/port_distances.tsv")

# worst path of each port group at SS and FF, its stages and its register's neighbours, with
# PORT_PATH_PAIRS naming more path ends to time, such as a register of another layout's path
PORT_PATH_PAIRS ?=
port-paths: $(FLOW)/12_final.odb
	@mkdir -p $(OWN)
	$(call run_layout_script,scripts/port_paths.tcl,ARGS="$(abspath $(OWN))/port_paths ss $(PORT_PATH_PAIRS)")
	$(call run_layout_script,scripts/port_paths.tcl,ARGS="$(abspath $(OWN))/port_paths_ff ff")

check-targets: $(FLOW)/12_final.odb
	@mkdir -p $(OWN)
	$(call run_layout_script,scripts/check_targets.tcl,ARGS="2_floorplan $(abspath $(OWN))/check_targets_floorplan.rows")
	$(call run_layout_script,scripts/check_targets.tcl,ARGS="12_final $(abspath $(OWN))/check_targets_final.rows")

scan-shift: $(FLOW)/12_final.odb
	scripts/scan_shift_sim $(FINAL)/$(TOP).v $(CELL_MODELS) $(OWN)/scan_shift $(abspath $(OWN))/scan_shift_sim.rows
	$(call run_simulation,$(OWN)/scan_shift,scan_shift_tb)

reset-xcheck: $(FLOW)/12_final.odb
	scripts/reset_xcheck $(FINAL)/$(TOP).v $(CELL_MODELS) $(OWN)/reset_xcheck $(abspath $(OWN))/reset_xcheck.rows
	$(call run_simulation,$(OWN)/reset_xcheck,reset_xcheck_tb)

# every bench run in four states at the grade's clk_core period, with a monitor on unknown outputs
# XSTATE_RTL names another RTL folder, such as a copy with a planted fault.
XSTATE_RTL ?= rtl
bench-xstate:
	$(PIN) scripts/bench_xstate prepare $(OWN)/bench_xstate $(DESIGN_FILE) $(CELL_MODELS) --rtl $(XSTATE_RTL)
	$(call run_xstate_lines,$(OWN)/bench_xstate)
	scripts/bench_xstate collect $(OWN)/bench_xstate $(OWN)/bench_xstate.rows
	@! grep -q "	fail	" $(OWN)/bench_xstate.rows

# one whole 3840x2160 frame of the workload scene at the grade's clk_core period, every pixel
# against the model, and the status packet's pixels and active cycles of that frame
# WHOLE_FRAME_RTL names another RTL folder, such as a copy with a planted fault.
# The clock gates use the bench's models of their two cells, because the kit's models hold the run at
# the simulator's slow pace (runs/whole_frame_speed.rst). WHOLE_FRAME_CELLS may name the kit's folder.
WHOLE_FRAME_RTL ?= rtl
WHOLE_FRAME_CELLS ?= bench/clock_gate_cells.v
whole-frame:
	@rm -f $(OWN)/whole_frame.rows
	$(PIN) scripts/whole_frame prepare $(OWN)/whole_frame $(DESIGN_FILE) $(WHOLE_FRAME_CELLS) --rtl $(WHOLE_FRAME_RTL)
	$(call run_whole_frame,$(OWN)/whole_frame)
	scripts/whole_frame collect $(OWN)/whole_frame $(OWN)/whole_frame.rows
	@! grep -q "	fail	" $(OWN)/whole_frame.rows

# load-enable rates of the clock gates and of the registers left ungated, in the workload run
# at the grade's clk_core period
# GATE_RATES_RTL names another RTL folder, such as a copy with a gate held open, and
# GATE_RATES_OUT another output folder for it.
GATE_RATES_RTL ?= rtl
GATE_RATES_OUT ?= $(OWN)/gate_rates
gate-rates:
	$(PIN) scripts/gate_rates prepare $(GATE_RATES_OUT) $(DESIGN_FILE) $(CELL_MODELS) --rtl $(GATE_RATES_RTL)
	$(call run_gate_rates,$(GATE_RATES_OUT))
	scripts/gate_rates collect $(GATE_RATES_OUT) $(GATE_RATES_OUT).rows
	@! grep -q "	fail	" $(GATE_RATES_OUT).rows

# a directed four-state run of the read error counts across a fabric reset, on the RTL of
# axi_read and status, in four states of the reset sequence (doc/verification.rst)
# READ_ERROR_RESET_RTL and READ_ERROR_RESET_BENCH name other folders, such as a copy with a planted fault.
READ_ERROR_RESET_RTL ?= rtl
READ_ERROR_RESET_BENCH ?= bench
READ_ERROR_RESET_FILES := $(addprefix $(READ_ERROR_RESET_RTL)/,echizen_pip_pkg.sv sync_2ff.sv clock_gate.sv axi_read.sv status.sv) \
  $(READ_ERROR_RESET_BENCH)/read_error_reset_tb.sv
read-error-reset:
	@rm -rf $(OWN)/read_error_reset $(OWN)/read_error_reset.rows && mkdir -p $(OWN)/read_error_reset
	@printf '%s\n' $(abspath $(READ_ERROR_RESET_FILES)) "-v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
	  > $(OWN)/read_error_reset/files.f
	-$(call run_simulation,$(OWN)/read_error_reset,read_error_reset_tb)
	@if grep -q "^read error reset: PASS" $(OWN)/read_error_reset/sim.log; then \
	  printf 'read_error_reset/packets\tpass\t%s\n' "3 of 3 packets count as the interface gives" > $(OWN)/read_error_reset.rows; \
	else \
	  printf 'read_error_reset/packets\tfail\t%s\n' "$$(grep '^read error reset' $(OWN)/read_error_reset/sim.log | tail -n 1)" \
	    > $(OWN)/read_error_reset.rows; \
	  echo "read error reset: FAIL, see $(OWN)/read_error_reset/sim.log"; exit 1; \
	fi

layout-checks: clock-report feed-nets check-targets scan-shift reset-xcheck check-views bench-xstate read-error-reset
own-checks: layout-checks whole-frame

# Rebuild from an empty flow folder to GDS, run the sign-off command and write its timing
# table by mode and corner beside the own checks' rows, then the own checks, whose misses
# replace their earlier rows in the pending list, and the path-class table. The sign-off
# command's folder is emptied by its next run, so the table is kept in the build folder.
# SIGNOFF_RUN_ARGS passes options such as --record to the sign-off command, and
# SIGNOFF_JOBS its core count. SIGNOFF_CLEAN= keeps a layout that the caller has just built
# from an empty folder, as 'make signoff' of every level does.
# The whole-frame run needs no layout and takes one to two minutes, so it starts first and
# runs beside the layout and the sign-off command on one more core.
# Levels built side by side share the pending list, so its updates take a lock in turn.
SIGNOFF_RUN_ARGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_CLEAN ?= 1
PENDING_LOCK := build/pending.lock
level-signoff:
	$(if $(SIGNOFF_CLEAN),$(MAKE) clean-flow)
	@mkdir -p $(OWN)
	@rm -f $(OWN)/whole_frame.exit $(FLOW)/signoff_status $(FLOW)/own_status
	@echo "signoff: the whole-frame run goes on beside the rest, its output in $(OWN)/whole_frame.out"
	@( $(MAKE) --no-print-directory whole-frame > $(OWN)/whole_frame.out 2>&1; echo $$? > $(OWN)/whole_frame.exit ) < /dev/null > /dev/null 2>&1 &
	$(MAKE) views
	$(PIN) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_ARGS); echo $$? > $(FLOW)/signoff_status
	python3 scripts/timing_table.py build/signoff/$(LEVEL) $(OWN)/timing_table.rst \
	  || { echo "signoff: no timing table from build/signoff/$(LEVEL)"; echo 1 > $(FLOW)/own_status; }
	-$(MAKE) -k layout-checks
	@echo "signoff: waiting for the whole-frame run"
	@while test ! -f $(OWN)/whole_frame.exit; do sleep 20; done
	@tail -n 5 $(OWN)/whole_frame.out
	flock $(PENDING_LOCK) scripts/update_pending $(if $(filter-out $(TOP),$(LEVEL)),--prefix $(LEVEL)/) signoff/pending \
	  $(OWN) $(OWN_CHECKS) || echo 1 > $(FLOW)/own_status
	$(MAKE) path-classes
	@test "$$(cat $(FLOW)/signoff_status)" = 0 || { echo "signoff: the sign-off command did not pass on $(LEVEL)"; exit 1; }
	@test ! -f $(FLOW)/own_status || { echo "signoff: an own check could not run"; exit 1; }

# 'make signoff' of one grade or of the derivative signs off that level. The derivative's
# frozen check reads the pin order of the 1.0 GHz level's final DEF, which its sign-off builds
# first if it is missing.
PIN_ORDER_DEF := $(call grade_flow,1000)/final/$(TOP).def
ifneq ($(DERIVATIVE),)
signoff: $(PIN_ORDER_DEF)
	$(MAKE) --no-print-directory level-signoff
$(PIN_ORDER_DEF): FORCE
	$(MAKE) --no-print-directory DERIVATIVE= GRADE=1000 FLOW=$(call grade_flow,1000) $@
else ifeq ($(SIGNOFF_ALL),)
signoff:
	$(MAKE) --no-print-directory level-signoff
endif
