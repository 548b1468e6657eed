# dslash_tile flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BLOCK_FLOW = $(PROJECT_ROOT)/flow/dslash_tile
export DESIGN_NAME = dslash_tile
export DESIGN_NICKNAME = dslash_tile
export SRAMS = fakeram_256x64
include $(PROJECT_ROOT)/flow/common/settings.mk

# Sources
# The partition enters as a black box from its abstract, so its own sources are left out, but not
# its package. A module that both levels use would fail synthesis here, not pass unseen.
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
PARTITION_JSON ?= $(PROJECT_ROOT)/designs/dslash_rhs.json
PARTITION_FILES = $(filter-out %_pkg.sv,$(shell jq -r '.files[]' $(PARTITION_JSON)))
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out $(PARTITION_FILES),$(shell jq -r '.files[]' $(DESIGN_JSON))))

# Partition abstract
export PARTITION_ABSTRACT = $(abspath $(WORK_HOME)/../dslash_rhs/abstract)
export ADDITIONAL_LEFS += $(PARTITION_ABSTRACT)/dslash_rhs.lef
export ADDITIONAL_LIBS += $(PARTITION_ABSTRACT)/dslash_rhs_slow.lib
export SLOW_LIB_FILES += $(PARTITION_ABSTRACT)/dslash_rhs_slow.lib
export FAST_LIB_FILES += $(PARTITION_ABSTRACT)/dslash_rhs_fast.lib
# The top's GDS takes in the partition's own layout.
export ADDITIONAL_GDS = $(abspath $(WORK_HOME)/../dslash_rhs/final.gds)

export SDC_FILE = $(PROJECT_ROOT)/sdc/dslash_tile_flow.sdc
export LAYER_PARASITICS_FILE = $(BLOCK_FLOW)/setup.tcl

# Floorplan
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(BLOCK_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW)/floorplan.tcl
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
# Hold is repaired to 5 ps after global routing and in the ECO, the floor that sign-off keeps. The
# clock tree stage repairs most paths to 15 ps (see clock.tcl).
export HOLD_SLACK_MARGIN = 5
export ECO_HOLD_MARGIN = 5
# The flow's setup repair works to 20 ps above zero. At global route it left the vector tag's paths
# into the vector distribution's counters at +0.1 ps, and sign-off read them at -9.2 ps on the
# extracted routes (run tile-route-4). The margin is a flow setting; the sign-off target stays 0.
export SETUP_SLACK_MARGIN = 20
# The control phase register is held in the hub above the control pins' channel through global
# placement.
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/place_before.tcl
# Cells left on top of a partition are moved out of it, and the scan chains are stitched by location
# once the cells are placed, ahead of the stage checks.
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/place_after.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_FLOW)/clock_before.tcl
export POST_CTS_TCL = $(BLOCK_FLOW)/clock.tcl

# Global routing
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/grt_after.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(BLOCK_FLOW)/final_before.tcl
export FLOW_SDC = $(SDC_FILE)
