TOP := feale_dre
WINDOW_DEPTH ?= 192
THREADS ?= 8

KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_DIR ?= build/tech
BUILD_DIR ?= build
RUNS_DIR := runs

RTL_SOURCES ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC := constraints/func.sdc
SDC_HELPER_DIR := /opt/signoff

include $(wildcard tools/*.mk)
.DEFAULT_GOAL := all

export TOP WINDOW_DEPTH THREADS TECH_DIR BUILD_DIR SDC_HELPER_DIR PNR_HOOKS

.PHONY: all tech synth floorplan pdn scan place cts global_route route gds views check-views clock-report picture-route ci-flow route-checks vt-share signoff picture check-floorplan grid-share model early function-checks ci check-async-resets clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# Each stage has an .inputs file that holds the hashes of its inputs and its settings.
# It is rewritten only when that content changes, so make reruns a stage on content, not on dates.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

run_stage = mkdir -p $(BUILD_DIR)/$(2) && $(pnr_run) flow/$(1).tcl > $(BUILD_DIR)/$(2)/$(1).log 2>&1 || { tail -30 $(BUILD_DIR)/$(2)/$(1).log; exit 1; }

# seven-layer technology
TECH_FILES := lef/asap7_tech_1x_201209.lef setRC.tcl openRoad/make_tracks.tcl KLayout/asap7.lyt KLayout/asap7.lyp
TECH_STAMP := $(TECH_DIR)/derived.sha256

tech: $(TECH_STAMP)

$(TECH_DIR).inputs: flow/tech/derive.tcl $(addprefix $(KIT_DIR)/,$(TECH_FILES)) FORCE
	$(call record_inputs,kit=$(KIT_DIR))

$(TECH_STAMP): $(TECH_DIR).inputs
	tclsh flow/tech/derive.tcl $(KIT_DIR) $(TECH_DIR)
	cd $(TECH_DIR) && sha256sum $(TECH_FILES) > $(notdir $@)

# synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
NETLIST_SDC := $(SYNTH_DIR)/$(TOP).sdc

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(RTL_SOURCES) tools/synth.tcl $(FUNC_SDC) $(TECH_STAMP) FORCE
	$(call record_inputs,top=$(TOP) depth=$(WINDOW_DEPTH) effort=$(SYNTH_EFFORT))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(abspath $(RTL_SOURCES))" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(synth_run) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(NETLIST_SDC)
	@grep -h "cells$$" $(SYNTH_DIR)/cells.txt | head -1

# floorplan, power grid, scan flops and placement, one database each
floorplan: $(BUILD_DIR)/floorplan/floorplan.odb
pdn: $(BUILD_DIR)/pdn/pdn.odb
scan: $(BUILD_DIR)/scan/scan.odb
place: $(BUILD_DIR)/place/place.odb

STAGE_COMMON := flow/settings.tcl $(TECH_STAMP) $(wildcard tools/pnr_hooks.tcl)

$(BUILD_DIR)/floorplan/inputs.sha256: flow/floorplan.tcl $(NETLIST) $(STAGE_COMMON) FORCE
	$(call record_inputs,)
$(BUILD_DIR)/floorplan/floorplan.odb: $(BUILD_DIR)/floorplan/inputs.sha256
	$(call run_stage,floorplan,floorplan)

$(BUILD_DIR)/pdn/inputs.sha256: flow/pdn.tcl $(BUILD_DIR)/floorplan/floorplan.odb $(STAGE_COMMON) FORCE
	$(call record_inputs,)
$(BUILD_DIR)/pdn/pdn.odb: $(BUILD_DIR)/pdn/inputs.sha256
	$(call run_stage,pdn,pdn)

$(BUILD_DIR)/scan/inputs.sha256: flow/scan_swap.tcl $(BUILD_DIR)/pdn/pdn.odb $(STAGE_COMMON) FORCE
	$(call record_inputs,)
$(BUILD_DIR)/scan/scan.odb: $(BUILD_DIR)/scan/inputs.sha256
	$(call run_stage,scan_swap,scan)

$(BUILD_DIR)/place/inputs.sha256: flow/place.tcl flow/port_registers.tcl flow/scan_stitch.tcl $(BUILD_DIR)/scan/scan.odb $(NETLIST_SDC) $(STAGE_COMMON) FORCE
	$(call record_inputs,)
$(BUILD_DIR)/place/place.odb: $(BUILD_DIR)/place/inputs.sha256
	$(call run_stage,place,place)

# clock tree with timing repair at both corners
cts: $(BUILD_DIR)/cts/cts.odb

$(BUILD_DIR)/cts/inputs.sha256: flow/cts.tcl $(BUILD_DIR)/place/place.odb $(NETLIST_SDC) $(STAGE_COMMON) FORCE
	$(call record_inputs,)
$(BUILD_DIR)/cts/cts.odb: $(BUILD_DIR)/cts/inputs.sha256
	$(call run_stage,cts,cts)

# global route with repair on its parasitics; it stops on overflow
global_route: $(BUILD_DIR)/global_route/global_route.odb

$(BUILD_DIR)/global_route/inputs.sha256: flow/global_route.tcl $(BUILD_DIR)/cts/cts.odb $(NETLIST_SDC) $(STAGE_COMMON) FORCE
	$(call record_inputs,)
$(BUILD_DIR)/global_route/global_route.odb: $(BUILD_DIR)/global_route/inputs.sha256
	$(call run_stage,global_route,global_route)

# detailed route, fill, netlist and extraction
route: $(BUILD_DIR)/route/route.odb

$(BUILD_DIR)/route/inputs.sha256: flow/route.tcl $(BUILD_DIR)/global_route/global_route.odb $(NETLIST_SDC) $(TECH_DIR)/rcx_patterns.rules $(STAGE_COMMON) FORCE
	$(call record_inputs,)
$(BUILD_DIR)/route/route.odb: $(BUILD_DIR)/route/inputs.sha256
	$(call run_stage,route,route)

# GDS stream with the cells' layouts, held to the seven layers
PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS := $(BUILD_DIR)/gds/$(TOP).gds

gds: $(GDS)

$(BUILD_DIR)/gds/inputs.sha256: flow/gds.py scripts/check_gds_layers.py $(BUILD_DIR)/route/route.odb $(TECH_STAMP) FORCE
	$(call record_inputs,)
$(GDS): $(BUILD_DIR)/gds/inputs.sha256
	$(PYTHON) flow/gds.py > $(BUILD_DIR)/gds/gds.log 2>&1 || { tail -30 $(BUILD_DIR)/gds/gds.log; exit 1; }
	$(PYTHON) scripts/check_gds_layers.py $@ $(KIT_DIR)/KLayout/asap7.lyt > $(BUILD_DIR)/gds/layers.log || { cat $(BUILD_DIR)/gds/layers.log; rm -f $@; exit 1; }
	@tail -1 $(BUILD_DIR)/gds/layers.log

# hand-off views: Liberty for each corner and SDC for each mode, each in a session of its own
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

views: $(VIEWS_DIR)/views.sha256

$(VIEWS_DIR)/inputs.sha256: flow/views.tcl $(BUILD_DIR)/route/route.odb $(GDS) constraints/func.sdc constraints/shift.sdc $(STAGE_COMMON) FORCE
	$(call record_inputs,corners=$(VIEW_CORNERS) modes=$(VIEW_MODES))
$(VIEWS_DIR)/views.sha256: $(VIEWS_DIR)/inputs.sha256
	for corner in $(VIEW_CORNERS); do \
	    VIEWS_CORNER=$$corner $(pnr_run) flow/views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 || { tail -30 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEWS_MODE=$$mode $(pnr_run) flow/views.tcl > $(VIEWS_DIR)/$$mode.log 2>&1 || { tail -30 $(VIEWS_DIR)/$$mode.log; exit 1; }; \
	done
	cp $(GDS) $(VIEWS_DIR)/$(TOP).gds
	cd $(VIEWS_DIR) && sha256sum $(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(addprefix $(TOP)_,$(addsuffix .lib,$(VIEW_CORNERS)) $(addsuffix .sdc,$(VIEW_MODES))) > $(notdir $@)
	@cat $@

# hand-off views read back as the chip team reads them, each corner in sessions of its own
check-views: $(VIEWS_DIR)/views.sha256
	mkdir -p $(BUILD_DIR)/check_views
	VIEWS_DIR=$(VIEWS_DIR) KIT_DIR=$(KIT_DIR) PYTHON=$(PYTHON) CHECK_VIEWS_WORK=$(BUILD_DIR)/check_views \
	    openroad -no_init -no_splash -exit scripts/check_views.tcl > $(BUILD_DIR)/check_views/check.log 2>&1 \
	    || { grep -E '^(FAIL|check_views)' $(BUILD_DIR)/check_views/check.log; exit 1; }
	@grep -E '^(pass|note|check_views)' $(BUILD_DIR)/check_views/check.log

# skew and insertion delay of the routed clocks, one session for each corner
clock-report: $(BUILD_DIR)/route/route.odb
	for corner in slow typical fast; do \
	    CLOCK_DEF=$(BUILD_DIR)/route/$(TOP).def CLOCK_SPEF=$(BUILD_DIR)/route/$(TOP).spef CLOCK_CORNER=$$corner \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(BUILD_DIR)/route/clock_$$corner.rpt 2>&1 \
	    || failed=1; grep -hE '^(clock|core_clk|apb_clk|FAIL)' $(BUILD_DIR)/route/clock_$$corner.rpt; \
	done; exit $${failed:-0}

# checks on the placed design and the grid
check-floorplan: $(BUILD_DIR)/place/place.odb
	CHECK_DEF=$(BUILD_DIR)/floorplan/$(TOP).def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/floorplan/check.log 2>&1 || { grep -E '^(FAIL|check)' $(BUILD_DIR)/floorplan/check.log; exit 1; }
	CHECK_DEF=$(BUILD_DIR)/place/$(TOP).def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/place/check.log 2>&1 || { grep -E '^(FAIL|check)' $(BUILD_DIR)/place/check.log; exit 1; }
	@grep -hE '^(FAIL|check_floorplan)' $(BUILD_DIR)/floorplan/check.log $(BUILD_DIR)/place/check.log

# only the reset synchronizers may have an asynchronous clear (second review, case 2)
check-async-resets: $(BUILD_DIR)/place/place.odb
	CHECK_DEF=$(BUILD_DIR)/place/$(TOP).def openroad -no_init -no_splash -exit scripts/check_async_resets.tcl \
	    > $(BUILD_DIR)/place/async_resets.log 2>&1 || { grep -E '^(FAIL|check)' $(BUILD_DIR)/place/async_resets.log; exit 1; }
	@grep -E '^check_async_resets' $(BUILD_DIR)/place/async_resets.log

# threshold flavours of the routed logic cells, SLVT against the specification's limit
vt-share: $(BUILD_DIR)/route/route.odb
	VT_DEF=$(BUILD_DIR)/route/$(TOP).def tclsh scripts/check_vt_share.tcl > $(BUILD_DIR)/route/vt_share.log \
	    || { cat $(BUILD_DIR)/route/vt_share.log; exit 1; }
	@cat $(BUILD_DIR)/route/vt_share.log

grid-share: $(BUILD_DIR)/pdn/pdn.odb
	GRID_DEF=$(BUILD_DIR)/pdn/$(TOP).def openroad -no_init -no_splash -exit scripts/grid_share.tcl \
	    > $(BUILD_DIR)/pdn/grid_share.log 2>&1 || { grep -vE '^\[' $(BUILD_DIR)/pdn/grid_share.log; exit 1; }
	@grep -E '^(M[4-7] |layer|grid_share)' $(BUILD_DIR)/pdn/grid_share.log

# layout picture of the placed design
picture: $(BUILD_DIR)/place/place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1
	@ls -l $(RUNS_DIR)/placement.png

# layout picture of the routed design
picture-route: $(BUILD_DIR)/route/route.odb
	PICTURE_ROUTED=1 PICTURE_DEF=$(BUILD_DIR)/route/$(TOP).def PICTURE_PNG=$(RUNS_DIR)/routed.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(BUILD_DIR)/route/picture.log 2>&1
	@ls -l $(RUNS_DIR)/routed.png

# full-size flow through detailed routing and the GDS, as CI runs it, with the floorplan, grid, reset and threshold checks
ci-flow:
	$(MAKE) THREADS=8 gds
	$(MAKE) THREADS=8 check-floorplan grid-share check-async-resets vt-share
	@ls -l $(BUILD_DIR)/place/$(TOP).def $(BUILD_DIR)/route/$(TOP).def $(BUILD_DIR)/route/$(TOP).v $(GDS)

# sign-off groups that judge the routed layout without the decks: router markers, opens and shorts,
# macros, supplies, slack in both modes at both corners, and slews and loads. Unconstrained
# endpoints, constraints that match nothing and exceptions are judged by the early run on the
# placed design, and the clocks' latency and skew by the whole run and the clock report.
ROUTE_CHECKS ?= routing,macros,grid,slack,electrical
route-checks: $(GDS)
	signoff run signoff/$(TOP).toml --only $(ROUTE_CHECKS) -j 8 --out $(BUILD_DIR)/signoff/route

model:
	$(MAKE) -C protocol

# constraints and taps of the placed design, in every mode and corner
early: $(BUILD_DIR)/place/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD_DIR)/place/$(TOP).def --out $(BUILD_DIR)/signoff/early

# function checks that CI runs on every landing
CI_CHECKS ?= lock,design,bench,coverage,mutants
function-checks:
	signoff run signoff/$(TOP).toml --only $(CI_CHECKS) -j 8 --out $(BUILD_DIR)/signoff/function

# the test command: function checks, the full-size flow, the early sign-off and equivalence
ci:
	signoff lock
	$(MAKE) function-checks
	$(MAKE) ci-flow
	$(MAKE) route-checks
	$(MAKE) early
	$(MAKE) EQUIVALENCE_NETLIST=$(BUILD_DIR)/route/$(TOP).v equivalence
	$(MAKE) scan-sim reset-sim
	@echo "ci: every step passed"

# every result from the committed files: the flow to the GDS and the hand-off views, the own checks,
# the simulations of the scan chains and of the reset, then the whole sign-off run
# (SIGNOFF_ARGS=--record renews runs/signoff.csv)
signoff:
	$(MAKE) THREADS=8 gds views
	$(MAKE) THREADS=8 check-floorplan grid-share check-async-resets vt-share clock-report check-views
	$(MAKE) scan-sim reset-sim
	signoff run signoff/$(TOP).toml -j 4 $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/$(TOP)

clean-flow:
	rm -rf $(TECH_DIR) $(TECH_DIR).inputs $(addprefix $(BUILD_DIR)/,synth floorplan pdn scan place)

FORCE:
