# Release 2.2 metal-only fix

METAL_ECO_SRC := build/metal_eco/src
METAL_ECO_PATCHES := $(sort $(wildcard eco/*.patch))
METAL_ECO_COPIED := rtl tb model bench
METAL_ECO_COPIED_FILES := $(sort $(shell find $(METAL_ECO_COPIED) -type f))

.PHONY: metal-eco-source metal-eco-bench metal-eco-early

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
	signoff run $(METAL_ECO_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out build/signoff_ci/$(METAL_ECO_LEVEL)
