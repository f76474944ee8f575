# Back-end tool commands

POPPY := poppy

# one layout session for one corner, flow/$(1).tcl at corner $(2)
define run_layout_corner
	@mkdir -p $(FLOW)/logs
	@echo "layout: $(1) at $(2)"
	@cd $(FLOW) && ROOT=$(CURDIR) FLOW=$(abspath $(FLOW)) VIEW_CORNER=$(2) \
	  $(PIN) $(LAYPNR) -threads $(THREADS) -no_splash -exit -log logs/$(1)_$(2).log $(CURDIR)/flow/$(1).tcl \
	  > logs/$(1)_$(2).out 2>&1 || { grep -v "ODB-0227" logs/$(1)_$(2).out | tail -40; exit 1; }
endef

# four-state simulation of a gate netlist in folder $(1), bench $(2)
# The kit's cell models run from unknown, without their specify blocks.
define run_simulation
	cd $(1) && $(PIN) $(POPPY) sim -f files.f --top $(2) --seed 1 -nospecify --threads $(THREADS) 2>&1 \
	  | tee sim.log; exit $${PIPESTATUS[0]}
endef

# four-state testbench runs of folder $(1), one line of plusargs each in runs.txt, side by side
# The monitor is a second top beside the bench, so the bench runs as it does alone. Each
# run gets one thread and a time limit, and leaves its exit status in TEST.status.
XSTATE_SECONDS ?= 900
define run_xstate_lines
	cd $(1) && sed 's/.*+test=\([^ ]*\).*/\1 &/' runs.txt | $(PIN) xargs -P $(THREADS) -L 1 sh -c \
	  'test=$$0; timeout $(XSTATE_SECONDS) $(POPPY) sim -f files.f --top echizen_pip_tb --top echizen_pip_xmonitor \
	  --timescale 1ns/1ps --seed 1 --threads 1 "$$@" > $$test.log 2>&1; status=$$?; echo $$status > $$test.status; \
	  echo "bench xstate: $$test ended with status $$status"'
endef

# the workload run of folder $(1) beside the gate-rate monitor, with the plusargs in plusargs.txt
# The monitor is a second top, as in the four-state runs. The run has a time limit and leaves
# its exit status in workload.status.
GATE_RATES_SECONDS ?= 300
define run_gate_rates
	cd $(1) && timeout $(GATE_RATES_SECONDS) $(PIN) $(POPPY) sim -f files.f --top echizen_pip_tb \
	  --top echizen_pip_gate_monitor --timescale 1ns/1ps --seed 1 --threads $(THREADS) $$(cat plusargs.txt) \
	  > workload.log 2>&1; status=$$?; echo $$status > workload.status; \
	  echo "gate rates: the simulator ended with status $$status"
endef

# the whole-frame testbench run of folder $(1), with the plusargs in plusargs.txt
# The design starts from a random two-state value, as the bench's sign-off runs do. The run
# has a time limit and leaves its exit status and seconds taken in frame.status.
# Poppy keeps a two-state part at plain pace where a cell in it has a UDP or a specify block, as
# the kit's clock-gate models do, and names the pace in its first note, which the run repeats.
WHOLE_FRAME_SECONDS ?= 900
define run_whole_frame
	cd $(1) && start=$$(date +%s); \
	  timeout $(WHOLE_FRAME_SECONDS) $(PIN) $(POPPY) sim -f files.f --top echizen_pip_tb --timescale 1ns/1ps --seed 1 \
	  --two-state=random:1 --two-state-module $(TOP) $$(cat plusargs.txt) > frame.log 2>&1; status=$$?; \
	  echo "$$status $$(( $$(date +%s) - start ))" > frame.status; \
	  grep -m 1 "^poppy: note: --two-state" frame.log; \
	  echo "whole frame: the simulator ended with status $$status after $$(( $$(date +%s) - start )) s"
endef
