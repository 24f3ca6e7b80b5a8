# Target checks on the final databases and the latency bench

ifndef TOP_RESULTS
$(error tests/targets.mk needs the top flow's variables: include flow/evt_top/flow.mk first)
endif
ifndef RESET_BUILD
$(error tests/targets.mk needs the reset check: include tests/checks.mk first)
endif

TARGETS_BUILD ?= $(TILE_ROOT)/build/targets
TARGETS_SCRIPTS := $(TILE_ROOT)/scripts/targets
TARGETS_CASES := $(TILE_ROOT)/tests/cases
TILE_FINAL := $(TILE_RESULTS)/6_final
TOP_FINAL := $(TOP_RESULTS)/6_final
TARGETS_SRAM_LIBS := $(filter-out $(TOP_TILE_VIEWS)/%,$(TOP_MACRO_LIBS))
TARGETS_SRAM_LEFS := $(foreach master,$(TOP_SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
TARGETS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: targets-tile targets-top tile-final-layout tile-final-layout-fails tile-final-vt tile-final-vt-fails \
        top-final-layout top-final-layout-fails top-final-vt top-final-vt-fails top-flat-timing \
        top-flat-timing-fails top-port-clocks top-port-clocks-fails latency-check latency-check-fails

# $(call targets_check,check,log,command,progress lines): run a check into its
# log, print its progress and keep its status
targets_check = ( $(3) > $(2) 2>&1; status=$$?; grep -E '$(4)' $(2); \
    if [ $$status -ne 0 ]; then grep -m3 -E '^(Error|ERROR)' $(2); echo "$(1): FAIL (status $$status), see $(2)"; \
    else echo "$(1): PASS"; fi; exit $$status )

# $(call targets_need,check,files): fail unless every file exists
targets_need = for file in $(2); do \
    if [ ! -f $$file ]; then echo "$(1): FAIL $$file does not exist"; exit 1; fi; done

# $(call targets_fails,check,log,expected line,what): pass only if the check failed on the expected line
targets_fails = if ! grep -qE "$(3)" $(2); then echo "$(1)-fails: FAIL the check failed, but not on $(4)"; exit 1; fi; \
    echo "$(1)-fails: PASS the check fails on $(4), as expected"

# $(call targets_all,aggregate,targets): run every target, then give one verdict
targets_all = failed=""; for target in $(2); do \
    echo "$(1): make $$target"; $(TARGETS_MAKE) $$target || failed="$$failed $$target"; done; \
    if [ -n "$$failed" ]; then echo "$(1): FAIL$$failed"; exit 1; fi; echo "$(1): PASS $(words $(2)) targets"

# Every check of each level
TARGETS_TILE := tile-final-layout tile-final-layout-fails tile-final-vt tile-final-vt-fails
TARGETS_TOP := top-flat-timing top-flat-timing-fails top-port-clocks top-port-clocks-fails \
    top-final-layout top-final-layout-fails top-final-vt top-final-vt-fails \
    latency-check latency-check-fails reset-check reset-check-fails

targets-tile:
	@$(call targets_all,targets-tile,$(TARGETS_TILE))

targets-top:
	@$(call targets_all,targets-top,$(TARGETS_TOP))

# Outline, utilization and pins of the routed tile. Utilization stays between
# the 54% start and a routable ceiling, counted without fill and decaps.
TILE_LAYOUT_BUILD := $(TARGETS_BUILD)/tile_layout
TILE_LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) TILE_VT="$(TILE_VT)" LAYOUT_PIN_ORDER=$(TILE_ROOT)/flow/evt_tile/pin_order.txt \
    LAYOUT_UTILIZATION_MIN=53 LAYOUT_UTILIZATION_MAX=75 $(PNR_BATCH) $(TARGETS_SCRIPTS)/tile_layout.tcl
TILE_LAYOUT_LINES := ^(ok|FAIL|tile_layout)

tile-final-layout:
	@$(call targets_need,tile-final-layout,$(TILE_FINAL).def)
	@mkdir -p $(TILE_LAYOUT_BUILD)
	@$(call targets_check,tile-final-layout,$(TILE_LAYOUT_BUILD)/check.log,LAYOUT_DEF=$(TILE_FINAL).def $(TILE_LAYOUT),$(TILE_LAYOUT_LINES))

# The check must fail on the routed tile with one pin moved to the north edge
TILE_LAYOUT_CASE := $(TILE_LAYOUT_BUILD)/cases/floorplan_pin_moved
tile-final-layout-fails:
	@$(call targets_need,tile-final-layout-fails,$(TILE_FINAL).def)
	@mkdir -p $(TILE_LAYOUT_CASE)
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_VT="$(TILE_VT)" CASE_INPUT=$(TILE_FINAL).def CASE_OUTPUT=$(TILE_LAYOUT_CASE)/6_final.def \
	    $(PNR_BATCH) $(TARGETS_CASES)/floorplan_pin_moved/edit.tcl > $(TILE_LAYOUT_CASE)/edit.log 2>&1 \
	    || { tail -5 $(TILE_LAYOUT_CASE)/edit.log; exit 1; }
	@if $(call targets_check,tile-final-layout,$(TILE_LAYOUT_CASE)/check.log,LAYOUT_DEF=$(TILE_LAYOUT_CASE)/6_final.def \
	    $(TILE_LAYOUT),$(TILE_LAYOUT_LINES)); then echo "tile-final-layout-fails: FAIL the check passed a moved pin"; exit 1; fi
	@$(call targets_fails,tile-final-layout,$(TILE_LAYOUT_CASE)/check.log,^FAIL: op_data\[0\] is not on the east edge,the moved pin)

# Threshold mix of the routed tile
VT_FINAL_BUILD := $(TARGETS_BUILD)/vt
VT_CHECK = $(TCLSH) $(TILE_ROOT)/scripts/check_vt_share.tcl -limit $(VT_SLVT_LIMIT)

tile-final-vt:
	@$(call targets_need,tile-final-vt,$(TILE_FINAL).def)
	@mkdir -p $(VT_FINAL_BUILD)
	@$(call targets_check,tile-final-vt,$(VT_FINAL_BUILD)/tile.log,$(VT_CHECK) $(TILE_FINAL).def,.)

# Both threshold checks must fail on their level's DEF with every RVT cell renamed to SLVT
tile-final-vt-fails top-final-vt-fails: %-final-vt-fails:
	@$(call targets_need,$*-final-vt-fails,$(if $(filter tile,$*),$(TILE_FINAL),$(TOP_FINAL)).def)
	@mkdir -p $(VT_FINAL_BUILD)/cases/vt_slvt_heavy
	sed -f $(TARGETS_CASES)/vt_slvt_heavy/edit.sed $(if $(filter tile,$*),$(TILE_FINAL),$(TOP_FINAL)).def \
	    > $(VT_FINAL_BUILD)/cases/vt_slvt_heavy/$*.def
	@if $(call targets_check,$*-final-vt,$(VT_FINAL_BUILD)/cases/vt_slvt_heavy/$*.log,$(VT_CHECK) \
	    $(VT_FINAL_BUILD)/cases/vt_slvt_heavy/$*.def,.); then echo "$*-final-vt-fails: FAIL the check passed an SLVT-heavy $*"; exit 1; fi
	@$(call targets_fails,$*-final-vt,$(VT_FINAL_BUILD)/cases/vt_slvt_heavy/$*.log,FAIL SLVT holds,the SLVT share)

# Threshold mix of the routed top's own cells
top-final-vt:
	@$(call targets_need,top-final-vt,$(TOP_FINAL).def)
	@mkdir -p $(VT_FINAL_BUILD)
	@$(call targets_check,top-final-vt,$(VT_FINAL_BUILD)/top.log,$(VT_CHECK) $(TOP_FINAL).def,.)

# Macros, channels, ports and grid of the routed top
TOP_LAYOUT_BUILD := $(TARGETS_BUILD)/top_layout
TOP_LAYOUT = $(PNR_BATCH) $(TOP_SCRIPTS)/check_layout.tcl
TOP_LAYOUT_LINES := ^(check_layout|FAIL|PASS (channel|every|power|no macros|38)|  |[0-9]+ passed)

top-final-layout:
	@$(call targets_need,top-final-layout,$(TOP_FINAL).odb)
	@mkdir -p $(TOP_LAYOUT_BUILD)
	@$(call targets_check,top-final-layout,$(TOP_LAYOUT_BUILD)/check.log,CHECK_ODB=$(TOP_FINAL).odb $(TOP_LAYOUT),$(TOP_LAYOUT_LINES))

# The check must fail on the routed top with one tile moved 4 um north
TOP_LAYOUT_CASE := $(TOP_LAYOUT_BUILD)/cases/channel_widened
top-final-layout-fails:
	@$(call targets_need,top-final-layout-fails,$(TOP_FINAL).odb)
	@mkdir -p $(TOP_LAYOUT_CASE)
	CASE_INPUT=$(TOP_FINAL).odb CASE_OUTPUT=$(TOP_LAYOUT_CASE)/6_final.odb $(PNR_BATCH) $(TARGETS_CASES)/channel_widened/edit.tcl \
	    > $(TOP_LAYOUT_CASE)/edit.log 2>&1 || { tail -5 $(TOP_LAYOUT_CASE)/edit.log; exit 1; }
	@grep "^case:" $(TOP_LAYOUT_CASE)/edit.log
	@if $(call targets_check,top-final-layout,$(TOP_LAYOUT_CASE)/check.log,CHECK_ODB=$(TOP_LAYOUT_CASE)/6_final.odb \
	    $(TOP_LAYOUT),$(TOP_LAYOUT_LINES)); then echo "top-final-layout-fails: FAIL the check passed a widened channel"; exit 1; fi
	@$(call targets_fails,top-final-layout,$(TOP_LAYOUT_CASE)/check.log,^FAIL channel 1[2-9]\.[0-9]+ um between,the widened channel)

# Final netlists without physical cells, for flat timing
TARGETS_NETLISTS := $(TARGETS_BUILD)/netlists
$(TARGETS_NETLISTS)/evt_tile.v: $(TILE_FINAL).odb
$(TARGETS_NETLISTS)/evt_top.v: $(TOP_FINAL).odb
$(TARGETS_NETLISTS)/%.v: $(TILE_ROOT)/tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "targets: netlist of $(filter %.odb,$^)"
	PLACED_ODB=$(filter %.odb,$^) PLACED_NETLIST=$@ $(PNR_BATCH) $(TILE_ROOT)/tests/scan/write_netlist.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -5 $(@D)/$*.log; rm -f $@; exit 1; }

# Flat timing of the routed top with each tile as a module, one session for
# each corner and mode. Every driver must carry parasitics except an output
# with no load (the full adders' unused carry outputs), which has no wire.
FLAT_BUILD := $(TARGETS_BUILD)/flat
FLAT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(sort $(TILE_VT) $(TOP_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TARGETS_SRAM_LEFS)
FLAT_RUN = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_VT="$(sort $(TILE_VT) $(TOP_VT))" FLAT_MACRO_LIBS="$(TARGETS_SRAM_LIBS)" \
    FLAT_LEFS="$(FLAT_LEFS)" FLAT_TILE_NETLIST=$(TARGETS_NETLISTS)/evt_tile.v FLAT_TOP_NETLIST=$(TARGETS_NETLISTS)/evt_top.v \
    FLAT_TOP_SPEF=$(TOP_FINAL).spef $(PNR_BATCH) $(TARGETS_SCRIPTS)/flat_timing.tcl
FLAT_LINES := ^(flat_timing|  )

top-flat-timing:
	@$(call targets_need,top-flat-timing,$(TILE_FINAL).odb $(TILE_FINAL).spef $(TOP_FINAL).odb $(TOP_FINAL).spef)
	@$(TARGETS_MAKE) $(TARGETS_NETLISTS)/evt_tile.v $(TARGETS_NETLISTS)/evt_top.v
	@mkdir -p $(FLAT_BUILD)
	@failed=""; for corner in SS FF; do for mode in func shift; do \
	    $(call targets_check,top-flat-timing,$(FLAT_BUILD)/$${corner}_$${mode}.log,FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode \
	        FLAT_SDC=$(TOP_SDC) FLAT_TILE_SPEF=$(TILE_FINAL).spef FLAT_REPORTS=$(FLAT_BUILD)/$${corner}_$${mode} $(FLAT_RUN),$(FLAT_LINES)) \
	        || failed="$$failed $${corner}_$${mode}"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "top-flat-timing: FAIL in$$failed"; exit 1; fi; \
	echo "top-flat-timing: PASS at SS and FF in both modes"

# The check must fail on a hold miss inside one tile, here 300 ps of hold
# asked between the registers of u_tile_3, and on a tile SPEF without the net
# of one register output
FLAT_CASE := $(FLAT_BUILD)/cases/flat_tile_hold
FLAT_SPEF_CASE := $(FLAT_BUILD)/cases/flat_spef_net_removed
top-flat-timing-fails:
	@$(call targets_need,top-flat-timing-fails,$(TILE_FINAL).odb $(TILE_FINAL).spef $(TOP_FINAL).odb $(TOP_FINAL).spef)
	@$(TARGETS_MAKE) $(TARGETS_NETLISTS)/evt_tile.v $(TARGETS_NETLISTS)/evt_top.v
	@mkdir -p $(FLAT_CASE) $(FLAT_SPEF_CASE)
	sed -f $(TARGETS_CASES)/flat_tile_hold/edit.sed $(TOP_SDC) > $(FLAT_CASE)/evt_top.sdc
	@if $(call targets_check,top-flat-timing,$(FLAT_CASE)/FF_func.log,FLAT_CORNER=FF SIGNOFF_MODE=func \
	    FLAT_SDC=$(FLAT_CASE)/evt_top.sdc FLAT_TILE_SPEF=$(TILE_FINAL).spef FLAT_REPORTS=$(FLAT_CASE)/FF_func $(FLAT_RUN),$(FLAT_LINES)); then \
	    echo "top-flat-timing-fails: FAIL the check passed a hold miss inside u_tile_3"; exit 1; fi
	@$(call targets_fails,top-flat-timing,$(FLAT_CASE)/FF_func.log,FAIL FF func: hold slack -[0-9.]+ ps inside u_tile_3$$,the hold miss inside u_tile_3)
	CASE_INPUT=$(TILE_FINAL).spef CASE_OUTPUT=$(FLAT_SPEF_CASE)/evt_tile.spef $(TCLSH) $(TARGETS_CASES)/flat_spef_net_removed/edit.tcl
	@if $(call targets_check,top-flat-timing,$(FLAT_SPEF_CASE)/SS_func.log,FLAT_CORNER=SS SIGNOFF_MODE=func \
	    FLAT_SDC=$(TOP_SDC) FLAT_TILE_SPEF=$(FLAT_SPEF_CASE)/evt_tile.spef FLAT_REPORTS=$(FLAT_SPEF_CASE)/SS_func $(FLAT_RUN),$(FLAT_LINES)); then \
	    echo "top-flat-timing-fails: FAIL the check passed a tile SPEF without one routed net"; exit 1; fi
	@$(call targets_fails,top-flat-timing,$(FLAT_SPEF_CASE)/SS_func.log,FAIL SS func: no parasitics on net 'u_tile_0/[^']+' driven by u_tile_0/u_operand\.a_value.\[0.\]._DFF_P_/QN$$,the net removed from the tile SPEF)

# Clock pins of the top's tiles and SRAMs against the paths that they time.
# Each pin's advance over its port registers (every register whose paths meet
# the macro's pins) is measured at SS; the paths into and out of the macro at
# SS (setup) and FF (hold) give how far the pin could move later or earlier,
# and every pin must lie inside that window, with no negative room on either
# side (the specification's section on the clock tree). The planned advances,
# 55 ps for an SRAM and the routed tile's insertion from its clk pin for a
# tile, are printed beside the window and not judged. The host and ring port
# registers are reported, and sign-off judges them.
PORT_CLOCKS_BUILD := $(TARGETS_BUILD)/port_clocks
PORT_CLOCKS_LINES := ^(port_clocks|tile_clock|FAIL|  )
PORT_CLOCKS_FAST_LIBS := $(TARGETS_SRAM_LIBS) $(TOP_TILE_VIEWS)/evt_tile_fast.lib
PORT_CLOCKS_MARGIN := 0
PORT_CLOCKS_RUN = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_VT="$(TOP_VT)" CLOCK_SPEF=$(TOP_FINAL).spef CLOCK_SDC=$(TOP_SDC) \
    $(PNR_BATCH) $(TARGETS_SCRIPTS)/port_clocks.tcl
# $(call port_clocks_run,database,folder): time the macro clock pins at SS and
# at FF, each in a session of its own, then judge them against their paths
port_clocks_run = { CLOCK_CORNER=SS CLOCK_MACRO_LIBS="$(TOP_MACRO_LIBS)" CLOCK_ODB=$(1) CLOCK_OUTPUT=$(2)/ss.txt \
    $(PORT_CLOCKS_RUN) && CLOCK_CORNER=FF CLOCK_MACRO_LIBS="$(PORT_CLOCKS_FAST_LIBS)" CLOCK_ODB=$(1) \
    CLOCK_OUTPUT=$(2)/ff.txt $(PORT_CLOCKS_RUN) && tclsh $(TARGETS_SCRIPTS)/port_clocks_judge.tcl $(2)/ss.txt $(2)/ff.txt \
    55 $$(cat $(PORT_CLOCKS_BUILD)/tile_insertion.txt) $(PORT_CLOCKS_MARGIN); }

$(PORT_CLOCKS_BUILD)/tile_insertion.txt: $(TILE_FINAL).odb $(TILE_FINAL).spef $(TARGETS_SCRIPTS)/tile_clock.tcl
	@mkdir -p $(@D)
	@$(call targets_check,tile_clock,$(@D)/tile_clock.log,PLATFORM_DIR=$(PLATFORM_DIR) TILE_VT="$(TILE_VT)" \
	    CLOCK_ODB=$(TILE_FINAL).odb CLOCK_SPEF=$(TILE_FINAL).spef CLOCK_SDC=$(TILE_SDC) \
	    CLOCK_OUTPUT=$@ $(PNR_BATCH) $(TARGETS_SCRIPTS)/tile_clock.tcl,^tile_clock) \
	    || { rm -f $@; exit 1; }

top-port-clocks:
	@$(call targets_need,top-port-clocks,$(TILE_FINAL).odb $(TILE_FINAL).spef $(TOP_FINAL).odb $(TOP_FINAL).spef $(TOP_MACRO_LIBS) $(PORT_CLOCKS_FAST_LIBS))
	@$(TARGETS_MAKE) $(PORT_CLOCKS_BUILD)/tile_insertion.txt
	@$(call targets_check,top-port-clocks,$(PORT_CLOCKS_BUILD)/check.log,$(call port_clocks_run,$(TOP_FINAL).odb,$(PORT_CLOCKS_BUILD)),$(PORT_CLOCKS_LINES))

# The check must fail on the routed top with one 256x128 bank clocked behind
# a chain of buffers, so that its clock pin lags its registers and the hold of
# the paths into it fails at FF
PORT_CLOCKS_CASE := $(PORT_CLOCKS_BUILD)/cases/sram_clock_late
top-port-clocks-fails:
	@$(call targets_need,top-port-clocks-fails,$(TILE_FINAL).odb $(TILE_FINAL).spef $(TOP_FINAL).odb $(TOP_FINAL).spef $(TOP_MACRO_LIBS) $(PORT_CLOCKS_FAST_LIBS))
	@$(TARGETS_MAKE) $(PORT_CLOCKS_BUILD)/tile_insertion.txt
	@mkdir -p $(PORT_CLOCKS_CASE)
	CASE_INPUT=$(TOP_FINAL).odb CASE_OUTPUT=$(PORT_CLOCKS_CASE)/6_final.odb $(PNR_BATCH) $(TARGETS_CASES)/sram_clock_late/edit.tcl \
	    > $(PORT_CLOCKS_CASE)/edit.log 2>&1 || { tail -5 $(PORT_CLOCKS_CASE)/edit.log; exit 1; }
	@grep "^case:" $(PORT_CLOCKS_CASE)/edit.log
	@if $(call targets_check,top-port-clocks,$(PORT_CLOCKS_CASE)/check.log,$(call port_clocks_run,$(PORT_CLOCKS_CASE)/6_final.odb,$(PORT_CLOCKS_CASE)),$(PORT_CLOCKS_LINES)); then \
	    echo "top-port-clocks-fails: FAIL the check passed an SRAM clocked behind its registers"; exit 1; fi
	@sram=$$(sed -n 's/^case: \([^ ]*\)\/clk moved.*/\1/p' $(PORT_CLOCKS_CASE)/edit.log); \
	$(call targets_fails,top-port-clocks,$(PORT_CLOCKS_CASE)/check.log,^FAIL: $$sram/clk leads its registers by .* leaves -[0-9.]+ ps of room later,the SRAM clock pin behind its registers)

# Tile latency and wake-up loop from the engine's latency bench
LATENCY_BUILD := $(TARGETS_BUILD)/latency
LATENCY_RTL := $(shell python3 -c "import json; d=json.load(open('$(TILE_ROOT)/designs/evt_top.json')); print(' '.join(d['files']+d['bench']['files']))")
LATENCY_FILES = $(addprefix $(TILE_ROOT)/,$(LATENCY_RTL)) $(RESET_MODELS) +incdir+$(TILE_ROOT) +incdir+$(TILE_ROOT)/tb

# $(call latency_run,folder): run the bench from the folder's file list and judge its figures
latency_run = ( cd $(TILE_ROOT) && $(call sim_run,$(1)/files.f,evt_top_tb,+test=latency) > $(1)/run.log 2>&1; \
    $(TCLSH) $(TARGETS_SCRIPTS)/check_latency.tcl -tile 6 -wakeup 11 -status $$? $(1)/run.log > $(1)/check.log; \
    status=$$?; cat $(1)/check.log; exit $$status )

latency-check:
	@mkdir -p $(LATENCY_BUILD)
	@printf '%s\n' $(LATENCY_FILES) > $(LATENCY_BUILD)/files.f
	@echo "latency-check: running the latency bench"
	@$(call latency_run,$(LATENCY_BUILD))

# The check must fail on one more register on the wake-up loop, at the port's
# select, and on three more ahead of the tile's operand stage
LATENCY_CASES := latency_wakeup_stage:evt_port_select:wake-up latency_tile_stages:evt_tile:tile
latency-check-fails:
	@for entry in $(LATENCY_CASES); do \
	    case=$${entry%%:*}; rest=$${entry#*:}; file=$${rest%%:*}; figure=$${rest#*:}; folder=$(LATENCY_BUILD)/cases/$$case; \
	    mkdir -p $$folder; \
	    sed -f $(TARGETS_CASES)/$$case/edit.sed $(TILE_ROOT)/rtl/$$file.v > $$folder/$$file.v; \
	    if cmp -s $(TILE_ROOT)/rtl/$$file.v $$folder/$$file.v; then echo "latency-check-fails: FAIL $$case changed nothing"; exit 1; fi; \
	    printf '%s\n' $(LATENCY_FILES) | sed "s|^$(TILE_ROOT)/rtl/$$file.v$$|$$folder/$$file.v|" > $$folder/files.f; \
	    echo "latency-check-fails: running the latency bench with $$file.v from $$case"; \
	    if $(call latency_run,$$folder); then echo "latency-check-fails: FAIL the check passed $$case"; exit 1; fi; \
	    if ! grep -qE "^check_latency: FAIL [a-z_]+: $$figure (loop|latency) [0-9]+ cycles, bound" $$folder/check.log; then \
	        echo "latency-check-fails: FAIL $$case failed, but not on its $$figure figure"; exit 1; fi; \
	    echo "latency-check-fails: $$case fails on its $$figure figure, as expected"; \
	done; \
	echo "latency-check-fails: PASS both cases fail on their figures, as expected"
