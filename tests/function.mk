# Sign-off function checks

SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= $(shell nproc)
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_TILE_OUT ?= build/signoff_function_tile
FUNCTION_TOP_OUT ?= build/signoff_function_top

.PHONY: ci-function ci-function-tile ci-function-top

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
