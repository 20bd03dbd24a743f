# Project checks of the targets that sign-off does not measure

CHECK_TOP = $(CURDIR)/build/ifu/results/asap7/ifu/base
CHECK_PARTITION = $(CURDIR)/build/ifu_predictor/results/asap7/ifu_predictor/base
CHECK_OPENROAD = openroad -exit -no_splash -threads 2

# newest netlist and database of each level
check_newest = $(firstword $(wildcard $(addprefix $(1)/,$(2))))
CHECK_NETLISTS = 6_final.v 1_2_yosys.v
CHECK_DATABASES = 6_final.odb 5_route.odb 4_cts.odb 3_place.odb 2_floorplan.odb
CHECK_TOP_NETLIST ?= $(call check_newest,$(CHECK_TOP),$(CHECK_NETLISTS))
CHECK_PARTITION_NETLIST ?= $(call check_newest,$(CHECK_PARTITION),$(CHECK_NETLISTS))
CHECK_TOP_ODB ?= $(call check_newest,$(CHECK_TOP),$(CHECK_DATABASES))
CHECK_PARTITION_ODB ?= $(call check_newest,$(CHECK_PARTITION),$(CHECK_DATABASES))

# Utilization is a floorplan target, so it reads the placed databases.
CHECK_PLACED = 3_place.odb 2_floorplan.odb
CHECK_TOP_PLACED ?= $(call check_newest,$(CHECK_TOP),$(CHECK_PLACED))
CHECK_PARTITION_PLACED ?= $(call check_newest,$(CHECK_PARTITION),$(CHECK_PLACED))

# Chains are stitched after global placement.
CHECK_STITCHED = 6_final.odb 5_route.odb 4_cts.odb 3_place.odb
CHECK_TOP_STITCHED ?= $(call check_newest,$(CHECK_TOP),$(CHECK_STITCHED))
CHECK_PARTITION_STITCHED ?= $(call check_newest,$(CHECK_PARTITION),$(CHECK_STITCHED))

# An empty name would make a script fall back to other inputs, so it stops here.
check_need = @test -n "$(2)" || { echo "FAIL $(1): no $(3) built yet"; exit 1; }

.PHONY: check-port-slew check-macro-power check-four-state check-isolation check-status-crossing check-scan-shift check-slvt check-bumps check-utilization check-idle-power check-upf ir-sources check-ir-sources

check-four-state:
	$(call check_need,four_state,$(CHECK_TOP_NETLIST),top netlist)
	$(call check_need,four_state,$(CHECK_PARTITION_NETLIST),partition netlist)
	bash scripts/four_state.sh
	bash scripts/four_state.sh $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST)

check-isolation:
	$(call check_need,isolation,$(CHECK_TOP_NETLIST),top netlist)
	$(call check_need,isolation,$(CHECK_PARTITION_NETLIST),partition netlist)
	bash scripts/isolation_sim.sh $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST)

# BIST status into ring_clk on RTL, with synchronizers that resolve a
# changing bit at random one edge late
check-status-crossing:
	bash scripts/status_crossing.sh

check-scan-shift:
	$(call check_need,scan_shift,$(CHECK_TOP_STITCHED),placed top database)
	$(call check_need,scan_shift,$(CHECK_PARTITION_STITCHED),placed partition database)
	bash scripts/scan_shift.sh $(CHECK_TOP_STITCHED) $(CHECK_PARTITION_STITCHED)

# each level alone, then both together
check-slvt:
	$(call check_need,slvt_share,$(CHECK_TOP_ODB),top database)
	$(call check_need,slvt_share,$(CHECK_PARTITION_ODB),partition database)
	$(CHECK_OPENROAD) -db $(CHECK_PARTITION_ODB) scripts/slvt_share.tcl
	$(CHECK_OPENROAD) -db $(CHECK_TOP_ODB) scripts/slvt_share.tcl
	PARTITION_ODB=$(CHECK_PARTITION_ODB) $(CHECK_OPENROAD) -db $(CHECK_TOP_ODB) scripts/slvt_share.tcl

check-bumps:
	$(call check_need,bump_map,$(CHECK_TOP_ODB),top database)
	python3 scripts/bump_map.py --odb $(CHECK_TOP_ODB)

check-utilization:
	$(call check_need,utilization,$(CHECK_TOP_PLACED),placed top database)
	$(call check_need,utilization,$(CHECK_PARTITION_PLACED),placed partition database)
	PARTITION_ODB=$(CHECK_PARTITION_PLACED) $(CHECK_OPENROAD) -db $(CHECK_TOP_PLACED) scripts/utilization.tcl

# power intent against the top's netlist
check-upf:
	$(call check_need,upf,$(CHECK_TOP_NETLIST),top netlist)
	UPF=upf/ifu.upf TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  PARTITION_LEF=build/ifu_predictor/views/ifu_predictor.lef \
	  PARTITION_LIB=build/ifu_predictor/views/ifu_predictor_typical.lib \
	  $(CHECK_OPENROAD) scripts/upf_check.tcl

# Idle power is a figure of the finished layout, so it takes the final
# netlists and parasitics of both levels and nothing older.
IDLE_TOP_NETLIST ?= $(CHECK_TOP)/6_final.v
IDLE_PARTITION_NETLIST ?= $(CHECK_PARTITION)/6_final.v
IDLE_TOP_SPEF ?= $(CHECK_TOP)/6_final.spef
IDLE_PARTITION_SPEF ?= $(CHECK_PARTITION)/6_final.spef

check-idle-power:
	bash scripts/idle_power.sh $(IDLE_TOP_NETLIST) $(IDLE_PARTITION_NETLIST) $(IDLE_TOP_SPEF) $(IDLE_PARTITION_SPEF)

# Flat timing and the clock measurement read the final netlists, parasitics
# and databases of both levels, and nothing older.
FLAT_TOP_NETLIST ?= $(CHECK_TOP)/6_final.v
FLAT_TOP_SPEF ?= $(CHECK_TOP)/6_final.spef
FLAT_PARTITION_NETLIST ?= $(CHECK_PARTITION)/6_final.v
FLAT_PARTITION_SPEF ?= $(CHECK_PARTITION)/6_final.spef
SKEW_TOP_ODB ?= $(CHECK_TOP)/6_final.odb
SKEW_PARTITION_ODB ?= $(CHECK_PARTITION)/6_final.odb
SKEW_PARTITION_VIEWS ?= $(CURDIR)/build/ifu_predictor/views

# power by class and hold-repair cells by path, from the idle power check's
# classes, flat timing's hold slack through each hold cell and the tree
# stage's databases
BREAKDOWN_OUT = $(CURDIR)/build/checks/breakdown
BREAKDOWN_TOP_TREE ?= $(CHECK_TOP)/4_cts.odb
BREAKDOWN_PARTITION_TREE ?= $(CHECK_PARTITION)/4_cts.odb

.PHONY: report-breakdown
report-breakdown:
	mkdir -p $(BREAKDOWN_OUT)
	HOLD_LIST=$(BREAKDOWN_OUT)/tree_hold_top.txt $(CHECK_OPENROAD) -db $(BREAKDOWN_TOP_TREE) scripts/list_hold_cells.tcl
	HOLD_LIST=$(BREAKDOWN_OUT)/tree_hold_partition.txt $(CHECK_OPENROAD) -db $(BREAKDOWN_PARTITION_TREE) \
	  scripts/list_hold_cells.tcl
	python3 scripts/breakdown.py --instances build/checks/idle_power/instances.tsv \
	  --flat build/checks/flat_timing --tree-top $(BREAKDOWN_OUT)/tree_hold_top.txt \
	  --tree-partition $(BREAKDOWN_OUT)/tree_hold_partition.txt --out $(BREAKDOWN_OUT)/breakdown.txt

.PHONY: check-flat-timing check-clock-skew

check-flat-timing:
	bash scripts/flat_timing.sh $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF)

# cell libraries of a corner as the platform lists them for the project's
# threshold voltages, as shell text for a recipe
check_libs = $$($(MAKE) -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ifu/config.mk print-$(1) | sed -n 's/^$(1): //p')

SKEW_OUT = $(CURDIR)/build/checks/clock_skew
CHECK_STA = sta -no_splash -threads 2 -exit
skew_failed = { grep -h FAIL $(1) || tail -5 $(1); exit 1; }

# each level alone and flat, at one corner
skew_corner = libs="$(call check_libs,$(2))"; \
  export FLOW_HOME=$(FLOW_HOME) SKEW_CORNER=$(1) SKEW_LIBS="$$libs" SKEW_OUT=$(SKEW_OUT); \
  SKEW_VIEW=ifu_predictor SKEW_ODB=$(SKEW_PARTITION_ODB) SKEW_SPEF=$(FLAT_PARTITION_SPEF) \
    SKEW_SDC=constraints/ifu_predictor.sdc $(CHECK_OPENROAD) scripts/clock_skew.tcl \
    > $(SKEW_OUT)/ifu_predictor_$(1).log 2>&1 || $(call skew_failed,$(SKEW_OUT)/ifu_predictor_$(1).log); \
  SKEW_VIEW=ifu SKEW_ODB=$(SKEW_TOP_ODB) SKEW_SPEF=$(FLAT_TOP_SPEF) SKEW_SDC=constraints/ifu.sdc \
    SKEW_PARTITION_LIB=$(SKEW_PARTITION_VIEWS)/ifu_predictor_$(1).lib $(CHECK_OPENROAD) scripts/clock_skew.tcl \
    > $(SKEW_OUT)/ifu_$(1).log 2>&1 || $(call skew_failed,$(SKEW_OUT)/ifu_$(1).log); \
  SKEW_VIEW=flat FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
    FLAT_SDC=constraints/ifu.sdc $(CHECK_STA) scripts/clock_skew.tcl \
    > $(SKEW_OUT)/flat_$(1).log 2>&1 || $(call skew_failed,$(SKEW_OUT)/flat_$(1).log)

check-clock-skew:
	rm -rf $(SKEW_OUT)
	mkdir -p $(SKEW_OUT)
	$(call skew_corner,slow,WC_NLDM_LIB_FILES)
	$(call skew_corner,fast,BC_NLDM_LIB_FILES)
	{ printf "%-14s %-6s %-9s %-24s %6s %5s %9s %9s %9s %8s %8s\n" view corner clock sinks pins unclocked \
	    min_ps mean_ps max_ps skew_ps ocv_ps; cat $(SKEW_OUT)/*_SS.txt $(SKEW_OUT)/*_FF.txt; } > $(SKEW_OUT)/clock_skew.txt
	cat $(SKEW_OUT)/clock_skew.txt

# IR feed points of both levels, from the top's floorplan: `make ir-sources`
# writes the committed files, and check-ir-sources fails when they are stale
IR_SOURCES_ODB = $(CHECK_TOP)/2_floorplan.odb
IR_SOURCES_OUT ?= signoff
ir-sources:
	$(call check_need,ir_sources,$(wildcard $(IR_SOURCES_ODB)),top floorplan)
	mkdir -p $(IR_SOURCES_OUT) build/checks
	printf 'read_db %s\nsource scripts/ir_sources.tcl\n' $(IR_SOURCES_ODB) > build/checks/ir_sources_top.tcl
	printf 'read_db %s\nsource scripts/partition_ir_sources.tcl\n' $(IR_SOURCES_ODB) > build/checks/ir_sources_partition.tcl
	BUMPS_CSV=flow/ifu/bumps.csv SOURCES_TOML=$(IR_SOURCES_OUT)/ifu.sources.toml \
	  $(CHECK_OPENROAD) build/checks/ir_sources_top.tcl
	SOURCES_TOML=$(IR_SOURCES_OUT)/ifu_predictor.sources.toml \
	  $(CHECK_OPENROAD) build/checks/ir_sources_partition.tcl

check-ir-sources:
	mkdir -p build/checks/ir_sources
	$(MAKE) ir-sources IR_SOURCES_OUT=build/checks/ir_sources
	diff -q build/checks/ir_sources/ifu.sources.toml signoff/ifu.sources.toml
	diff -q build/checks/ir_sources/ifu_predictor.sources.toml signoff/ifu_predictor.sources.toml
	@echo "PASS ir_sources: both levels' feed points match the top's floorplan"

# The register files' power as sign-off's power check counted it, against
# the specification's peak load
check-macro-power:
	mkdir -p build/checks
	python3 scripts/macro_power.py build/signoff/ifu/power/instances.tsv \
	  build/signoff/ifu_predictor/power/instances.tsv --out build/checks/macro_power.txt

# Slew at the top's output ports and the partition's input pins in
# sign-off's own extraction of the top, within 90% of the limit
check-port-slew:
	bash scripts/port_slew.sh build/signoff/ifu/layout/final.odb build/signoff/ifu/parasitics/SS.spef \
	  build/signoff/ifu/parasitics/FF.spef build/ifu_predictor/views
