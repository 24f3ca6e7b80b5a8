# Evaluator tile settings by flow stage

TILE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
export DESIGN_NAME = evt_tile
export DESIGN_NICKNAME = evt_tile
export PLATFORM = asap7
export SDC_FILE = $(TILE_ROOT)/constraints/evt_tile.sdc

# Libraries: LVT gives the flops, clock buffers and taps, RVT the rest of the
# mix, and no SLVT is loaded. Timing is at the slow corner.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# Synthesis: the netlist comes from the flow's own synthesis step
export SYNTH_NETLIST_FILES ?= $(TILE_BUILD)/synth/evt_tile.v

# Floorplan: DIE_AREA and CORE_AREA come from the outline step, a 2:1 die at
# 54% starting utilization
export TILE_PIN_ORDER = $(TILE_ROOT)/flow/evt_tile/pin_order.txt
export TILE_PIN_MARGIN = 1.08
export TILE_WEST_CELLS ?= u_multiply.* u_execute.u_shift.*
export TILE_FLOW_SCRIPTS = $(TILE_ROOT)/flow/scripts
export POST_FLOORPLAN_TCL = $(TILE_FLOW_SCRIPTS)/tile_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Power grid
export PDN_TCL = $(TILE_FLOW_SCRIPTS)/tile_pdn.tcl
export TILE_PIN_BAND = 10.0
export POST_PDN_TCL = $(TILE_FLOW_SCRIPTS)/tile_pdn_finish.tcl

# Placement: scan chains are stitched after the first global placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_SCRIPTS)/tile_place_check.tcl

# Runs
export NUM_CORES ?= 4
