# Sign-off function checks

SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= $(shell nproc)
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_TILE_OUT ?= build/signoff_function_tile
FUNCTION_TOP_OUT ?= build/signoff_function_top

.PHONY: ci-function ci-function-tile ci-function-top ci-function-eco

# Check one level's sources, each line of the report marked with the level:
# $(call function_checks,level,output folder)
define function_checks
	set -o pipefail; $(SIGNOFF) run signoff/$(1).toml --only $(FUNCTION_CHECKS) --out $(2) -j $(SIGNOFF_JOBS) 2>&1 \
	    | sed -u 's/^/$(1): /'
endef

ci-function: ci-function-tile ci-function-top

ci-function-tile:
	$(call function_checks,evt_tile,$(FUNCTION_TILE_OUT))

ci-function-top:
	$(call function_checks,evt_top,$(FUNCTION_TOP_OUT))

# Release 1.1 sources in the patched copy: the lock and design files of both
# ECO levels, and the bench, which both levels share, once. Their coverage
# and mutants run in make signoff.
ci-function-eco:
	eco/case_match/copy.sh
	set -o pipefail; $(SIGNOFF) run signoff/evt_tile-case_match.toml --only lock,design --out build/signoff_function_tile_eco \
	    -j $(SIGNOFF_JOBS) 2>&1 | sed -u "s/^/evt_tile-case_match: /"
	set -o pipefail; $(SIGNOFF) run signoff/evt_top-case_match.toml --only lock,design,bench --out build/signoff_function_top_eco \
	    -j $(SIGNOFF_JOBS) 2>&1 | sed -u "s/^/evt_top-case_match: /"
