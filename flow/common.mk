# ORFS settings shared by ifu and ifu_predictor

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PLATFORM = asap7
export NUM_CORES = 8

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# corners
# The register files have a typical view only, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_TYPICAL_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS) $(BLOCK_LEFS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# clock tree and repair
# Repair runs after the tree in POST_CTS_TCL, once the SDC has been read again
# against the built tree. Hold is repaired at the fast corner with a margin for
# the few picoseconds that flat timing loses against a level timed alone.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/final_report.tcl
