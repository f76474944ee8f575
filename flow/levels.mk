# Sign-off of every level

# Three chains run side by side, each on cores of its own: the 1.0 GHz base then its ECO,
# the 1.2 GHz base then its ECO, and the derivative. The derivative's layout starts at once,
# and its sign-off waits for the 1.0 GHz base DEF, whose pin order its frozen check keeps.
# Each node leaves its output and exit status in build/levels, so a failed level stops no
# other, and the summary gives one line a level.
LEVELS_OUT := build/levels
LEVEL_THREADS := 4

# Free space and memory for five levels side by side. One level's whole run left 9.5 GB in its
# folders in release 2.3 (run R1), and the faults check's copies of the project come and go
# during the run, so the floor allows 12 GB a level. Each chain is given 8 GB of memory.
SIGNOFF_FREE_GB ?= 60
SIGNOFF_MEMORY_GB ?= 24

# Split the cores: two fifths to each grade chain and the rest to the derivative, which runs
# one level instead of two.
LEVEL_GRADE_CORES := $(shell echo $$(( $(NPROC) * 2 / 5 )))
level_range = $(shell seq -s, $(1) $$(( $(2) - 1 )))
LEVEL_CORES_1000 := $(call level_range,0,$(LEVEL_GRADE_CORES))
LEVEL_CORES_1200 := $(call level_range,$(LEVEL_GRADE_CORES),$$(( 2 * $(LEVEL_GRADE_CORES) )))
LEVEL_CORES_COMPACT := $(call level_range,$$(( 2 * $(LEVEL_GRADE_CORES) )),$(NPROC))

LEVEL_START := build/metal_eco_start/1000/$(TOP).def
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

$(eval $(call level_node,base_1000,metal-eco-start GRADE=1000 FLOW=$(call grade_flow,1000),$(LEVEL_CORES_1000)))
$(eval $(call level_node,$(TOP),level-signoff GRADE=1000 FLOW=$(call grade_flow,1000),$(LEVEL_CORES_1000),base_1000))
$(eval $(call level_node,$(TOP)_metal_eco,metal-eco-signoff GRADE=1000 FLOW=$(call grade_flow,1000),$(LEVEL_CORES_1000),$(TOP)))
$(eval $(call level_node,$(TOP)_1200,level-signoff GRADE=1200 FLOW=$(call grade_flow,1200),$(LEVEL_CORES_1200)))
$(eval $(call level_node,$(TOP)_1200_metal_eco,metal-eco-signoff GRADE=1200 FLOW=$(call grade_flow,1200),$(LEVEL_CORES_1200),$(TOP)_1200))
$(eval $(call level_node,layout_compact,views DERIVATIVE=compact FLOW=$(call derivative_flow,compact),$(LEVEL_CORES_COMPACT)))
$(eval $(call level_node,$(TOP)_compact,signoff DERIVATIVE=compact FLOW=$(call derivative_flow,compact) -o $(LEVEL_START),$(LEVEL_CORES_COMPACT),layout_compact base_1000))

# level, node, flow folder, own folder and own checks of each level, for the summary
LEVEL_OWN_CHECKS := $(subst $(space),$(comma),$(OWN_CHECKS))
LEVEL_ECO_OWN_CHECKS := $(subst $(space),$(comma),$(METAL_ECO_OWN_CHECKS))
LEVEL_TABLE := \
  $(TOP):build/flow:build/flow/own:$(LEVEL_OWN_CHECKS) \
  $(TOP)_metal_eco:build/flow/metal_eco:build/flow/metal_eco/own:$(LEVEL_ECO_OWN_CHECKS) \
  $(TOP)_1200:build/flow_1200:build/flow_1200/own:$(LEVEL_OWN_CHECKS) \
  $(TOP)_1200_metal_eco:build/flow_1200/metal_eco:build/flow_1200/metal_eco/own:$(LEVEL_ECO_OWN_CHECKS) \
  $(TOP)_compact:build/flow_compact:build/flow_compact/own:$(LEVEL_OWN_CHECKS)

# Check free space and memory, empty every level's folders, make the patched copy that the
# ECO levels and the derivative read, run the chains and sum up
ifneq ($(SIGNOFF_ALL),)
signoff:
	@mkdir -p build
	@free=$$(df -BG --output=avail build/ | tail -n 1 | tr -dc 0-9); \
	  echo "signoff: $$free GB free, $(SIGNOFF_FREE_GB) GB needed"; \
	  test $$free -ge $(SIGNOFF_FREE_GB) || { echo "signoff: too little free space for every level"; exit 1; }
	@memory=$$(awk '/^MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo); \
	  echo "signoff: $$memory GB of memory available, $(SIGNOFF_MEMORY_GB) GB needed"; \
	  test $$memory -ge $(SIGNOFF_MEMORY_GB) || { echo "signoff: too little memory for every level"; exit 1; }
	rm -rf build/flow build/flow_1200 build/flow_compact build/metal_eco build/metal_eco_start $(LEVELS_OUT) \
	  $(addprefix build/signoff/,$(TOP) $(TOP)_metal_eco $(TOP)_1200 $(TOP)_1200_metal_eco $(TOP)_compact)
	@mkdir -p $(LEVELS_OUT)
	$(MAKE) --no-print-directory metal-eco-source
	@echo "signoff: cores $(LEVEL_CORES_1000) for 1.0 GHz, $(LEVEL_CORES_1200) for 1.2 GHz, $(LEVEL_CORES_COMPACT) for the derivative"
	-$(MAKE) --no-print-directory -k -j $(words $(LEVEL_NODES)) $(foreach node,$(LEVEL_NODES),$(LEVELS_OUT)/$(node).exit)
	python3 scripts/level_summary.py $(LEVELS_OUT) signoff/pending runs/final_def.sha256 $(LEVEL_TABLE)
endif
