# dslash_rhs flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BLOCK_FLOW = $(PROJECT_ROOT)/flow/dslash_rhs
export DESIGN_NAME = dslash_rhs
export DESIGN_NICKNAME = dslash_rhs
export SRAMS = fakeram_256x128
include $(PROJECT_ROOT)/flow/common/settings.mk

# Sources
DESIGN_JSON ?= $(PROJECT_ROOT)/designs/dslash_rhs.json
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_ROOT)/sdc/dslash_rhs_flow.sdc
export LAYER_PARASITICS_FILE = $(BLOCK_FLOW)/setup.tcl

# Floorplan
# The floorplan script holds the outline frozen at RTL freeze and checks that the netlist fits it.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_FLOORPLAN_TCL = $(BLOCK_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
# Sign-off read the fast corner's hold 9 ps below the flow's estimate (+5.8 ps against a margin of
# 15 ps, run rhs-route-3), so the margin leaves about 10 ps at sign-off for the top's flat timing.
export HOLD_SLACK_MARGIN = 20
# The read word registers are fixed under the bank row for global placement. The scan chains are
# stitched by location once the cells are placed, ahead of the stage checks.
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/place_before.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/place_after.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/grt_slew.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_FLOW)/clock.tcl
export FLOW_SDC = $(SDC_FILE)
