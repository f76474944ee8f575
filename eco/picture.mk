# Metal ECO picture

METAL_ECO_PICTURE ?= runs/$(if $(filter 1000,$(GRADE)),metal_eco,metal_eco_$(GRADE)).png
METAL_ECO_ZOOM ?= $(METAL_ECO_PICTURE:.png=_zoom.png)
METAL_ECO_DEF := $(METAL_ECO_FLOW)/final/$(TOP).def
METAL_ECO_SPARES_USED := $(METAL_ECO_FLOW)/reports/spares_used.tsv
METAL_ECO_TOUCHED_NETS := $(METAL_ECO_FLOW)/reports/touched_nets.txt

.PHONY: metal-eco-picture

# Draw the spare groups, the spares used and the rerouted nets on the final layout
# The script needs the GUI for its highlights and rulers, so it runs offscreen with -gui.
metal-eco-picture: $(METAL_ECO_PICTURE)
$(METAL_ECO_PICTURE): $(METAL_ECO_DEF) $(METAL_ECO_SPARES_USED) $(METAL_ECO_TOUCHED_NETS) \
  scripts/metal_eco_picture.tcl
	@mkdir -p $(dir $@) $(dir $(METAL_ECO_ZOOM))
	@rm -f $@ $(METAL_ECO_ZOOM)
	@echo "metal eco picture: $(METAL_ECO_DEF)"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(METAL_ECO_DEF)) \
	  PICTURE_SPARES=$(abspath $(METAL_ECO_SPARES_USED)) PICTURE_NETS=$(abspath $(METAL_ECO_TOUCHED_NETS)) \
	  PICTURE_PNG=$(abspath $@) PICTURE_ZOOM_PNG=$(abspath $(METAL_ECO_ZOOM)) \
	  PICTURE_TITLE="$(TOP) at $(GRADE) MHz, metal ECO" \
	  $(PIN) openroad -gui -no_splash -exit $(CURDIR)/scripts/metal_eco_picture.tcl 2>&1 \
	  | grep -v "^\[INFO ODB\|XDG_RUNTIME_DIR\|propagateSizeHints"; \
	  status=$${PIPESTATUS[0]}; test $$status -eq 0 || rm -f $@ $(METAL_ECO_ZOOM); exit $$status
