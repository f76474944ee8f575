# Sign-off of every level

# The chains run side by side, each on cores of its own: the 1.0 GHz grade, the 1.2 GHz grade,
# and the derivative, whose layout starts at once and whose sign-off waits for the 1.0 GHz
# final DEF, since its frozen check keeps that DEF's pin order. Each node
# leaves its output and exit status in build/levels, so a failed level stops no other, and the
# summary gives one line a level.
LEVELS_OUT := build/levels
LEVEL_THREADS := 4

# Memory decides how many sign-off runs go side by side. In run L1 each run held about 6 GB
# and each of its jobs up to 1.5 GB; three runs with 15 jobs ran the 47 GB machine out of
# memory, and one run was killed. The build takes the most runs, at most three, whose own
# memory and one job a core fit in 80% of the machine's memory: two on that machine, where the
# derivative's sign-off then follows the 1.0 GHz level on its chain, and that chain of two runs
# takes three fifths of the cores.
LEVEL_MEMORY_GB := $(shell awk '/^MemTotal/ {print int($$2 / 1048576)}' /proc/meminfo)
LEVEL_RUNS := $(shell awk -v memory=$(LEVEL_MEMORY_GB) -v cores=$(NPROC) \
  'BEGIN {for (runs = 3; runs > 1 && runs * 6 + cores * 1.5 > 0.8 * memory; runs--); print runs}')
SIGNOFF_MEMORY_GB ?= $(shell awk -v runs=$(LEVEL_RUNS) -v cores=$(NPROC) 'BEGIN {print int(runs * 6 + cores * 1.5 + 0.999)}')

# Free space: run L1 took up to 49 GB (from 113 GB free down to 64 GB) while three runs
# copied the project for their faults, so the floor leaves 21 GB above that.
SIGNOFF_FREE_GB ?= 70

# Cores of each chain, and the nodes that the 1.2 GHz chain and the derivative's sign-off
# wait for beyond their own
level_range = $(shell seq -s, $(1) $$(( $(2) - 1 )))
ifeq ($(LEVEL_RUNS),3)
  LEVEL_GRADE_CORES := $(shell echo $$(( $(NPROC) * 2 / 5 )))
  LEVEL_CORES_1000 := $(call level_range,0,$(LEVEL_GRADE_CORES))
  LEVEL_CORES_1200 := $(call level_range,$(LEVEL_GRADE_CORES),$$(( 2 * $(LEVEL_GRADE_CORES) )))
  LEVEL_CORES_COMPACT := $(call level_range,$$(( 2 * $(LEVEL_GRADE_CORES) )),$(NPROC))
  LEVEL_CORES_COMPACT_LAYOUT := $(LEVEL_CORES_COMPACT)
  LEVEL_WAIT_1200 :=
  LEVEL_WAIT_COMPACT :=
else ifeq ($(LEVEL_RUNS),2)
  LEVEL_CORES_1000 := $(call level_range,0,$$(( $(NPROC) * 3 / 5 )))
  LEVEL_CORES_1200 := $(call level_range,$$(( $(NPROC) * 3 / 5 )),$(NPROC))
  LEVEL_CORES_COMPACT := $(LEVEL_CORES_1000)
  LEVEL_CORES_COMPACT_LAYOUT := $(LEVEL_CORES_1200)
  LEVEL_WAIT_1200 :=
  LEVEL_WAIT_COMPACT := $(TOP)
else
  LEVEL_CORES_1000 := $(call level_range,0,$(NPROC))
  LEVEL_CORES_1200 := $(LEVEL_CORES_1000)
  LEVEL_CORES_COMPACT := $(LEVEL_CORES_1000)
  LEVEL_CORES_COMPACT_LAYOUT := $(LEVEL_CORES_1000)
  LEVEL_WAIT_1200 := $(TOP)
  LEVEL_WAIT_COMPACT := $(TOP)_1200
endif

LEVEL_NODES :=

# one node: $(1) name, $(2) make arguments, $(3) cores, $(4) nodes it waits for
# -j1 keeps the node's own make serial, as a one-level 'make signoff' runs.
define level_node
LEVEL_NODES += $(1)
$(LEVELS_OUT)/$(1).exit: $(addprefix $(LEVELS_OUT)/,$(addsuffix .exit,$(4)))
	@echo "levels: $(1) starts on cores $(3), $$$$(df -BG --output=avail build/ | tail -n 1 | tr -dc 0-9) GB free"
	@$(MAKE) -j1 --no-print-directory $(2) CPUS=$(3) THREADS=$(LEVEL_THREADS) SIGNOFF_JOBS=$(words $(subst $(comma), ,$(3))) \
	  SIGNOFF_CLEAN= > $(LEVELS_OUT)/$(1).log 2>&1 < /dev/null; echo $$$$? > $$@
	@echo "levels: $(1) ended with status $$$$(cat $$@), $$$$(df -BG --output=avail build/ | tail -n 1 | tr -dc 0-9) GB free"
endef

$(eval $(call level_node,base_1000,views GRADE=1000 FLOW=$(call grade_flow,1000),$(LEVEL_CORES_1000)))
$(eval $(call level_node,$(TOP),level-signoff GRADE=1000 FLOW=$(call grade_flow,1000),$(LEVEL_CORES_1000),base_1000))
$(eval $(call level_node,$(TOP)_1200,level-signoff GRADE=1200 FLOW=$(call grade_flow,1200),$(LEVEL_CORES_1200),$(LEVEL_WAIT_1200)))
$(eval $(call level_node,layout_compact,views DERIVATIVE=compact FLOW=$(call derivative_flow,compact),$(LEVEL_CORES_COMPACT_LAYOUT)))
$(eval $(call level_node,$(TOP)_compact,signoff DERIVATIVE=compact FLOW=$(call derivative_flow,compact) -o $(PIN_ORDER_DEF),$(LEVEL_CORES_COMPACT),layout_compact base_1000 $(LEVEL_WAIT_COMPACT)))

# level, node, flow folder, own folder and own checks of each level, for the summary
LEVEL_OWN_CHECKS := $(subst $(space),$(comma),$(OWN_CHECKS))
LEVEL_TABLE := \
  $(TOP):build/flow:build/flow/own:$(LEVEL_OWN_CHECKS) \
  $(TOP)_1200:build/flow_1200:build/flow_1200/own:$(LEVEL_OWN_CHECKS) \
  $(TOP)_compact:build/flow_compact:build/flow_compact/own:$(LEVEL_OWN_CHECKS)

# Check free space and memory, empty every level's folders, run the chains and sum up
ifneq ($(SIGNOFF_ALL),)
signoff:
	@mkdir -p build
	@free=$$(df -BG --output=avail build/ | tail -n 1 | tr -dc 0-9); \
	  echo "signoff: $$free GB free, $(SIGNOFF_FREE_GB) GB needed"; \
	  test $$free -ge $(SIGNOFF_FREE_GB) || { echo "signoff: too little free space for every level"; exit 1; }
	@memory=$$(awk '/^MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo); \
	  echo "signoff: $$memory GB of memory available, $(SIGNOFF_MEMORY_GB) GB needed"; \
	  test $$memory -ge $(SIGNOFF_MEMORY_GB) || { echo "signoff: too little memory for every level"; exit 1; }
	rm -rf build/flow build/flow_1200 build/flow_compact $(LEVELS_OUT) \
	  $(addprefix build/signoff/,$(TOP) $(TOP)_1200 $(TOP)_compact)
	@mkdir -p $(LEVELS_OUT)
	@echo "signoff: $(LEVEL_RUNS) sign-off runs at a time; cores $(LEVEL_CORES_1000) for 1.0 GHz, $(LEVEL_CORES_1200) for 1.2 GHz,\
	  $(LEVEL_CORES_COMPACT_LAYOUT) for the derivative's layout and $(LEVEL_CORES_COMPACT) for its sign-off"
	-$(MAKE) --no-print-directory -k -j $(words $(LEVEL_NODES)) $(foreach node,$(LEVEL_NODES),$(LEVELS_OUT)/$(node).exit)
	python3 scripts/level_summary.py $(if $(filter --record,$(SIGNOFF_RUN_ARGS)),--record runs/signoff.csv) \
	  $(LEVELS_OUT) signoff/pending runs/final_def.sha256 $(LEVEL_TABLE)
endif
