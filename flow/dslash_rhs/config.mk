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
# Slews are repaired without margin on the placement estimate, and with 10% on the global routes and
# 15% on the ECO's extraction, where the wires are known. The 10% margin at placement cost 426 more
# buffers at the resize stage, 243 more after global routing (run rhs-place-2).
export SLEW_MARGIN = 0
# Hold is repaired to 5 ps after global routing and in the ECO, the floor that sign-off keeps. The
# clock tree stage repairs each kind of path to that floor plus what routing moved it (see clock.tcl).
export HOLD_SLACK_MARGIN = 5
export ECO_HOLD_MARGIN = 5
# Setup is repaired to 10 ps in the flow and to 15 ps on the ECO's extraction. With both at their
# defaults, the lanes' combine paths ended at +8.3 ps at sign-off (run rhs-route-8); with 20 ps in
# the flow, setup repair chose 2,696 SLVT cells and the partition drew 0.1 mW more (rhs-route-10).
export SETUP_SLACK_MARGIN = 10
export ECO_SETUP_MARGIN = 15
export CTS_SRAM_HOLD_MARGIN = 20
export CTS_HOLD_MARGIN = 10
export CTS_LEAF_HOLD_MARGIN = 7
# The read word registers are fixed under the bank row for global placement, and the write bus is
# held out of the placement repair and repaired on its global routes (see grt.tcl). The scan chains are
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
