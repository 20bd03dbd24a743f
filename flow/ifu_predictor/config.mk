# ifu_predictor, the hardened partition on VDD_PRED

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = ifu_predictor
export DESIGN_NICKNAME = ifu_predictor
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  ifu_predictor.sv ifu_mbist.sv ifu_sram_128x64.sv ifu_clock_gate.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/ifu_predictor.sdc
export IFU_SDC = $(SDC_FILE)

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# floorplan
# The outline is fixed by the bump array at the top: its two VDD_PRED bumps
# must lie inside, pads included.
export DIE_AREA = 0 0 60.48 69.12
export CORE_AREA = 1.08 1.08 59.4 68.04
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/ifu_predictor/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/ifu_predictor/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/ifu_predictor/pin_segments.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/ifu_predictor/pins.tcl

# scan chains by clock
export IFU_SCAN_CHAINS = clk:0,1

# final report
# The partition's supply is VDD_PRED, which the platform's default omits.
export PWR_NETS_VOLTAGES = VDD_PRED 0.7

# leakage recovery in the final stage (flow/scripts/eco_vt.tcl): SLVT cells
# with more than 15 ps of setup slack at SS go back to RVT or LVT
export IFU_VT_RECOVERY_MARGIN = 15
