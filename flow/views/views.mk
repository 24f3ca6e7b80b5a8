# Hand-off views of both levels from their final routed databases

ifndef TOP_RESULTS
$(error flow/views/views.mk needs the variables of both flows: include flow/evt_tile/flow.mk and flow/evt_top/flow.mk first)
endif

PYTHON ?= python3
VIEWS_BUILD ?= $(TILE_ROOT)/build/views
VIEWS_SCRIPTS := $(TILE_ROOT)/flow/views
VIEWS_TILE := $(VIEWS_BUILD)/evt_tile
VIEWS_TOP := $(VIEWS_BUILD)/evt_top
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

# Cell Liberty of one corner: $(call view_cell_libs,corner,flavors). The
# kit's later SIMPLE library of the fast corner repeats cells of the first.
view_cell_libs = $(filter-out %_250407.lib.gz,$(foreach vt,$(2),\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_2*.lib*)))

# Run one view session, and leave no file behind when it fails:
# $(call view_session,settings,script,log)
define view_session
	@mkdir -p $(@D)
	@echo "views: $(notdir $@)"
	@$(1) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_BATCH) $(2) > $(3) 2>&1 \
	    || { rm -f $@; grep -v STA-1212 $(3) | tail -20; exit 1; }
endef

# Copy one file of the flow's results
define view_copy
	@mkdir -p $(@D)
	@echo "views: $(notdir $@) from $<"
	@cp $< $@.tmp && mv $@.tmp $@
endef

TILE_FINAL := $(TILE_RESULTS)/6_final
TILE_VIEW_FILES := $(addprefix $(VIEWS_TILE)/evt_tile,.gds .lef _pins.csv .v _power.v \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

TOP_FINAL := $(TOP_RESULTS)/6_final
TOP_VIEW_FILES := $(addprefix $(VIEWS_TOP)/evt_top,.gds .lef .v _power.v \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

.PHONY: views tile-pin-table
.SECONDARY: $(TILE_VIEW_FILES) $(TOP_VIEW_FILES)

# Build every view, then list them. Make keeps going past a view that fails,
# so that the list names every view that could not be written.
views:
	@mkdir -p $(VIEWS_BUILD)
	-$(MAKE) --no-print-directory -s -k $(TILE_VIEW_FILES) $(TOP_VIEW_FILES)
	@missing=0; \
	for file in $(TILE_VIEW_FILES) $(TOP_VIEW_FILES); do \
	    if [ -s $$file ]; then printf 'views: %12d  %s\n' $$(stat -c %s $$file) $${file#$(TILE_ROOT)/}; \
	    else echo "views: FAIL $${file#$(TILE_ROOT)/} was not written"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -gt 0 ]; then echo "views: $$missing views missing"; exit 1; fi
	@echo "views: every view of both levels written"

# Tile: layout, netlist and wires as the flow wrote them
$(VIEWS_TILE)/evt_tile.gds: $(TILE_FINAL).gds
	$(view_copy)

$(VIEWS_TILE)/evt_tile.v: $(TILE_FINAL).v
	$(view_copy)

$(VIEWS_TILE)/evt_tile_%.spef: $(TILE_FINAL).spef
	$(view_copy)

# Tile abstract and supply netlist, in one session
$(VIEWS_TILE)/evt_tile.lef: $(TILE_FINAL).odb $(VIEWS_SCRIPTS)/abstract.tcl
	$(call view_session,VIEW_ODB=$< VIEW_LEF=$@ VIEW_POWER_NETLIST=$(VIEWS_TILE)/evt_tile_power.v,\
	    $(VIEWS_SCRIPTS)/abstract.tcl,$(VIEWS_TILE)/abstract.log)

$(VIEWS_TILE)/evt_tile_power.v: $(VIEWS_TILE)/evt_tile.lef
	@test -s $@ || { echo "views: $@ missing after the abstract session"; exit 1; }

# Tile pin table from the abstract, which must equal the committed table
TILE_PIN_TABLE := $(VIEWS_SCRIPTS)/evt_tile_pins.csv
TILE_PINS = PIN_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef PIN_LEF=$(VIEWS_TILE)/evt_tile.lef
$(VIEWS_TILE)/evt_tile_pins.csv: $(VIEWS_TILE)/evt_tile.lef $(VIEWS_SCRIPTS)/tile_pins.tcl $(TILE_PIN_TABLE)
	$(call view_session,$(TILE_PINS) PIN_TABLE=$@,$(VIEWS_SCRIPTS)/tile_pins.tcl,$(VIEWS_TILE)/pins.log)
	@cmp -s $@ $(TILE_PIN_TABLE) || { rm -f $@; \
	    echo "views: FAIL the tile's LEF disagrees with $(notdir $(TILE_PIN_TABLE)): run make tile-pin-table"; exit 1; }

# Write the committed pin table from the final tile's abstract
tile-pin-table: $(VIEWS_TILE)/evt_tile.lef
	$(TILE_PINS) PIN_TABLE=$(TILE_PIN_TABLE) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_BATCH) $(VIEWS_SCRIPTS)/tile_pins.tcl \
	    > $(VIEWS_TILE)/pins.log 2>&1 || { tail -20 $(VIEWS_TILE)/pins.log; exit 1; }
	@grep "^tile_pins:" $(VIEWS_TILE)/pins.log

# Tile timing views, by the tile's own view script, one session a corner
$(VIEWS_TILE)/evt_tile_%.lib: $(TILE_FINAL).odb $(TILE_FINAL).spef $(TILE_SDC) $(TILE_SCRIPTS)/tile_views.tcl
	$(call view_session,VIEW_CORNER=$* VIEW_LIBRARY=evt_tile_$* VIEW_LIB=$@ TILE_VT="$(TILE_VT)" \
	    VIEW_ODB=$(TILE_FINAL).odb VIEW_SPEF=$(TILE_FINAL).spef VIEW_SDC=$(TILE_SDC),\
	    $(TILE_SCRIPTS)/tile_views.tcl,$(VIEWS_TILE)/liberty_$*.log)

# Tile constraints of each mode, timed at the slow corner
$(VIEWS_TILE)/evt_tile_%.sdc: $(TILE_FINAL).odb $(TILE_FINAL).spef $(TILE_SDC) $(VIEWS_SCRIPTS)/constraints.tcl
	$(call view_session,SIGNOFF_MODE=$* VIEW_LIBS="$(call view_cell_libs,SS,$(TILE_VT))" \
	    VIEW_ODB=$(TILE_FINAL).odb VIEW_SPEF=$(TILE_FINAL).spef VIEW_SDC=$(TILE_SDC) VIEW_SDC_OUT=$@,\
	    $(VIEWS_SCRIPTS)/constraints.tcl,$(VIEWS_TILE)/constraints_$*.log)

# Top: layout with the tile's GDS merged by the flow, which must be the
# tile's final layout, then netlist and wires
$(VIEWS_TOP)/evt_top.gds: $(TOP_FINAL).gds $(VIEWS_TILE)/evt_tile.gds $(VIEWS_SCRIPTS)/gds_check.py
	@mkdir -p $(@D)
	@echo "views: checking the tiles in $<"
	@$(PYTHON) $(VIEWS_SCRIPTS)/gds_check.py $< evt_top evt_tile 8 $(VIEWS_TILE)/evt_tile.gds > $(VIEWS_TOP)/gds_check.log 2>&1; \
	    status=$$?; grep "^views:" $(VIEWS_TOP)/gds_check.log || tail -20 $(VIEWS_TOP)/gds_check.log; \
	    if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
	$(view_copy)

$(VIEWS_TOP)/evt_top.v: $(TOP_FINAL).v
	$(view_copy)

$(VIEWS_TOP)/evt_top_%.spef: $(TOP_FINAL).spef
	$(view_copy)

# Top abstract and supply netlist
$(VIEWS_TOP)/evt_top.lef: $(TOP_FINAL).odb $(VIEWS_SCRIPTS)/abstract.tcl
	$(call view_session,VIEW_ODB=$< VIEW_LEF=$@ VIEW_POWER_NETLIST=$(VIEWS_TOP)/evt_top_power.v,\
	    $(VIEWS_SCRIPTS)/abstract.tcl,$(VIEWS_TOP)/abstract.log)

$(VIEWS_TOP)/evt_top_power.v: $(VIEWS_TOP)/evt_top.lef
	@test -s $@ || { echo "views: $@ missing after the abstract session"; exit 1; }

# Top timing views on the tile's own views of the same corner, one session a
# corner. The SRAMs have one typical view, read at every corner.
TOP_VIEW_MACRO_LIBS := $(foreach master,$(TOP_SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
$(VIEWS_TOP)/evt_top_%.lib: $(VIEWS_TILE)/evt_tile_%.lib $(TOP_FINAL).odb $(TOP_FINAL).spef $(TOP_SDC) \
    $(VIEWS_SCRIPTS)/timing.tcl
	$(call view_session,VIEW_CORNER=$* VIEW_LIBRARY=evt_top_$* VIEW_LIB=$@ \
	    VIEW_LIBS="$(call view_cell_libs,$*,$(TOP_VT)) $(TOP_VIEW_MACRO_LIBS) $<" \
	    VIEW_ODB=$(TOP_FINAL).odb VIEW_SPEF=$(TOP_FINAL).spef VIEW_SDC=$(TOP_SDC),\
	    $(VIEWS_SCRIPTS)/timing.tcl,$(VIEWS_TOP)/liberty_$*.log)

# Top constraints of each mode, timed at the slow corner
$(VIEWS_TOP)/evt_top_%.sdc: $(VIEWS_TILE)/evt_tile_SS.lib $(TOP_FINAL).odb $(TOP_FINAL).spef $(TOP_SDC) \
    $(VIEWS_SCRIPTS)/constraints.tcl
	$(call view_session,SIGNOFF_MODE=$* VIEW_LIBS="$(call view_cell_libs,SS,$(TOP_VT)) $(TOP_VIEW_MACRO_LIBS) $<" \
	    VIEW_ODB=$(TOP_FINAL).odb VIEW_SPEF=$(TOP_FINAL).spef VIEW_SDC=$(TOP_SDC) VIEW_SDC_OUT=$@,\
	    $(VIEWS_SCRIPTS)/constraints.tcl,$(VIEWS_TOP)/constraints_$*.log)
