# Engine top flow: synthesis, floorplan and placement

TOP_ROOT ?= $(CURDIR)
include $(TOP_ROOT)/tools/tools.mk
include $(TOP_ROOT)/flow/content.mk

TOP_BUILD ?= $(TOP_ROOT)/build/evt_top
TOP_VT := L R
TOP_RTL_FILES ?= $(filter-out $(TOP_ROOT)/rtl/evt_tile%,$(wildcard $(TOP_ROOT)/rtl/*.v))
TOP_SDC := $(TOP_ROOT)/constraints/evt_top.sdc
TOP_SCRIPTS := $(TOP_ROOT)/flow/evt_top
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx*_* DLLx*_*

# Macros: the tile from its own flow's views, the SRAMs from the kit
TOP_TILE_VIEWS ?= $(TOP_ROOT)/build/evt_tile/views
TOP_SRAM_MASTERS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
TOP_MACRO_LIBS := $(foreach master,$(TOP_SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib) \
    $(TOP_TILE_VIEWS)/evt_tile_slow.lib
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach master,$(TOP_SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef) $(TOP_TILE_VIEWS)/evt_tile.lef

TOP_SYNTH_DIR := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH_DIR)/evt_top.v
TOP_ORFS_HOME := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS_HOME)/results/asap7/evt_top/base
TOP_STAGE ?= 3_place

# The tile's clk pin is hung on the top's tree ahead of the port registers
# by the tile's own insertion at the slow corner, as its view reports it
TOP_TILE_INSERTION = $(shell sed -n 's/^tile_views: clk insertion at SS, mean over the registers \([0-9.]*\) ps$$/\1/p' \
    $(TOP_TILE_VIEWS)/slow.log 2>/dev/null)

TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(TOP_SCRIPTS)/config.mk WORK_HOME=$(TOP_ORFS_HOME) SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
    TILE_VIEWS=$(TOP_TILE_VIEWS) DONT_USE_CELLS="$(TOP_DONT_USE)" TILE_CLOCK_INSERTION=$(TOP_TILE_INSERTION) \
    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-timing top-check-floorplan \
        top-early top-picture

# Synthesize the top with the tiles and SRAMs as black boxes, and count its own cells.
# The tile's views give only its pins here, so newer views need no new netlist.
top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): $(call content_stamp,top_synth,$(TOP_RTL_FILES) $(TOP_SDC) $(SYNTH_SCRIPT) \
    $(TOP_SCRIPTS)/cell_count.tcl $(TOP_SCRIPTS)/slice_cells.tcl) | $(TOP_MACRO_LIBS)
	@mkdir -p $(TOP_SYNTH_DIR)
	@printf '%s\n' $(TOP_RTL_FILES) > $(TOP_SYNTH_DIR)/files.f
	@echo "top: synthesis, tiles and SRAMs from their Liberty"
	SYNTH_FILE_LIST=$(TOP_SYNTH_DIR)/files.f SYNTH_TOP=evt_top SYNTH_VT="$(TOP_VT)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_OUTPUT=$@.tmp SYNTH_REPORTS=$(TOP_SYNTH_DIR)/reports SYNTH_STAGES=$(TOP_SYNTH_DIR)/stages \
	$(SYNTH_RUN) > $(TOP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1; }
	@echo "top: counting the top's own cells"
	COUNT_LEFS="$(TOP_LEFS)" COUNT_NETLIST=$@.tmp COUNT_REPORT=$(TOP_SYNTH_DIR)/reports/own_cells.txt \
	$(PNR_BATCH) $(TOP_SCRIPTS)/cell_count.tcl > $(TOP_SYNTH_DIR)/cell_count.log 2>&1 \
	    || { tail -20 $(TOP_SYNTH_DIR)/cell_count.log; exit 1; }
	@cat $(TOP_SYNTH_DIR)/reports/own_cells.txt
	@mv $@.tmp $@

# Copy the netlist into the flow, then floorplan and place. A new netlist,
# constraints or floorplan and placement script starts the layout afresh.
TOP_PLACE_FILES := $(addprefix $(TOP_SCRIPTS)/,dimensions.tcl macro_place.tcl pdn.tcl bumps.tcl pins.tcl \
    slice_cells.tcl grt_layers.tcl) $(TOP_ROOT)/flow/scripts/scan_swap.tcl
TOP_GP_FILES := $(addprefix $(TOP_SCRIPTS)/,place.mk port_regions.tcl place_repair.tcl)
define top_stage
	@mkdir -p $(TOP_RESULTS)
	@if [ $(call content_stamp,top_netlist_$(notdir $(TOP_BUILD)),$(TOP_NETLIST)) -nt $(TOP_RESULTS)/1_synth.odb ] || \
	    [ $(call content_stamp,top_layout,$(TOP_SDC) $(TOP_PLACE_FILES)) -nt $(TOP_RESULTS)/1_synth.odb ]; then \
	    echo "top: new netlist, constraints or layout settings, starting the layout afresh"; rm -f $(TOP_RESULTS)/[1-9]_*; fi
	cmp -s $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v || cp -p $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cmp -s $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc || cp -p $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) $(1)
	@for stage in $(2); do \
	    echo "top: writing $$stage.def"; \
	    ODB=$(TOP_RESULTS)/$$stage.odb DEF=$(TOP_RESULTS)/$$stage.def \
	    $(PNR_BATCH) $(TOP_ROOT)/flow/scripts/write_def.tcl > $(TOP_RESULTS)/$$stage.def.log 2>&1 || exit 1; \
	done
endef

top-floorplan: $(TOP_NETLIST)
	$(call top_stage,floorplan,2_floorplan)

top-place: $(TOP_NETLIST)
	$(call top_restart,3_1_place_gp_skip_io,$(TOP_GP_FILES))
	$(call top_stage,place,2_floorplan 3_3_place_gp 3_4_place_resized 3_place)

# Run a stage again, and so every stage after it, when the content of a file
# that it reads has changed since its database: $(call top_restart,stage,files)
define top_restart
	@stamp=$(call content_stamp,top_$(1),$(2)); \
	if [ -f $(TOP_RESULTS)/$(1).odb ] && [ $$stamp -nt $(TOP_RESULTS)/$(1).odb ]; then \
	    echo "top: the files of $(1) changed, running it again"; rm -f $(TOP_RESULTS)/$(1).odb; \
	fi
endef

# Clock tree, routing and the final database, each stage saved as a database and a DEF
TOP_CONFIG := $(TOP_SCRIPTS)/config.mk
TOP_CTS_FILES := $(TOP_CONFIG) $(wildcard $(addprefix $(TOP_SCRIPTS)/,cts_*.tcl clock_*.tcl scan_stitch.tcl wire_rc.tcl))
TOP_ROUTE_FILES := $(TOP_SCRIPTS)/route.mk $(wildcard $(TOP_SCRIPTS)/route_*.tcl)
TOP_FINAL_FILES := $(TOP_SCRIPTS)/layer_rc.tcl
TOP_LOGS := $(TOP_ORFS_HOME)/logs/asap7/evt_top/base
top-cts:
	$(call top_restart,3_1_place_gp_skip_io,$(TOP_GP_FILES))
	$(call top_restart,4_1_cts,$(TOP_CTS_FILES))
	$(call top_stage,cts,4_cts)

top-grt:
	$(call top_restart,3_1_place_gp_skip_io,$(TOP_GP_FILES))
	$(call top_restart,4_1_cts,$(TOP_CTS_FILES))
	$(call top_restart,5_1_grt,$(TOP_ROUTE_FILES))
	$(call top_stage,grt,4_cts 5_1_grt)

top-route:
	$(call top_restart,3_1_place_gp_skip_io,$(TOP_GP_FILES))
	$(call top_restart,4_1_cts,$(TOP_CTS_FILES))
	$(call top_restart,5_1_grt,$(TOP_ROUTE_FILES))
	$(call top_stage,route,4_cts 5_1_grt 5_route)

top-final:
	$(call top_restart,3_1_place_gp_skip_io,$(TOP_GP_FILES))
	$(call top_restart,4_1_cts,$(TOP_CTS_FILES))
	$(call top_restart,5_1_grt,$(TOP_ROUTE_FILES))
	@stamp=$(call content_stamp,top_6_report,$(TOP_FINAL_FILES)); \
	if [ -f $(TOP_RESULTS)/6_final.odb ] && [ $$stamp -nt $(TOP_RESULTS)/6_final.odb ]; then \
	    echo "top: the files of the final report changed, running it again"; rm -f $(TOP_LOGS)/6_report.log; \
	fi
	$(call top_stage,finish,4_cts 5_1_grt 5_route)

# Report placed setup timing at the slow corner in the functional mode, with ideal clocks
TOP_TIMING := $(TOP_BUILD)/timing
top-timing:
	PLATFORM_DIR=$(PLATFORM_DIR) TIMING_VT="$(TOP_VT)" TIMING_MACRO_LIBS="$(TOP_MACRO_LIBS)" SIGNOFF_MODE=func \
	TIMING_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb TIMING_SDC=$(TOP_SDC) TIMING_REPORTS=$(TOP_TIMING) \
	$(PNR_BATCH) $(TOP_SCRIPTS)/timing.tcl > $(TOP_BUILD)/timing.log 2>&1 || { tail -20 $(TOP_BUILD)/timing.log; exit 1; }
	@grep "^top_timing:" $(TOP_BUILD)/timing.log

# Hold the placed top to its floorplan
top-check-floorplan:
	CHECK_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb $(PNR_BATCH) $(TOP_SCRIPTS)/check_layout.tcl \
	    > $(TOP_BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|  spine|[0-9]+ passed)" $(TOP_BUILD)/check_floorplan.log; exit $$status

# Judge the constraints on the synthesized netlist
top-early: $(TOP_NETLIST)
	cd $(TOP_ROOT) && signoff run signoff/evt_top.toml --early $< --out build/signoff_early_top -j $(THREADS)

# Picture of the placed top, without its supply wiring
top-picture:
	LEF_FILES="$(TOP_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/$(TOP_STAGE).def PICTURE_PNG=$(TOP_BUILD)/evt_top_$(TOP_STAGE).png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(TOP_SCRIPTS)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
	@echo "top: wrote $(TOP_BUILD)/evt_top_$(TOP_STAGE).png"
