# Violetear IFU build: make <stage> LEVEL=ifu|ifu_predictor

LEVEL ?= ifu
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(CURDIR)/build/$(LEVEL)

# The platform sets DONT_USE_CELLS itself, so only the command line can add
# to it. DFFHQx4 has no scan twin, so flops map to DFFHQN instead.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(BUILD) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)"

RESULTS = $(BUILD)/results/asap7/$(LEVEL)/base

# Results repeat exactly only at the same thread count, so each level has its
# own. The partition runs beside the top's jobs.
THREADS_ifu = 8
THREADS_ifu_predictor = 4
THREADS = $(THREADS_$(LEVEL))

.PHONY: synth floorplan place cts route final views view-files handoff signoff report ir partition-ir check image floorplan-image clean ci

# One session a corner, from the routed level. Views from the partition's
# clock tree let the top start early, but their clock latency differs from
# the routed block's, and a top balanced to them misses hold on the final
# views.
VIEW_STAGE ?= 6_final
VIEW_STEP = $(if $(filter 6_final,$(VIEW_STAGE)),final,cts)
VIEWS = $(BUILD)/views/$(LEVEL)_typical.lib
view-files: $(VIEWS)
$(VIEWS): $(RESULTS)/$(VIEW_STAGE).odb
	mkdir -p $(BUILD)/views
	for corner in slow fast typical; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl CORNERS=$$corner \
	    VIEW_STAGE=$(VIEW_STAGE) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# The top reads the partition as a macro, so its views come first. Once they
# exist the partition is left alone: its final stage merges the GDS again
# each time it is called, and sign-off's levels check then finds a GDS that
# the partition's own run has not judged. Remove build/ifu_predictor to
# rebuild it.
PARTITION_VIEWS = $(CURDIR)/build/ifu_predictor/views/ifu_predictor_typical.lib
ifeq ($(LEVEL),ifu)
synth floorplan place cts route final: views
views:
	test -f $(PARTITION_VIEWS) || $(MAKE) views LEVEL=ifu_predictor BUILD=$(CURDIR)/build/ifu_predictor
else
views: $(VIEW_STEP)
	$(MAKE) view-files LEVEL=$(LEVEL) VIEW_STAGE=$(VIEW_STAGE)
endif

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# The setup ECO is a stage of its own inside the final stage: final_report.tcl
# runs flow/scripts/eco_vt.tcl on the routed, filled database of a level that
# sets IFU_ECO_SETUP_MARGIN, ahead of the final database, netlist and GDS.

# worst paths by clock and loop, latencies, Vt share
REPORT_STAGE ?= 4_cts
report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_loops.tcl REPORT_STAGE=$(REPORT_STAGE) \
	  RUN_LOG_NAME_STEM=loops_$(REPORT_STAGE)

# early static IR at the peak load; the top takes the partition's power
IR_STAGE ?= 3_place
ir:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ir_early.tcl CORNERS=typical IR_STAGE=$(IR_STAGE) \
	  RUN_LOG_NAME_STEM=ir_$(IR_STAGE)
ifeq ($(LEVEL),ifu)
ir: partition-ir
partition-ir:
	$(MAKE) ir LEVEL=ifu_predictor BUILD=$(CURDIR)/build/ifu_predictor
endif

check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

IMAGE_STAGE ?= 4_cts
image:
	mkdir -p $(BUILD)/images
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(RESULTS)/$(IMAGE_STAGE).odb IMAGE_DIR=$(BUILD)/images \
	  openroad -gui -no_splash $(CURDIR)/flow/scripts/image.tcl

# README picture: units coloured, supply and wiring hidden
floorplan-image:
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  openroad -threads 1 -gui -no_splash -exit $(CURDIR)/flow/scripts/image_floorplan.tcl

clean:
	rm -rf $(BUILD)

# hand-off views of the routed levels with a manifest (flow/scripts/handoff.sh);
# HANDOFF_TOP_RUN and HANDOFF_PARTITION_RUN give the run numbers
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_THREADS ?= 3
handoff:
	$(MAKE) final LEVEL=ifu
	FLOW_HOME=$(FLOW_HOME) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_TOP_RUN=$(HANDOFF_TOP_RUN) HANDOFF_PARTITION_RUN=$(HANDOFF_PARTITION_RUN) \
	  bash flow/scripts/handoff.sh $(HANDOFF)

# every level from a clean checkout to GDS, both sign-off runs and the
# project's own checks; a failing step does not stop the rest
OWN_CHECKS = check-ir-sources check-four-state check-isolation check-status-crossing check-scan-shift check-slvt check-bumps \
  check-utilization check-upf check-flat-timing check-idle-power check-macro-power check-port-slew \
  report-breakdown
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) final LEVEL=ifu
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run signoff/ifu_predictor.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ifu_predictor || status=1; \
	signoff run signoff/ifu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ifu || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# the project's own checks of targets that sign-off does not measure
include flow/checks.mk
