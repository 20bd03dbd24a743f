# Violetear IFU build: make <stage> LEVEL=ifu|ifu_predictor

LEVEL ?= ifu
FLOW_HOME ?= /opt/orfs/flow
BUILD = $(CURDIR)/build/$(LEVEL)

# The platform sets DONT_USE_CELLS itself, so only the command line can add
# to it. DFFHQx4 has no scan twin, so flops map to DFFHQN instead.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(BUILD) \
  NUM_CORES=8 \
  DONT_USE_CELLS="$(DONT_USE)"

RESULTS = $(BUILD)/results/asap7/$(LEVEL)/base

.PHONY: synth floorplan place cts route final views view-files report ir partition-ir check image clean ci

# The top reads the partition as a macro, so its views come first.
ifeq ($(LEVEL),ifu)
synth floorplan place cts route final: views
views:
	$(MAKE) views LEVEL=ifu_predictor
else
views: cts
	$(MAKE) view-files LEVEL=$(LEVEL)

# One session a corner, from after the partition's clock tree
VIEW_STAGE = 4_cts
VIEWS = $(BUILD)/views/$(LEVEL)_typical.lib
view-files: $(VIEWS)
$(VIEWS): $(RESULTS)/$(VIEW_STAGE).odb
	mkdir -p $(BUILD)/views
	for corner in slow fast typical; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl CORNERS=$$corner \
	    VIEW_STAGE=$(VIEW_STAGE) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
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
	$(MAKE) ir LEVEL=ifu_predictor
endif

check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

IMAGE_STAGE ?= 4_cts
image:
	mkdir -p $(BUILD)/images
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(RESULTS)/$(IMAGE_STAGE).odb IMAGE_DIR=$(BUILD)/images \
	  openroad -gui -no_splash $(CURDIR)/flow/scripts/image.tcl

clean:
	rm -rf $(BUILD)

# landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# the project's own checks of targets that sign-off does not measure
include flow/checks.mk
