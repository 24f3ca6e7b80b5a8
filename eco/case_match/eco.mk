# Release 1.1: case-match operations as an ECO on release 1.0's routed databases
#
# The patched RTL, model and bench live in a copy of the project under
# build/eco/case_match/src, which also holds the ECO's own build folder. Each
# level's ECO starts from the routed 1.0 database of this checkout's build,
# and the copy's layout folders then take the names of the 1.0 flow's, so
# that the views and the own checks run on them unchanged.

ECO_CASE_DIR := $(TILE_ROOT)/eco/case_match
ECO_CASE_BUILD := $(TILE_ROOT)/build/eco/case_match
ECO_CASE_COPY := $(ECO_CASE_BUILD)/src
ECO_CASE_MAKE := $(MAKE) --no-print-directory -C $(ECO_CASE_COPY)
ECO_CASE_THREADS ?= 8

.PHONY: eco-case-src eco-case-tile eco-case-top eco-case-views eco-case-layout eco-case-overflow \
        eco-case-tile-layout eco-case-top-layout eco-case-top-overflow eco-case-merge-check-fails

# Copy the project and apply the patch, then write the sign-off's design
# files, which name the copy's RTL, model and bench
eco-case-src:
	$(ECO_CASE_DIR)/copy.sh

# Tile, then the top with the tile ECO's views, each from its routed 1.0 database
eco-case-tile: eco-case-src
	$(ECO_CASE_MAKE) eco-case-tile-layout ECO_START_RESULTS=$(TILE_RESULTS) THREADS=$(ECO_CASE_THREADS)

eco-case-top: eco-case-src
	$(ECO_CASE_MAKE) eco-case-top-layout ECO_START_RESULTS=$(TOP_RESULTS) THREADS=$(ECO_CASE_THREADS)

eco-case-layout:
	$(MAKE) eco-case-tile
	$(MAKE) eco-case-top

eco-case-overflow: eco-case-src
	$(ECO_CASE_MAKE) eco-case-top-overflow ECO_START_RESULTS=$(TOP_RESULTS) THREADS=$(ECO_CASE_THREADS)

# Hand-off views of both ECO levels, the top's merged tile checked against
# the tile ECO's GDS, and that check seen to fail on the 1.0 tile
eco-case-views:
	$(ECO_CASE_MAKE) views TOP_VT="$(ECO_CASE_TOP_VT)"
	$(MAKE) eco-case-merge-check-fails

ECO_CASE_MERGE_CASE := $(ECO_CASE_BUILD)/cases/merged_tile_1_0
eco-case-merge-check-fails:
	@mkdir -p $(ECO_CASE_MERGE_CASE)
	@if $(PYTHON) $(VIEWS_SCRIPTS)/gds_check.py $(ECO_CASE_COPY)/build/views/evt_top/evt_top.gds evt_top evt_tile 8 \
	    $(TILE_RESULTS)/6_final.gds > $(ECO_CASE_MERGE_CASE)/gds_check.log 2>&1; then \
	    echo "eco: the merged-tile check passed the ECO top against the 1.0 tile"; exit 1; fi
	@grep "^views:" $(ECO_CASE_MERGE_CASE)/gds_check.log | tail -3
	@echo "eco: the merged-tile check fails on the 1.0 tile, as expected"

# The steps below run inside the copy. A level's ECO maps the change's own
# logic, adds it to the routed 1.0 database with its routes, and then the
# flow's final report and GDS merge run on the result.
ECO_START_RESULTS ?=

# Setup targets of the repair, in the flow's view at the slow corner, which
# reads the tile about 11 ps under sign-off. The tile wins back what the
# change's multiplexers cost the first stage. The top's target lies just
# over the 0.1 ps that its thinnest path, a queue's read address, had in
# release 1.0, which the flat check across the hierarchy shares.
ECO_TILE_SETUP_TARGET := 15
ECO_TOP_SETUP_TARGET := 2

# The top's repair may use super-low-threshold cells, so its finish, views
# and own checks read that flavour too
ECO_CASE_TOP_FLAVOURS := LVT RVT SLVT
ECO_CASE_TOP_VT := L R SL
ECO_DELTA_BUILD := $(TILE_ROOT)/build/eco_delta

# Map a change module: $(call eco_delta,module,output folder)
define eco_delta
	@mkdir -p $(2)
	@echo "$(ECO_CASE_DIR)/$(1).v" > $(2)/files.f
	@echo "eco: mapping $(1)"
	SYNTH_FILE_LIST=$(2)/files.f SYNTH_TOP=$(1) SYNTH_VT="L R" SYNTH_SDC=$(ECO_CASE_DIR)/$(1).sdc \
	SYNTH_OUTPUT=$(2)/$(1).v SYNTH_REPORTS=$(2)/reports SYNTH_STAGES=$(2)/stages $(SYNTH_RUN) \
	    > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	$(PYTHON) $(ECO_CASE_DIR)/delta_netlist.py $(2)/$(1).v $(2)/$(1).tcl
endef

# Add and route the change on the start database, then hand the routed
# result to the flow as its routed stage:
# $(call eco_insert,results,reports,taps,delta,layers script,layer settings)
define eco_insert
	@test -f $(ECO_START_RESULTS)/6_final.odb || { echo "eco: no routed 1.0 database in $(ECO_START_RESULTS)"; exit 1; }
	@mkdir -p $(1)
	@echo "eco: adding the change to $(ECO_START_RESULTS:$(dir $(TILE_ROOT))%=%)/6_final.odb"
	ECO_START_ODB=$(ECO_START_RESULTS)/6_final.odb ECO_TAPS=$(strip $(3)) ECO_DELTA=$(strip $(4)) ECO_LAYERS_TCL=$(strip $(5)) $(6) \
	ECO_REPORTS=$(2)/eco \
	ECO_INSERT_ODB=$(1)/eco_1_insert.odb ECO_ROUTE_ODB=$(1)/eco_2_route.odb THREADS=$(THREADS) \
	$(PNR_BATCH) $(ECO_CASE_DIR)/insert_route.tcl > $(1)/eco_2_route.log 2>&1 \
	    || { grep -E "^eco:|ERROR|Error" $(1)/eco_2_route.log | tail -20; exit 1; }
	@grep "^eco:" $(1)/eco_2_route.log
endef

# Win back setup where it fell short, by threshold swaps and then buffers,
# and hand the result to the flow as its routed stage:
# $(call eco_repair,results,reports,constraints,setup target ps,swaps,slow macro views,fast macro views,layers script,layer settings)
define eco_repair
	@echo "eco: setup repair to a target of $(4) ps"
	ECO_ROUTE_ODB=$(1)/eco_2_route.odb ECO_REPAIR_ODB=$(1)/eco_3_repair.odb ECO_REPORTS=$(2)/eco ECO_SDC=$(3) \
	ECO_SETUP_TARGET=$(4) ECO_SWAPS="$(strip $(5))" ECO_HOLD_MARGIN=10 \
	ECO_MACRO_LIBS_SLOW="$(strip $(6))" ECO_MACRO_LIBS_FAST="$(strip $(7))" ECO_LAYERS_TCL=$(strip $(8)) $(9) \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(PNR_BATCH) $(ECO_CASE_DIR)/repair.tcl > $(1)/eco_3_repair.log 2>&1 \
	    || { grep -E "^(repair|eco):|ERROR|Error" $(1)/eco_3_repair.log | tail -20; exit 1; }
	@grep -E "^(repair|eco):" $(1)/eco_3_repair.log
	cp $(1)/eco_3_repair.odb $(1)/5_route.odb
	cp $(ECO_START_RESULTS)/5_route.sdc $(1)/5_route.sdc
endef

eco-case-tile-layout: $(TILE_NETLIST)
	$(call eco_delta,evt_tile_case_delta,$(ECO_DELTA_BUILD)/evt_tile)
	$(call eco_insert,$(TILE_RESULTS),$(TILE_REPORTS),$(ECO_CASE_DIR)/tile_taps.tcl,$(ECO_DELTA_BUILD)/evt_tile/evt_tile_case_delta.tcl,\
	    $(PLATFORM_DIR)/fastroute.tcl,MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4)
	$(call eco_repair,$(TILE_RESULTS),$(TILE_REPORTS),$(TILE_SDC),$(ECO_TILE_SETUP_TARGET),R:L,,,\
	    $(PLATFORM_DIR)/fastroute.tcl,MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4)
	$(TILE_FLOW) do-finish do-gds
	@for stage in eco_1_insert eco_2_route eco_3_repair; do \
	    echo "eco: writing $$stage.def"; \
	    ODB=$(TILE_RESULTS)/$$stage.odb DEF=$(TILE_RESULTS)/$$stage.def \
	    $(PNR_BATCH) $(TILE_SCRIPTS)/write_def.tcl > $(TILE_RESULTS)/$$stage.def.log 2>&1 || exit 1; \
	done
	$(MAKE) --no-print-directory tile-views-final tile-picture

eco-case-top-layout: $(TOP_NETLIST)
	$(call eco_delta,evt_port_case_delta,$(ECO_DELTA_BUILD)/evt_top)
	$(call eco_insert,$(TOP_RESULTS),$(TOP_ORFS_HOME)/reports/asap7/evt_top/base,$(ECO_CASE_DIR)/top_taps.tcl,$(ECO_DELTA_BUILD)/evt_top/evt_port_case_delta.tcl,\
	    $(TOP_SCRIPTS)/grt_layers.tcl,MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4)
	$(call eco_repair,$(TOP_RESULTS),$(TOP_ORFS_HOME)/reports/asap7/evt_top/base,$(TOP_SDC),$(ECO_TOP_SETUP_TARGET),R:L L:SL,\
	    $(TOP_MACRO_LIBS),$(filter-out $(TOP_TILE_VIEWS)/%,$(TOP_MACRO_LIBS)) $(TOP_TILE_VIEWS)/evt_tile_fast.lib,\
	    $(TOP_SCRIPTS)/grt_layers.tcl,MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4)
	$(TOP_FLOW) ASAP7_USE_VT="$(ECO_CASE_TOP_FLAVOURS)" do-finish do-gds
	@for stage in eco_1_insert eco_2_route eco_3_repair; do \
	    echo "eco: writing $$stage.def"; \
	    ODB=$(TOP_RESULTS)/$$stage.odb DEF=$(TOP_RESULTS)/$$stage.def \
	    $(PNR_BATCH) $(TILE_ROOT)/flow/scripts/write_def.tcl > $(TOP_RESULTS)/$$stage.def.log 2>&1 || exit 1; \
	done
	$(MAKE) --no-print-directory top-picture TOP_STAGE=6_final TOP_VT="$(ECO_CASE_TOP_VT)"

# Global routing overflow of the top before and after the ECO, measured
# alike: over the die, in the spine's centre band and around the new cells
ECO_OVERFLOW := $(TOP_ORFS_HOME)/reports/asap7/evt_top/base/eco/overflow
eco-case-top-overflow:
	@mkdir -p $(ECO_OVERFLOW)
	@for stage in start eco; do \
	    odb=$$( [ $$stage = start ] && echo $(ECO_START_RESULTS)/6_final.odb || echo $(TOP_RESULTS)/6_final.odb ); \
	    echo "eco: global routing of the $$stage database"; \
	    GRT_ODB=$$odb GRT_LAYERS_TCL=$(TOP_SCRIPTS)/grt_layers.tcl GRT_REPORT=$(ECO_OVERFLOW)/$$stage.rpt \
	    GRT_CELLS=$(ECO_OVERFLOW)/$$stage.cells MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	    THREADS=$(THREADS) $(PNR_BATCH) $(ECO_CASE_DIR)/grt_overflow.tcl > $(ECO_OVERFLOW)/$$stage.log 2>&1 \
	        || { tail -20 $(ECO_OVERFLOW)/$$stage.log; exit 1; }; \
	    grep "GRT-9038" $(ECO_OVERFLOW)/$$stage.log | tail -1; \
	done
	$(PYTHON) $(ECO_CASE_DIR)/grt_overflow.py $(ECO_OVERFLOW)/start.rpt $(ECO_OVERFLOW)/eco.cells "release 1.0" \
	    | tee $(ECO_OVERFLOW)/summary.txt
	$(PYTHON) $(ECO_CASE_DIR)/grt_overflow.py $(ECO_OVERFLOW)/eco.rpt $(ECO_OVERFLOW)/eco.cells "case-match ECO" \
	    | tee -a $(ECO_OVERFLOW)/summary.txt
