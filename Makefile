# Jarvis-EVT build and checks

TILE_ROOT := $(CURDIR)
include tools/tools.mk
include flow/evt_tile/flow.mk
-include flow/evt_top/flow.mk
include flow/views/views.mk
include tests/checks.mk
include tests/scan_top.mk
include tests/targets.mk
include tests/power.mk
include tests/function.mk

SHELL := /bin/bash
SIGNOFF ?= signoff
SIM_BUILD := build/sim
TEST ?= operations
SEED ?= 1

.PHONY: help test ci ci-layout ci-checks ci-tile ci-top tile-scan-final top-scan-final model sim clean

help:
	@echo "make test       everything that CI runs"
	@echo "make sim TEST=  one bench run in the simulator (operations, workload, virus, ...)"
	@echo "make model      the protocol models"
	@echo "make tile-place place the tile; make top-place place the top"

# Continuous integration. The function checks of each level and the layout
# steps run side by side, since the top's mutant check alone takes most of
# the time. Each lane is a serial make, because the layout flow's makefile
# fails in a parallel one. The function lanes read tests/function.mk alone,
# because a make that reads the flows rewrites their content stamps as it
# starts, and two such makes at once can spoil a stamp.
test: ci

ci:
	@declare -A lanes; \
	$(MAKE) --no-print-directory -j1 -f tests/function.mk ci-function-top & lanes[$$!]=ci-function-top; \
	$(MAKE) --no-print-directory -j1 -f tests/function.mk ci-function-tile & lanes[$$!]=ci-function-tile; \
	$(MAKE) --no-print-directory -j1 ci-layout & lanes[$$!]=ci-layout; \
	failed=""; for pid in $${!lanes[@]}; do wait $$pid || failed="$$failed $${lanes[$$pid]}"; done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi
	@echo "ci: all checks passed"

# Reset simulation, then the tile through global placement and the top's
# synthesis, one step after another
ci-layout:
	$(MAKE) ci-checks
	$(MAKE) ci-tile
	$(MAKE) ci-top

# Four-state reset simulation, and the bench's inner checks, each seen to fail once
ci-checks:
	$(MAKE) reset-check
	$(MAKE) reset-check-fails
	$(MAKE) bench-checks
	$(MAKE) bench-checks-fails

# The sign-off bench sees only the engine's ports, so the checks that reach
# inside it (the quiet window of every region end and the SRAMs' idle runs
# in the virus) run here, on every bench test in the simulator
BENCH_TESTS := $(patsubst +test=%,%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/evt_top.json'))['bench']['plusargs']))"))
BENCH_CHECKS := build/bench_checks
.PHONY: bench-checks bench-checks-fails
bench-checks: $(SIM_BUILD)/files.f
	@mkdir -p $(BENCH_CHECKS); failed=""; \
	for test in $(BENCH_TESTS); do \
	    $(call sim_run,$(SIM_BUILD)/files.f,evt_top_tb,+test=$$test +seed=1) > $(BENCH_CHECKS)/$$test.log 2>&1; \
	    if grep -q "^BENCH PASS" $(BENCH_CHECKS)/$$test.log; then echo "bench-checks: $$test passes"; \
	    else echo "bench-checks: $$test FAILS"; tail -5 $(BENCH_CHECKS)/$$test.log; failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-checks: failed:$$failed"; exit 1; fi

# Each inner check must fail when its limit is set too tight: a quiet window
# one cycle longer than the scheduler's, and an SRAM idle limit of 40 cycles
bench-checks-fails: $(SIM_BUILD)/files.f
	@mkdir -p $(BENCH_CHECKS)/cases
	@if $(call sim_run,$(SIM_BUILD)/files.f,evt_top_tb,+test=hazards +seed=1 +quiet_window=5) \
	    > $(BENCH_CHECKS)/cases/quiet_window.log 2>&1 && grep -q "^BENCH PASS" $(BENCH_CHECKS)/cases/quiet_window.log; then \
	    echo "bench-checks-fails: the quiet-window check passed a window of five cycles"; exit 1; fi
	@grep -q "quiet" $(BENCH_CHECKS)/cases/quiet_window.log \
	    || { tail -5 $(BENCH_CHECKS)/cases/quiet_window.log; echo "bench-checks-fails: failed, but not on the quiet window"; exit 1; }
	@echo "bench-checks-fails: the quiet-window check fails on a five-cycle window, as expected"
	@if $(call sim_run,$(SIM_BUILD)/files.f,evt_top_tb,+test=virus +seed=1 +sram_idle_limit=40) \
	    > $(BENCH_CHECKS)/cases/sram_idle.log 2>&1 && grep -q "^BENCH PASS" $(BENCH_CHECKS)/cases/sram_idle.log; then \
	    echo "bench-checks-fails: the SRAM idle check passed a limit of 40 cycles"; exit 1; fi
	@grep -q "idle for" $(BENCH_CHECKS)/cases/sram_idle.log \
	    || { tail -5 $(BENCH_CHECKS)/cases/sram_idle.log; echo "bench-checks-fails: failed, but not on an idle SRAM"; exit 1; }
	@echo "bench-checks-fails: the SRAM idle check fails at a limit of 40 cycles, as expected"

# Tile through global placement, its checks and its early sign-off
ci-tile:
	$(MAKE) tile-constraints-fails
	$(MAKE) tile-place-ci TILE_STAGE=3_3_place_gp
	$(MAKE) tile-check-floorplan TILE_STAGE=3_3_place_gp
	$(MAKE) tile-check-floorplan-fails TILE_STAGE=3_3_place_gp
	$(MAKE) tile-equiv TILE_STAGE=3_3_place_gp
	$(MAKE) tile-scan-check CHECK_STAGE=3_3_place_gp
	$(MAKE) tile-scan-check-fails CHECK_STAGE=3_3_place_gp
	$(MAKE) tile-vt-check CHECK_STAGE=3_3_place_gp
	$(MAKE) tile-vt-check-fails CHECK_STAGE=3_3_place_gp
	$(MAKE) tile-stitch-check tile-stitch-check-fails TILE_STAGE=3_3_place_gp
	$(MAKE) tile-early

# Top synthesis against the globally placed tile's views, and its early sign-off
ci-top:
	$(MAKE) tile-views TILE_STAGE=3_3_place_gp
	$(MAKE) top-synth
	$(MAKE) top-early

# Both levels from the sources to GDS and views, the sign-off of each and
# every own check. make signoff writes the record (--record), make release
# compares with the committed one (--release), and sign-off takes only one
# of the two in a run. The schedule follows the steps' measured times and
# memory (README): the tile's sign-off runs beside the top's layout, and the
# own checks and the top's sign-off start once those end, so that at most
# one top-level sign-off or drop session runs at a time. Two makes that read
# the flows at once would race on their content stamps, so only one side
# step at a time is a make. Every check runs, and the target fails at the
# end if any failed.
SIGNOFF_THREADS ?= 8
SIGNOFF_SIDE_THREADS ?= 6
SIGNOFF_OWN_THREADS ?= 4
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_STEPS := $(SIGNOFF_LOGS)/steps.tsv
SIGNOFF_FLAG ?= --record
SIGNOFF_RUN = $(if $(filter --release,$(SIGNOFF_FLAG)),release,signoff)
SIGNOFF_OWN := targets-tile tile-scan-final tile-stitch-final tile-ir-virus tile-ir-workload tile-ir-fails \
    targets-top top-scan-final top-ir-virus top-ir-workload top-sram-check top-sram-check-fails

# $(call step,name): the step's wall time and peak memory go to the steps table
step = python3 scripts/step_monitor.py $(SIGNOFF_STEPS) $(1) --

.PHONY: signoff release release-run release-side release-tile-check release-top-layout release-top-check release-own \
        signoff-tile-layout signoff-top-layout
signoff:
	$(MAKE) release-run SIGNOFF_FLAG=--record
	@echo "signoff: both levels signed off with their record written, and every own check passed"

release:
	$(MAKE) release-run SIGNOFF_FLAG=--release
	@echo "release: both levels pass the release bars against the record, and every own check passed"

release-run:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/failed $(SIGNOFF_STEPS)
	$(call step,tile-layout) $(MAKE) signoff-tile-layout
	$(MAKE) -j 3 release-side
	@column -t $(SIGNOFF_STEPS)
	@if [ -f $(SIGNOFF_LOGS)/failed ]; then echo "$(SIGNOFF_RUN): failed:"; sed 's/^/  /' $(SIGNOFF_LOGS)/failed; exit 1; fi

# The tile's sign-off and the top's layout side by side, then the top's
# sign-off and the own checks
release-side: release-tile-check release-top-check release-own

release-top-layout:
	$(call step,top-layout) $(MAKE) signoff-top-layout

# $(call level_signoff,level,jobs): one level's sign-off, logged, and its failure noted
define level_signoff
	-$(call step,$(1)-signoff) $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAG) -j $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	    status=$$?; tail -3 $(SIGNOFF_LOGS)/$(1).log; \
	    [ $$status -eq 0 ] || echo "sign-off of $(1) ($(SIGNOFF_FLAG))" >> $(SIGNOFF_LOGS)/failed
endef

release-tile-check:
	$(call level_signoff,evt_tile,$(SIGNOFF_SIDE_THREADS))

release-top-check: release-top-layout release-tile-check
	$(call level_signoff,evt_top,$(SIGNOFF_THREADS))

release-own: release-top-layout
	@for target in $(SIGNOFF_OWN); do \
	    echo "$(SIGNOFF_RUN): own check $$target"; \
	    $(call step,$$target) $(MAKE) --no-print-directory -j1 $$target THREADS=$(SIGNOFF_OWN_THREADS) \
	        > $(SIGNOFF_LOGS)/$$target.log 2>&1 \
	        || { tail -5 $(SIGNOFF_LOGS)/$$target.log; echo "$$target" >> $(SIGNOFF_LOGS)/failed; }; \
	done

signoff-tile-layout:
	$(MAKE) -j1 tile-place THREADS=$(SIGNOFF_THREADS)
	$(MAKE) -j1 tile-final THREADS=$(SIGNOFF_THREADS)
	$(MAKE) -j1 tile-views-final tile-picture

signoff-top-layout:
	$(MAKE) -j1 top-synth top-place THREADS=$(SIGNOFF_THREADS)
	$(MAKE) -j1 top-final THREADS=$(SIGNOFF_THREADS)
	$(MAKE) -j1 top-picture TOP_STAGE=6_final

# Scan shift through the final layout of each level, and its failing case
tile-scan-final:
	$(MAKE) tile-scan-check tile-scan-check-fails CHECK_STAGE=6_final

# Synchronizer stages in the final tile's chains, and the stitch's guard
tile-stitch-final:
	$(MAKE) tile-stitch-check tile-stitch-check-fails TILE_STAGE=6_final

top-scan-final:
	$(MAKE) top-scan-check top-scan-check-fails TOP_SCAN_STAGE=6_final

# Protocol models, outside CI
model:
	model/protocol/run.sh

# One bench run in the simulator
SIM_FILES := $(shell python3 -c "import json; d=json.load(open('designs/evt_top.json')); print(' '.join(d['files']+d['bench']['files']))")
$(SIM_BUILD)/files.f: designs/evt_top.json
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(SIM_FILES) tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v \
	    tests/models/fakeregfile_128x64.v tests/models/ICGx1_ASAP7_75t_R.v +incdir+tb > $@

sim: $(SIM_BUILD)/files.f
	$(call sim_run,$(SIM_BUILD)/files.f,evt_top_tb,+test=$(TEST) +seed=$(SEED))

clean:
	rm -rf build/*
