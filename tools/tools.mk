# Tool commands and common options

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, through OpenROAD-flow-scripts or alone
PNR := /usr/local/bin/laypnr
PNR_BATCH = $(PNR) -exit -no_splash
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS)

# Simulation
SIM := poppy
SIM_RUN = $(SIM) sim
# $(call sim_run,file list,top module,plusargs)
sim_run = $(SIM) sim -f $(1) --top $(2) $(3)

# Equivalence: a reference from the RTL without the scan outputs, then the job,
# run in the job's real folder with its inputs in in/
EQUIV := eqcheck
EQUIV_JOB_TEMPLATE := $(TOOLS_DIR)/equiv_tile.yaml.in
# $(call equiv_reference,top,parameters,liberty files,output,sources)
equiv_reference = $(SYNTH) ref --top $(1) $(foreach p,$(2),-G $(p)) $(foreach l,$(3),--lib $(l)) \
    --remove-port scan_out --threads $(THREADS) -o $(4) $(5)
# $(call equiv_job,top,liberty files,output)
equiv_job = sed -e "s|@TOP@|$(1)|" -e "s|@THREADS@|$(THREADS)|" \
    -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(foreach l,$(2),'$(l)')))|" $(EQUIV_JOB_TEMPLATE) > $(3)
# $(call equiv_run,folder,job)
equiv_run = cd $$(realpath $(1)) && $(EQUIV) --config $(2)
comma := ,
empty :=
space := $(empty) $(empty)

endif
