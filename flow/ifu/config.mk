# ifu, the top level on VDD, with ifu_predictor as a hardened block

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = ifu
export DESIGN_NICKNAME = ifu
# The partition comes in as its Liberty view, so its RTL stays out.
PARTITION_FILES = %/ifu_predictor.sv %/ifu_sram_128x64.sv
export VERILOG_FILES = $(filter-out $(PARTITION_FILES), $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
# The next-PC select and the clamps stay as separate modules, so that the
# late prediction and ic_req_ready reach only their selects. The slang front
# end names each instance's module as module$top.path.
export SYNTH_KEEP_MODULES = ifu_next_pc$$ifu.u_fetch.u_next_pc ifu_pred_clamp$$ifu.u_pred_clamp

export SDC_FILE = $(PROJECT_DIR)/constraints/ifu.sdc
export IFU_SDC = $(SDC_FILE)

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# the partition's views
export BLOCK_VIEWS = $(PROJECT_DIR)/build/ifu_predictor/views
export BLOCK_LEFS = $(BLOCK_VIEWS)/ifu_predictor.lef
export BLOCK_SLOW_LIBS = $(BLOCK_VIEWS)/ifu_predictor_slow.lib
export BLOCK_FAST_LIBS = $(BLOCK_VIEWS)/ifu_predictor_fast.lib
export BLOCK_TYPICAL_LIBS = $(BLOCK_VIEWS)/ifu_predictor_typical.lib

# floorplan
# 1.3:1, long edges north and south, at 47% of the synthesized cell and
# macro area
export DIE_AREA = 0 0 155.844 119.88
export CORE_AREA = 1.08 1.08 154.764 118.8
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/ifu/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/ifu/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/ifu/pdn_joins.tcl
export BUMPS_CSV = $(PROJECT_DIR)/flow/ifu/bumps.csv

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/ifu/clock_gates.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/ifu/pins.tcl

# clock tree
# Left to choose, the tree builder took BUFx24 for every buffer, leaves of
# about 16 flops included, and in run 26 the top's 559 tree buffers drew
# 4.3 mW of the 16.2 mW that the top's standard cells draw at the workload.
# Leaf clusters now get BUFx6f, and the root and branch points BUFx12f. At
# global route this drew 0.3 mW less than BUFx24 at the root and branch
# points, with less skew and fewer hold cells. BUFx4f leaves drew another
# 0.16 mW but reached 60.6 ps of clock slew at TT on a flop (limit 60). The
# register files' own clock buffers are BUFx16f.
IFU_CTS_BUFFERS ?= BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L
IFU_CTS_SINK_BUFFER ?= BUFx6f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(IFU_CTS_BUFFERS)} \
  -root_buf BUFx12f_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L -sink_clustering_buffer $(IFU_CTS_SINK_BUFFER)
export IFU_REGFILE_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L

# hold
# Run 26 repaired hold with 5,162 BUFx2, 3,297 of them on paths from input
# ports, whose earliest arrival is the registers' mean clock arrival, and
# most of the rest on the register files' 50 ps hold. The tree stage may use
# the kit's delay cells (flow/scripts/cts_post.tcl), which the platform's
# dont-use pattern *xp* removes. The margin comes from run 26's routed flat
# timing at FF: the paths that the tree stage repaired to 15 ps kept at least
# 11.3 ps, and the top ended 5.5 ps under the margin, so 11 ps leaves the
# specification's 5 ps at FF.
export IFU_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 11

# repair
# Run 13 left three pins 0.6 ps over the 320 ps slew limit at FF once routed,
# so repair aims 10% under it.
export SLEW_MARGIN = 10

# slew ECO after detailed routing (flow/scripts/eco_slew.tcl): a data net
# with a pin over 90% of the 320 ps limit in the routed wires' extraction is
# split by buffers of at most 32 loads each, or, with fewer loads or a port,
# repeated halfway when its loads lie more than 10 um from its driver. Run 23
# left 27 loads of one 125-load net 10 ps over the limit at FF in sign-off,
# after the repair had aimed 10% under it with the global router's
# parasitics, and run 25 left two scan ports and three partition pins at 90
# to 99% of it.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/eco_slew.tcl
export IFU_ECO_SLEW_LIMIT = 320
export IFU_ECO_SLEW_MARGIN = 10
export IFU_ECO_SLEW_FANOUT = 32
export IFU_ECO_SLEW_REACH = 10
export IFU_ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_L

# scan chains by clock, and within a chain by clock gate
export IFU_SCAN_CHAINS = clk:0,1,2,3,4 ring_clk:5
export IFU_SCAN_BY_GATE = 1

# setup ECO in the final stage (flow/scripts/eco_vt.tcl): SLVT twins on the
# worst paths to endpoints under 10 ps at SS, none that leaves a fast-corner
# hold path under 5 ps. Paths into the partition take no extra margin: with
# the partition's views measured under derates and real transitions, the
# view and flat timing of both levels agree within 1.1 ps at SS on every pin
# into it (run 24), where the old views read up to 68.5 ps optimistic.
export IFU_ECO_SETUP_MARGIN = 10
export IFU_ECO_BOUNDARY_MARGIN = 10
export IFU_ECO_HOLD_MARGIN = 5

# leakage recovery after the setup ECO (flow/scripts/eco_vt.tcl): SLVT cells
# with more than 15 ps of setup slack at SS go back to RVT or LVT, 5 ps
# above the ECO's own margin
export IFU_VT_RECOVERY_MARGIN = 15

# hold by threshold voltage after the leakage recovery (flow/scripts/eco_vt.tcl):
# cells of the worst min path to each endpoint under 7 ps at FF step one
# threshold slower where their setup slack at SS stays above 15 ps. Run 27
# reached sign-off at +3.1 ps of hold, on a register-to-register-file write
# path that left global route with 11 ps; on run 27's routed top this stage
# stepped 16 cells and gave +7.1 ps with setup unchanged at +10.9 ps.
export IFU_VT_HOLD_MARGIN = 7
export IFU_VT_HOLD_SETUP_MARGIN = 15

# GDS merge
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/ifu_predictor/results/asap7/ifu_predictor/base/6_final.gds
