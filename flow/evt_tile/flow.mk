# Evaluator tile flow: synthesis, placement, clock tree, routing and views

TILE_ROOT ?= $(CURDIR)
include $(TILE_ROOT)/tools/tools.mk
include $(TILE_ROOT)/flow/content.mk

MUL_WIDTH ?= 32
TILE_BUILD ?= $(TILE_ROOT)/build/evt_tile/mw$(MUL_WIDTH)
TILE_VT := L R
TILE_RTL_FILES ?= $(wildcard $(TILE_ROOT)/rtl/evt_tile*.v) \
    $(addprefix $(TILE_ROOT)/rtl/,evt_ring_segment.v evt_clock_gate.v evt_sync.v evt_reset_sync.v)
TILE_SDC := $(TILE_ROOT)/constraints/evt_tile.sdc
TILE_WEST_MODULES ?= evt_tile_multiply evt_tile_shift
TILE_SCRIPTS := $(TILE_ROOT)/flow/scripts
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx*_* DLLx*_*

TILE_SYNTH_DIR := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH_DIR)/evt_tile.v
TILE_ORFS_HOME := $(TILE_BUILD)/orfs
TILE_RESULTS := $(TILE_ORFS_HOME)/results/asap7/evt_tile/base
TILE_REPORTS := $(TILE_ORFS_HOME)/reports/asap7/evt_tile/base
TILE_OUTLINE := $(TILE_BUILD)/outline.mk
# CI checks the globally placed stage, the trial the detailed placement
TILE_STAGE ?= 3_place
TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(TILE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

ifneq ($(filter tile-floorplan tile-place-ci tile-place tile-cts tile-grt tile-route tile-final,$(MAKECMDGOALS)),)
-include $(TILE_OUTLINE)
endif

TILE_FLOW = $(ORFS) DESIGN_CONFIG=$(TILE_ROOT)/flow/evt_tile/config.mk TILE_ROOT=$(TILE_ROOT) TILE_BUILD=$(TILE_BUILD) \
    WORK_HOME=$(TILE_ORFS_HOME) SYNTH_NETLIST_FILES=$(TILE_NETLIST) \
    DIE_AREA="$(DIE_AREA)" CORE_AREA="$(CORE_AREA)" DONT_USE_CELLS="$(TILE_DONT_USE)" \
    -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

.PHONY: tile-synth tile-constraints tile-constraints-fails tile-floorplan tile-place-ci tile-place \
        tile-check-floorplan tile-check-floorplan-fails tile-timing tile-equiv tile-views tile-early \
        tile-cts tile-grt tile-route tile-final tile-views-final tile-picture

# Synthesize the tile RTL
tile-synth: $(TILE_NETLIST)
TILE_SYNTH_STAMP = $(call content_stamp,tile_synth_mw$(MUL_WIDTH),$(TILE_RTL_FILES) $(TILE_SDC) $(SYNTH_SCRIPT))
$(TILE_NETLIST): $(TILE_SYNTH_STAMP)
	@mkdir -p $(TILE_SYNTH_DIR)
	@printf '%s\n' $(TILE_RTL_FILES) > $(TILE_SYNTH_DIR)/files.f
	@echo "tile: synthesis at MUL_WIDTH $(MUL_WIDTH)"
	SYNTH_FILE_LIST=$(TILE_SYNTH_DIR)/files.f SYNTH_TOP=evt_tile SYNTH_PARAMETERS="MUL_WIDTH=$(MUL_WIDTH)" \
	SYNTH_VT="$(TILE_VT)" SYNTH_KEEP_MODULES="$(TILE_WEST_MODULES)" SYNTH_SDC=$(TILE_SDC) SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(TILE_SYNTH_DIR)/reports \
	SYNTH_STAGES=$(TILE_SYNTH_DIR)/stages $(SYNTH_RUN) > $(TILE_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(TILE_SYNTH_DIR)/synth.log; exit 1; }
	@grep -m1 -A0 "cells" $(TILE_SYNTH_DIR)/reports/synth_cells.txt

# Check the constraints against the netlist in every mode
tile-constraints: $(TILE_NETLIST)
	@for mode in flow func shift; do \
	    echo "tile: constraints in mode $$mode"; \
	    PLATFORM_DIR=$(PLATFORM_DIR) TILE_VT="$(TILE_VT)" DESIGN_NAME=evt_tile SIGNOFF_MODE=$$mode \
	    CHECK_DESIGN=$(TILE_NETLIST) CHECK_SDC=$(TILE_SDC) CHECK_REPORT=$(TILE_SYNTH_DIR)/check_setup_$$mode.rpt \
	    $(PNR_BATCH) $(TILE_SCRIPTS)/tile_constraints.tcl > $(TILE_SYNTH_DIR)/constraints_$$mode.log 2>&1 \
	        || { tail -20 $(TILE_SYNTH_DIR)/constraints_$$mode.log; exit 1; }; \
	done

# Keep the 2:1 outline that the first synthesis gave at 54% starting
# utilization, since the top's floorplan and the pin table are built on it
TILE_DIE_WIDTH := 61.02
$(TILE_OUTLINE): $(TILE_NETLIST) $(TILE_SCRIPTS)/tile_outline.tcl
	OUTLINE_LEFS="$(TILE_LEFS)" OUTLINE_NETLIST=$(TILE_NETLIST) DESIGN_NAME=evt_tile OUTLINE_UTILIZATION=54 OUTLINE_DIE_WIDTH=$(TILE_DIE_WIDTH) \
	OUTLINE_MARGIN=1.08 OUTLINE_OUTPUT=$@ $(PNR_BATCH) $(TILE_SCRIPTS)/tile_outline.tcl > $(TILE_BUILD)/outline.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/outline.log; exit 1; }
	@grep outline: $(TILE_BUILD)/outline.log

# Copy the netlist into the flow, then floorplan and place
define tile_stage
	@mkdir -p $(TILE_RESULTS)
	@if [ $(TILE_NETLIST) -nt $(TILE_RESULTS)/1_synth.odb ] || [ $(call content_stamp,tile_sdc,$(TILE_SDC)) -nt $(TILE_RESULTS)/1_synth.odb ]; then \
	    echo "tile: new netlist or constraints, starting the layout afresh"; rm -f $(TILE_RESULTS)/[1-9]_*; fi
	cp -p $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp -p $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) $(1)
	@for stage in $(2); do \
	    echo "tile: writing $$stage.def"; \
	    ODB=$(TILE_RESULTS)/$$stage.odb DEF=$(TILE_RESULTS)/$$stage.def \
	    $(PNR_BATCH) $(TILE_SCRIPTS)/write_def.tcl > $(TILE_RESULTS)/$$stage.def.log 2>&1 || exit 1; \
	done
endef

tile-floorplan: tile-constraints $(TILE_OUTLINE)
	$(call tile_stage,floorplan,2_floorplan)

tile-place-ci: tile-constraints $(TILE_OUTLINE)
	$(call tile_stage,3_3_place_gp,2_floorplan 3_3_place_gp)

tile-place: tile-constraints $(TILE_OUTLINE)
	$(call tile_stage,place,2_floorplan 3_3_place_gp 3_place)

# Run a stage again, and so every stage after it, when the content of a file
# that it reads has changed since its database: $(call tile_restart,stage,files)
define tile_restart
	@stamp=$(call content_stamp,tile_$(1),$(2)); \
	if [ -f $(TILE_RESULTS)/$(1).odb ] && [ $$stamp -nt $(TILE_RESULTS)/$(1).odb ]; then \
	    echo "tile: the files of $(1) changed, running it again"; rm -f $(TILE_RESULTS)/$(1).odb; \
	fi
endef

# Clock tree, routing and the final database, each stage saved as a database and a DEF
TILE_CONFIG := $(TILE_ROOT)/flow/evt_tile/config.mk
TILE_CTS_FILES := $(TILE_CONFIG) $(TILE_SCRIPTS)/tile_cts_post.tcl $(TILE_SCRIPTS)/tile_layer_rc.tcl
tile-cts:
	$(call tile_restart,4_1_cts,$(TILE_CTS_FILES))
	$(call tile_stage,cts,4_cts)

tile-grt:
	$(call tile_restart,4_1_cts,$(TILE_CTS_FILES))
	$(call tile_restart,5_1_grt,$(TILE_CONFIG))
	$(call tile_stage,grt,4_cts 5_1_grt)

tile-route:
	$(call tile_restart,4_1_cts,$(TILE_CTS_FILES))
	$(call tile_restart,5_1_grt,$(TILE_CONFIG))
	$(call tile_stage,route,4_cts 5_1_grt 5_route)

tile-final:
	$(call tile_restart,4_1_cts,$(TILE_CTS_FILES))
	$(call tile_restart,5_1_grt,$(TILE_CONFIG))
	$(call tile_stage,finish,4_cts 5_1_grt 5_route)
	@grep -h "^tile_cts:" $(TILE_ORFS_HOME)/logs/asap7/evt_tile/base/4_1_cts.log

# Report placed setup timing at the slow corner in the functional mode
tile-timing:
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_VT="$(TILE_VT)" SIGNOFF_MODE=func TIMING_ODB=$(TILE_RESULTS)/$(TILE_STAGE).odb \
	TIMING_SDC=$(TILE_SDC) TIMING_REPORTS=$(TILE_BUILD)/timing $(PNR_BATCH) $(TILE_SCRIPTS)/tile_timing.tcl \
	    > $(TILE_BUILD)/timing.log 2>&1 || { tail -20 $(TILE_BUILD)/timing.log; exit 1; }
	@grep "^tile_timing:" $(TILE_BUILD)/timing.log

# Prove the placed netlist equal to the RTL, scan_en held low and scan outputs removed
TILE_EQUIV := $(TILE_BUILD)/equiv
TILE_EQUIV_LIBS := $(foreach vt,$(TILE_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))
tile-equiv: $(TILE_RESULTS)/$(TILE_STAGE).odb
	@rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in
	@echo "tile: equivalence reference and placed netlist"
	$(call equiv_reference,evt_tile,MUL_WIDTH=$(MUL_WIDTH),$(TILE_EQUIV_LIBS),$(TILE_EQUIV)/in/reference.v,$(TILE_RTL_FILES)) \
	    > $(TILE_EQUIV)/reference.log 2>&1 || { tail -20 $(TILE_EQUIV)/reference.log; exit 1; }
	EQUIV_ODB=$< EQUIV_NETLIST=$(TILE_EQUIV)/in/netlist.v $(PNR_BATCH) $(TILE_SCRIPTS)/write_equiv_netlist.tcl \
	    > $(TILE_EQUIV)/netlist.log 2>&1 || { tail -20 $(TILE_EQUIV)/netlist.log; exit 1; }
	cp -r $(TILE_SYNTH_DIR)/stages $(TILE_EQUIV)/in/stages
	$(call equiv_job,evt_tile,$(TILE_EQUIV_LIBS),$(TILE_EQUIV)/job.yaml)
	@echo "tile: equivalence check"
	$(call equiv_run,$(TILE_EQUIV),job.yaml) > $(TILE_EQUIV)/run.log 2>&1 || { tail -20 $(TILE_EQUIV)/run.log; exit 1; }
	@tail -3 $(TILE_EQUIV)/run.log

# Hold the placed tile to the floorplan and scan targets, and its LEF to the
# hand-off's pin table
TILE_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) TILE_VT="$(TILE_VT)" CHECK_CONFIG=$(TILE_ROOT)/flow/evt_tile/config.mk \
    CHECK_PIN_ORDER=$(TILE_ROOT)/flow/evt_tile/pin_order.txt CHECK_PIN_TABLE=$(TILE_ROOT)/flow/views/evt_tile_pins.csv \
    $(PNR_BATCH) $(TILE_ROOT)/scripts/check_floorplan.tcl
TILE_CHECK_LEF := $(TILE_BUILD)/check/evt_tile.lef
define tile_check_abstract
	@mkdir -p $(dir $(TILE_CHECK_LEF))
	VIEW_ODB=$(TILE_RESULTS)/$(TILE_STAGE).odb VIEW_LEF=$(TILE_CHECK_LEF) $(PNR_BATCH) $(TILE_ROOT)/flow/views/abstract.tcl \
	    > $(TILE_BUILD)/check/abstract.log 2>&1 || { tail -20 $(TILE_BUILD)/check/abstract.log; exit 1; }
endef
tile-check-floorplan:
	$(tile_check_abstract)
	CHECK_DEF=$(TILE_RESULTS)/$(TILE_STAGE).def CHECK_LEF=$(TILE_CHECK_LEF) $(TILE_CHECK) > $(TILE_BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL|check_floorplan)" $(TILE_BUILD)/check_floorplan.log; exit $$status

# The check must fail on a placed tile with one pin moved off the edge, and
# on one whose LEF moves a pin along the edge that the pin table does not
TILE_CASE := $(TILE_BUILD)/cases/floorplan_pin_moved
TILE_TABLE_CASE := $(TILE_BUILD)/cases/pin_table_stale
tile-check-floorplan-fails:
	@mkdir -p $(TILE_CASE) $(TILE_TABLE_CASE)
	$(tile_check_abstract)
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_VT="$(TILE_VT)" CASE_INPUT=$(TILE_RESULTS)/$(TILE_STAGE).def CASE_OUTPUT=$(TILE_CASE)/3_place.def \
	    $(PNR_BATCH) $(TILE_ROOT)/tests/cases/floorplan_pin_moved/edit.tcl > $(TILE_CASE)/edit.log 2>&1 \
	    || { tail -20 $(TILE_CASE)/edit.log; exit 1; }
	@if CHECK_DEF=$(TILE_CASE)/3_place.def CHECK_LEF=$(TILE_CHECK_LEF) $(TILE_CHECK) > $(TILE_CASE)/check.log 2>&1; then \
	    echo "tile: check_floorplan passed a tile with a moved pin"; exit 1; fi
	@grep -E "^FAIL" $(TILE_CASE)/check.log
	@echo "tile: check_floorplan fails on the moved pin, as expected"
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_VT="$(TILE_VT)" CASE_INPUT=$(TILE_RESULTS)/$(TILE_STAGE).def \
	    CASE_OUTPUT=$(TILE_TABLE_CASE)/3_place.def CASE_LEF=$(TILE_TABLE_CASE)/evt_tile.lef \
	    $(PNR_BATCH) $(TILE_ROOT)/tests/cases/pin_table_stale/edit.tcl > $(TILE_TABLE_CASE)/edit.log 2>&1 \
	    || { tail -20 $(TILE_TABLE_CASE)/edit.log; exit 1; }
	@if CHECK_DEF=$(TILE_TABLE_CASE)/3_place.def CHECK_LEF=$(TILE_TABLE_CASE)/evt_tile.lef $(TILE_CHECK) \
	    > $(TILE_TABLE_CASE)/check.log 2>&1; then echo "tile: check_floorplan passed a LEF that the pin table does not match"; exit 1; fi
	@grep -E "^FAIL" $(TILE_TABLE_CASE)/check.log
	@grep -q "disagrees with the LEF" $(TILE_TABLE_CASE)/check.log \
	    || { echo "tile: check_floorplan failed the stale pin table for another reason"; exit 1; }
	@echo "tile: check_floorplan fails on the pin table that the LEF no longer matches, as expected"

# Abstract and timing views of the placed tile, one session a corner
TILE_VIEWS := $(TILE_ROOT)/build/evt_tile/views
TILE_VIEW = PLATFORM_DIR=$(PLATFORM_DIR) TILE_VT="$(TILE_VT)" VIEW_ODB=$(TILE_RESULTS)/$(TILE_STAGE).odb VIEW_SDC=$(TILE_SDC) \
    $(PNR_BATCH) $(TILE_SCRIPTS)/tile_views.tcl
tile-views: $(TILE_RESULTS)/$(TILE_STAGE).odb
	@mkdir -p $(TILE_VIEWS)
	VIEW_CORNER=SS VIEW_LIBRARY=evt_tile_slow VIEW_LIB=$(TILE_VIEWS)/evt_tile_slow.lib VIEW_LEF=$(TILE_VIEWS)/evt_tile.lef \
	    $(TILE_VIEW) > $(TILE_VIEWS)/slow.log 2>&1 || { tail -20 $(TILE_VIEWS)/slow.log; exit 1; }
	VIEW_CORNER=FF VIEW_LIBRARY=evt_tile_fast VIEW_LIB=$(TILE_VIEWS)/evt_tile_fast.lib \
	    $(TILE_VIEW) > $(TILE_VIEWS)/fast.log 2>&1 || { tail -20 $(TILE_VIEWS)/fast.log; exit 1; }
	VIEW_CORNER=TT VIEW_LIBRARY=evt_tile_typ VIEW_LIB=$(TILE_VIEWS)/evt_tile_typ.lib \
	    $(TILE_VIEW) > $(TILE_VIEWS)/typ.log 2>&1 || { tail -20 $(TILE_VIEWS)/typ.log; exit 1; }
	@grep -h "^tile_views" $(TILE_VIEWS)/slow.log $(TILE_VIEWS)/fast.log $(TILE_VIEWS)/typ.log

# Abstract, timing views and GDS of the final tile, one session a corner, on
# the extracted wires
TILE_VIEW_FINAL = PLATFORM_DIR=$(PLATFORM_DIR) TILE_VT="$(TILE_VT)" VIEW_ODB=$(TILE_RESULTS)/6_final.odb \
    VIEW_SPEF=$(TILE_RESULTS)/6_final.spef VIEW_SDC=$(TILE_SDC) $(PNR_BATCH) $(TILE_SCRIPTS)/tile_views.tcl
tile-views-final: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.gds
	@mkdir -p $(TILE_VIEWS)
	VIEW_CORNER=SS VIEW_LIBRARY=evt_tile_slow VIEW_LIB=$(TILE_VIEWS)/evt_tile_slow.lib VIEW_LEF=$(TILE_VIEWS)/evt_tile.lef \
	    $(TILE_VIEW_FINAL) > $(TILE_VIEWS)/slow.log 2>&1 || { tail -20 $(TILE_VIEWS)/slow.log; exit 1; }
	VIEW_CORNER=FF VIEW_LIBRARY=evt_tile_fast VIEW_LIB=$(TILE_VIEWS)/evt_tile_fast.lib \
	    $(TILE_VIEW_FINAL) > $(TILE_VIEWS)/fast.log 2>&1 || { tail -20 $(TILE_VIEWS)/fast.log; exit 1; }
	VIEW_CORNER=TT VIEW_LIBRARY=evt_tile_typ VIEW_LIB=$(TILE_VIEWS)/evt_tile_typ.lib \
	    $(TILE_VIEW_FINAL) > $(TILE_VIEWS)/typ.log 2>&1 || { tail -20 $(TILE_VIEWS)/typ.log; exit 1; }
	cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/evt_tile.gds
	@grep -h "^tile_views" $(TILE_VIEWS)/slow.log $(TILE_VIEWS)/fast.log $(TILE_VIEWS)/typ.log

# Picture of the final tile
TILE_PICTURE_TOOL ?= openroad -exit -no_splash
tile-picture: $(TILE_RESULTS)/6_final.def
	@mkdir -p $(TILE_VIEWS)
	PICTURE_LEFS="$(TILE_LEFS)" PICTURE_DEF=$< PICTURE_RESOLUTION=0.1 PICTURE_PNG=$(TILE_VIEWS)/evt_tile.png \
	    QT_QPA_PLATFORM=offscreen $(TILE_PICTURE_TOOL) $(TILE_SCRIPTS)/tile_picture.tcl > $(TILE_VIEWS)/picture.log 2>&1 \
	    || { tail -20 $(TILE_VIEWS)/picture.log; exit 1; }
	@grep "^tile_picture:" $(TILE_VIEWS)/picture.log

# Every synchronizer's first stage must shift into its own second stage in
# the stitched chains, stitching them again must keep them so, and the stitch
# must stop the flow when first stages are not followed
# through their gates, which leaves every synchronizer unlinked
TILE_STITCH_CASE := $(TILE_BUILD)/cases/stitch_stage_split
TILE_RESTITCH = PLATFORM_DIR=$(PLATFORM_DIR) TILE_FLOW_SCRIPTS=$(TILE_SCRIPTS) CASE_ODB=$(TILE_RESULTS)/$(TILE_STAGE).odb \
    $(PNR_BATCH) $(TILE_ROOT)/tests/cases/stitch_stage_split/restitch.tcl
.PHONY: tile-stitch-check tile-stitch-check-fails
tile-stitch-check: $(TILE_RESULTS)/$(TILE_STAGE).odb
	@mkdir -p $(TILE_STITCH_CASE)
	PLATFORM_DIR=$(PLATFORM_DIR) CASE_ODB=$< $(PNR_BATCH) $(TILE_ROOT)/tests/cases/stitch_stage_split/chains.tcl \
	    > $(TILE_STITCH_CASE)/chains.log 2>&1; status=$$?; grep -E "^(ok|FAIL|chains)" $(TILE_STITCH_CASE)/chains.log; \
	    [ $$status -eq 0 ] || { tail -3 $(TILE_STITCH_CASE)/chains.log; exit 1; }
	CASE_STAGE_DEPTH=8 $(TILE_RESTITCH) > $(TILE_STITCH_CASE)/restitch.log 2>&1 \
	    || { tail -5 $(TILE_STITCH_CASE)/restitch.log; echo "tile: stitching the stitched tile again split a synchronizer"; exit 1; }
	@grep -E "^tile_scan_stitch: [0-9]+ synchronizer" $(TILE_STITCH_CASE)/restitch.log
	@echo "tile: stitching again keeps every synchronizer's stages together"

tile-stitch-check-fails: $(TILE_RESULTS)/$(TILE_STAGE).odb
	@mkdir -p $(TILE_STITCH_CASE)
	@if CASE_STAGE_DEPTH=0 $(TILE_RESTITCH) > $(TILE_STITCH_CASE)/no_gate.log 2>&1; then \
	    echo "tile: the stitch went on with no first stage followed through its gates"; exit 1; fi
	@grep -m 1 "is not linked to its second stage" $(TILE_STITCH_CASE)/no_gate.log \
	    || { tail -5 $(TILE_STITCH_CASE)/no_gate.log; echo "tile: the stitch stopped, but not on an unlinked stage"; exit 1; }
	@echo "tile: the stitch stops on an unlinked synchronizer, as expected"

# Judge the constraints and taps of the globally placed tile
tile-early: $(TILE_RESULTS)/3_3_place_gp.def
	cd $(TILE_ROOT) && signoff run signoff/evt_tile.toml --early $< --out build/signoff_early_tile -j $(THREADS)

# The constraint check must fail on an exception that names a missing port
tile-constraints-fails: $(TILE_NETLIST)
	@mkdir -p $(TILE_BUILD)/cases/constraints_unmatched
	@if PLATFORM_DIR=$(PLATFORM_DIR) TILE_VT="$(TILE_VT)" DESIGN_NAME=evt_tile SIGNOFF_MODE=func CHECK_DESIGN=$(TILE_NETLIST) \
	    CHECK_SDC=$(TILE_ROOT)/tests/cases/constraints_unmatched/evt_tile.sdc \
	    CHECK_REPORT=$(TILE_BUILD)/cases/constraints_unmatched/check_setup.rpt \
	    $(PNR_BATCH) $(TILE_SCRIPTS)/tile_constraints.tcl > $(TILE_BUILD)/cases/constraints_unmatched/check.log 2>&1; then \
	    echo "tile: the constraint check passed an exception on a missing port"; exit 1; fi
	@grep "matches nothing" $(TILE_BUILD)/cases/constraints_unmatched/check.log
	@echo "tile: the constraint check fails on the missing port, as expected"
