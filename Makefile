TOP := feale_dre
# the release that the targets take (see below where the releases are told apart)
RELEASE ?= 3.1
# releases 2.0, 3.0 and 3.1 are built in folders of their own, where their stage names are
# forwarded; elsewhere a stage's name stands for its database in this build folder
STAGE_ALIASES := $(if $(filter 2.0 3.0 3.1,$(RELEASE)),,yes)
WINDOW_DEPTH ?= 192
THREADS ?= 8

KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_DIR ?= build/tech
BUILD_DIR ?= build
RUNS_DIR := runs

RTL_SOURCES ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC := constraints/func.sdc
# the core clock's period, read ahead of the functional constraints: 1.45 GHz unless a release
# folder names another grade's file
PERIOD_SDC ?= constraints/period.sdc
# settings of a release's flow that differ from flow/settings.tcl, sourced at its end
FLOW_SETTINGS ?=
SDC_HELPER_DIR := /opt/signoff

include $(wildcard tools/*.mk)
.DEFAULT_GOAL := all

export TOP WINDOW_DEPTH THREADS TECH_DIR BUILD_DIR SDC_HELPER_DIR PNR_HOOKS PIN_LIST FLOW_SETTINGS

.PHONY: status-crossing eco grid-eco release-1.2 release-2.0 release-3.0 signoff-3.0 signoff-2.0 picture-grid ir-estimate signoff-1.2 signoff-1.1 layout final-equivalence final-sims signoff-1.0 all tech synth floorplan pdn scan place cts global_route route gds views check-views clock-report picture-route ci-flow route-checks vt-share signoff picture check-floorplan grid-share model early function-checks ci check-async-resets clean-flow FORCE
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

ifdef STAGE_ALIASES
synth: $(NETLIST)
endif

$(SYNTH_DIR)/inputs.sha256: $(RTL_SOURCES) tools/synth.tcl $(PERIOD_SDC) $(FUNC_SDC) $(TECH_STAMP) FORCE
	$(call record_inputs,top=$(TOP) depth=$(WINDOW_DEPTH) effort=$(SYNTH_EFFORT))

# synthesize SOURCES into FOLDER, against the functional constraints with the period ahead of
# them, which the later stages read from the same folder
define synthesize
	@mkdir -p $(1)
	cat $(PERIOD_SDC) $(FUNC_SDC) > $(1)/$(TOP).sdc
	SYNTH_DIR=$(1) SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(abspath $(2))" \
	SYNTH_SDC=$(1)/$(TOP).sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(synth_run) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	@grep -h "cells$$" $(1)/cells.txt | head -1
endef

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(RTL_SOURCES))

# floorplan, power grid, scan flops and placement, one database each
ifdef STAGE_ALIASES
floorplan: $(BUILD_DIR)/floorplan/floorplan.odb
pdn: $(BUILD_DIR)/pdn/pdn.odb
scan: $(BUILD_DIR)/scan/scan.odb
place: $(BUILD_DIR)/place/place.odb
endif

STAGE_COMMON := flow/settings.tcl $(FLOW_SETTINGS) $(TECH_STAMP) $(wildcard tools/pnr_hooks.tcl)

$(BUILD_DIR)/floorplan/inputs.sha256: flow/floorplan.tcl $(NETLIST) $(STAGE_COMMON) FORCE
	$(call record_inputs,)
$(BUILD_DIR)/floorplan/floorplan.odb: $(BUILD_DIR)/floorplan/inputs.sha256
	$(call run_stage,floorplan,floorplan)

# releases 2.0 and 3.0 build their own grid (flow/pdn_2.0.tcl) and place an earlier release's
# pins from PIN_LIST; the releases before take flow/pdn.tcl
PDN_SCRIPT ?= flow/pdn.tcl
PIN_LIST ?=
$(BUILD_DIR)/pdn/inputs.sha256: $(PDN_SCRIPT) $(PIN_LIST) $(BUILD_DIR)/floorplan/floorplan.odb $(STAGE_COMMON) FORCE
	$(call record_inputs,)
$(BUILD_DIR)/pdn/pdn.odb: $(BUILD_DIR)/pdn/inputs.sha256
	$(call run_stage,$(basename $(notdir $(PDN_SCRIPT))),pdn)

$(BUILD_DIR)/scan/inputs.sha256: flow/scan_swap.tcl $(BUILD_DIR)/pdn/pdn.odb $(STAGE_COMMON) FORCE
	$(call record_inputs,)
$(BUILD_DIR)/scan/scan.odb: $(BUILD_DIR)/scan/inputs.sha256
	$(call run_stage,scan_swap,scan)

$(BUILD_DIR)/place/inputs.sha256: flow/place.tcl flow/port_registers.tcl flow/scan_stitch.tcl $(BUILD_DIR)/scan/scan.odb $(NETLIST_SDC) $(STAGE_COMMON) FORCE
	$(call record_inputs,)
$(BUILD_DIR)/place/place.odb: $(BUILD_DIR)/place/inputs.sha256
	$(call run_stage,place,place)

# clock tree with timing repair at both corners
ifdef STAGE_ALIASES
cts: $(BUILD_DIR)/cts/cts.odb
endif

$(BUILD_DIR)/cts/inputs.sha256: flow/cts.tcl $(BUILD_DIR)/place/place.odb $(NETLIST_SDC) $(STAGE_COMMON) FORCE
	$(call record_inputs,)
$(BUILD_DIR)/cts/cts.odb: $(BUILD_DIR)/cts/inputs.sha256
	$(call run_stage,cts,cts)

# global route with repair on its parasitics; it stops on overflow
ifdef STAGE_ALIASES
global_route: $(BUILD_DIR)/global_route/global_route.odb
endif

$(BUILD_DIR)/global_route/inputs.sha256: flow/global_route.tcl $(BUILD_DIR)/cts/cts.odb $(NETLIST_SDC) $(STAGE_COMMON) FORCE
	$(call record_inputs,)
$(BUILD_DIR)/global_route/global_route.odb: $(BUILD_DIR)/global_route/inputs.sha256
	$(call run_stage,global_route,global_route)

# detailed route, fill, netlist and extraction
ifdef STAGE_ALIASES
route: $(BUILD_DIR)/route/route.odb
endif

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

# release 1.1: functional ECO on the routed database of release 1.0. The RTL and bench
# changes are patches, applied to a copy of the frozen sources under the build folder.
ECO_DIR := $(BUILD_DIR)/eco
ECO_SOURCE_DIR := $(ECO_DIR)/source
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RTL := $(addprefix $(ECO_SOURCE_DIR)/,$(RTL_SOURCES))
ECO_DESIGN := $(ECO_SOURCE_DIR)/design.json
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_GDS := $(ECO_DIR)/gds/$(TOP).gds

eco: $(ECO_GDS) $(ECO_NETLIST)

$(ECO_SOURCE_DIR)/inputs.sha256: $(RTL_SOURCES) $(sort $(wildcard tb/*)) $(ECO_PATCHES) design.json scripts/eco_design.py FORCE
	$(call record_inputs,)
$(ECO_DESIGN): $(ECO_SOURCE_DIR)/inputs.sha256
	rm -rf $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/tb
	cp -r rtl tb $(ECO_SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE_DIR) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SOURCE_DIR) > $@
$(ECO_RTL): $(ECO_DESIGN)

$(ECO_DIR)/synth/inputs.sha256: $(ECO_DESIGN) $(ECO_RTL) tools/synth.tcl $(PERIOD_SDC) $(FUNC_SDC) $(TECH_STAMP) FORCE
	$(call record_inputs,top=$(TOP) depth=$(WINDOW_DEPTH) effort=$(SYNTH_EFFORT))
$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.sha256
	$(call synthesize,$(ECO_DIR)/synth,$(ECO_RTL))

# the change itself is scripted on the routed database; equivalence with the patched RTL proves it
$(ECO_DIR)/inputs.sha256: flow/eco.tcl $(BUILD_DIR)/route/route.odb $(NETLIST_SDC) $(TECH_DIR)/rcx_patterns.rules $(STAGE_COMMON) FORCE
	$(call record_inputs,)
$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha256
	$(call run_stage,eco,eco)
	@grep '^eco:' $(ECO_DIR)/eco.log

$(ECO_DIR)/gds/inputs.sha256: flow/gds.py scripts/check_gds_layers.py $(ECO_DIR)/eco.odb $(TECH_STAMP) FORCE
	$(call record_inputs,)
$(ECO_GDS): $(ECO_DIR)/gds/inputs.sha256
	GDS_DEF=$(ECO_DIR)/$(TOP).def GDS_OUT=$@ $(PYTHON) flow/gds.py > $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }
	$(PYTHON) scripts/check_gds_layers.py $@ $(KIT_DIR)/KLayout/asap7.lyt > $(@D)/layers.log || { cat $(@D)/layers.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/layers.log

# release 1.2: metal-only grid ECO on the routed database of release 1.1. The RTL is 1.1's,
# and the bench adds the checks of the interface's reset gaps.
GRID_DIR := $(BUILD_DIR)/grid_eco
GRID_SOURCE_DIR := $(GRID_DIR)/source
GRID_PATCHES := $(ECO_PATCHES) eco/bench_1.2.patch
GRID_RTL := $(addprefix $(GRID_SOURCE_DIR)/,$(RTL_SOURCES))
GRID_DESIGN := $(GRID_SOURCE_DIR)/design.json
GRID_GDS := $(GRID_DIR)/gds/$(TOP).gds

grid-eco: $(GRID_GDS) $(GRID_DESIGN)

$(GRID_SOURCE_DIR)/inputs.sha256: $(RTL_SOURCES) $(sort $(wildcard tb/*)) $(GRID_PATCHES) design.json scripts/eco_design.py FORCE
	$(call record_inputs,)
$(GRID_DESIGN): $(GRID_SOURCE_DIR)/inputs.sha256
	rm -rf $(GRID_SOURCE_DIR)/rtl $(GRID_SOURCE_DIR)/tb
	cp -r rtl tb $(GRID_SOURCE_DIR)/
	for patch in $(GRID_PATCHES); do patch -p1 -s -d $(GRID_SOURCE_DIR) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(GRID_SOURCE_DIR) > $@
$(GRID_RTL): $(GRID_DESIGN)

# the straps and the reroute, then setup and hold in each mode at both corners
$(GRID_DIR)/inputs.sha256: flow/grid_eco.tcl flow/grid_eco_timing.tcl $(ECO_DIR)/eco.odb $(NETLIST_SDC) constraints/shift.sdc $(TECH_DIR)/rcx_patterns.rules $(STAGE_COMMON) FORCE
	$(call record_inputs,)
$(GRID_DIR)/grid_eco.odb: $(GRID_DIR)/inputs.sha256
	$(call run_stage,grid_eco,grid_eco)
	for mode in func shift; do \
	    GRID_TIMING_MODE=$$mode $(pnr_run) flow/grid_eco_timing.tcl > $(GRID_DIR)/timing_$$mode.log 2>&1 || { tail -30 $(GRID_DIR)/timing_$$mode.log; exit 1; }; \
	done
	@grep -h '^grid_eco' $(GRID_DIR)/grid_eco.log | grep -v ' strap at x\| rails ending at x'
	@grep -h -A8 '^grid_eco' $(GRID_DIR)/timing_func.log $(GRID_DIR)/timing_shift.log | grep -v '^--\|^$$\|^\['

$(GRID_DIR)/gds/inputs.sha256: flow/gds.py scripts/check_gds_layers.py $(GRID_DIR)/grid_eco.odb $(TECH_STAMP) FORCE
	$(call record_inputs,)
$(GRID_GDS): $(GRID_DIR)/gds/inputs.sha256
	GDS_DEF=$(GRID_DIR)/$(TOP).def GDS_OUT=$@ $(PYTHON) flow/gds.py > $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }
	$(PYTHON) scripts/check_gds_layers.py $@ $(KIT_DIR)/KLayout/asap7.lyt > $(@D)/layers.log || { cat $(@D)/layers.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/layers.log

# release 2.0: scripted ECO on its routed database for the last misses against release 1.2's
# slack, then setup and hold in each mode at each corner, each in a session of its own
RESPIN_ECO_DIR := $(BUILD_DIR)/respin_eco
RESPIN_ECO_GDS := $(RESPIN_ECO_DIR)/gds/$(TOP).gds
TIMING_CORNERS := slow typical fast
TIMING_MODES := func shift

$(RESPIN_ECO_DIR)/inputs.sha256: flow/respin_eco.tcl flow/routed_eco.tcl flow/stage_timing.tcl $(BUILD_DIR)/route/route.odb $(NETLIST_SDC) constraints/shift.sdc $(TECH_DIR)/rcx_patterns.rules $(STAGE_COMMON) FORCE
	$(call record_inputs,corners=$(TIMING_CORNERS) modes=$(TIMING_MODES))
$(RESPIN_ECO_DIR)/respin_eco.odb: $(RESPIN_ECO_DIR)/inputs.sha256
	$(call run_stage,respin_eco,respin_eco)
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	    TIMING_STAGE=respin_eco TIMING_MODE=$$mode TIMING_CORNER=$$corner $(pnr_run) flow/stage_timing.tcl \
	        > $(RESPIN_ECO_DIR)/timing_$${mode}_$$corner.log 2>&1 || { tail -30 $(RESPIN_ECO_DIR)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@grep -h '^respin_eco:' $(RESPIN_ECO_DIR)/respin_eco.log $(RESPIN_ECO_DIR)/timing_*.log | grep -v 'tightened\|hold slack by group'

$(RESPIN_ECO_DIR)/gds/inputs.sha256: flow/gds.py scripts/check_gds_layers.py $(RESPIN_ECO_DIR)/respin_eco.odb $(TECH_STAMP) FORCE
	$(call record_inputs,)
$(RESPIN_ECO_GDS): $(RESPIN_ECO_DIR)/gds/inputs.sha256
	GDS_DEF=$(RESPIN_ECO_DIR)/$(TOP).def GDS_OUT=$@ $(PYTHON) flow/gds.py > $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }
	$(PYTHON) scripts/check_gds_layers.py $@ $(KIT_DIR)/KLayout/asap7.lyt > $(@D)/layers.log || { cat $(@D)/layers.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/layers.log

# release 3.0: scripted ECO on its routed database for the last misses at 1.55 GHz, then setup
# and hold in each mode at each corner, each in a session of its own
SPEED_ECO_DIR := $(BUILD_DIR)/speed_eco
SPEED_ECO_GDS := $(SPEED_ECO_DIR)/gds/$(TOP).gds

$(SPEED_ECO_DIR)/inputs.sha256: flow/speed_eco.tcl flow/routed_eco.tcl flow/stage_timing.tcl $(BUILD_DIR)/route/route.odb $(NETLIST_SDC) constraints/shift.sdc $(TECH_DIR)/rcx_patterns.rules $(STAGE_COMMON) FORCE
	$(call record_inputs,corners=$(TIMING_CORNERS) modes=$(TIMING_MODES))
$(SPEED_ECO_DIR)/speed_eco.odb: $(SPEED_ECO_DIR)/inputs.sha256
	export SPEED_ECO_PASS=setup && $(call run_stage,speed_eco,speed_eco_setup)
	export SPEED_ECO_PASS=hold && $(call run_stage,speed_eco,speed_eco)
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	    TIMING_STAGE=speed_eco TIMING_MODE=$$mode TIMING_CORNER=$$corner $(pnr_run) flow/stage_timing.tcl \
	        > $(SPEED_ECO_DIR)/timing_$${mode}_$$corner.log 2>&1 || { tail -30 $(SPEED_ECO_DIR)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@grep -h '^speed_eco:' $(SPEED_ECO_DIR)/speed_eco.log $(SPEED_ECO_DIR)/timing_*.log | grep -v 'by group'

$(SPEED_ECO_DIR)/gds/inputs.sha256: flow/gds.py scripts/check_gds_layers.py $(SPEED_ECO_DIR)/speed_eco.odb $(TECH_STAMP) FORCE
	$(call record_inputs,)
$(SPEED_ECO_GDS): $(SPEED_ECO_DIR)/gds/inputs.sha256
	GDS_DEF=$(SPEED_ECO_DIR)/$(TOP).def GDS_OUT=$@ $(PYTHON) flow/gds.py > $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }
	$(PYTHON) scripts/check_gds_layers.py $@ $(KIT_DIR)/KLayout/asap7.lyt > $(@D)/layers.log || { cat $(@D)/layers.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/layers.log

# release 3.1: functional ECO on release 3.0's routed database, so that STATUS shows one state
# of the run. Its RTL and bench are release 3.0's with two more patches, applied to a copy
# in release 3.0's folder.
STATUS_SOURCE_DIR ?= $(BUILD_DIR)/speed/status_eco/source
STATUS_PATCHES := $(GRID_PATCHES) eco/rtl_3.1.patch eco/bench_3.1.patch
STATUS_RTL := $(addprefix $(STATUS_SOURCE_DIR)/,$(sort $(wildcard rtl/*.v)))
STATUS_DESIGN := $(STATUS_SOURCE_DIR)/design.json
STATUS_ECO_DIR := $(BUILD_DIR)/status_eco
STATUS_ECO_GDS := $(STATUS_ECO_DIR)/gds/$(TOP).gds

$(STATUS_SOURCE_DIR)/inputs.sha256: $(sort $(wildcard rtl/*.v tb/*)) $(STATUS_PATCHES) design.json scripts/eco_design.py constraints/period_3.0.sdc FORCE
	$(call record_inputs,)
$(STATUS_DESIGN): $(STATUS_SOURCE_DIR)/inputs.sha256
	rm -rf $(STATUS_SOURCE_DIR)/rtl $(STATUS_SOURCE_DIR)/tb
	cp -r rtl tb $(STATUS_SOURCE_DIR)/
	for patch in $(STATUS_PATCHES); do patch -p1 -s -d $(STATUS_SOURCE_DIR) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(STATUS_SOURCE_DIR) constraints/period_3.0.sdc > $@
$(STATUS_RTL): $(STATUS_DESIGN)

# the patched RTL's netlist, the reference for equivalence
$(STATUS_ECO_DIR)/synth/inputs.sha256: $(STATUS_DESIGN) $(STATUS_RTL) tools/synth.tcl $(PERIOD_SDC) $(FUNC_SDC) $(TECH_STAMP) FORCE
	$(call record_inputs,top=$(TOP) depth=$(WINDOW_DEPTH) effort=$(SYNTH_EFFORT))
$(STATUS_ECO_DIR)/synth/$(TOP).v: $(STATUS_ECO_DIR)/synth/inputs.sha256
	$(call synthesize,$(STATUS_ECO_DIR)/synth,$(STATUS_RTL))

# the change on the routed database, then setup and hold in each mode at each corner
$(STATUS_ECO_DIR)/inputs.sha256: flow/status_eco.tcl flow/routed_eco.tcl flow/stage_timing.tcl $(SPEED_ECO_DIR)/speed_eco.odb $(BUILD_DIR)/place/scan_chains.txt $(NETLIST_SDC) constraints/shift.sdc $(TECH_DIR)/rcx_patterns.rules $(STAGE_COMMON) FORCE
	$(call record_inputs,corners=$(TIMING_CORNERS) modes=$(TIMING_MODES))
$(STATUS_ECO_DIR)/status_eco.odb: $(STATUS_ECO_DIR)/inputs.sha256
	$(call run_stage,status_eco,status_eco)
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	    TIMING_STAGE=status_eco TIMING_MODE=$$mode TIMING_CORNER=$$corner $(pnr_run) flow/stage_timing.tcl \
	        > $(STATUS_ECO_DIR)/timing_$${mode}_$$corner.log 2>&1 || { tail -30 $(STATUS_ECO_DIR)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@grep -h '^status_eco:' $(STATUS_ECO_DIR)/status_eco.log $(STATUS_ECO_DIR)/timing_*.log | grep -v ' at (\|loads moved'

$(STATUS_ECO_DIR)/gds/inputs.sha256: flow/gds.py scripts/check_gds_layers.py $(STATUS_ECO_DIR)/status_eco.odb $(TECH_STAMP) FORCE
	$(call record_inputs,)
$(STATUS_ECO_GDS): $(STATUS_ECO_DIR)/gds/inputs.sha256
	GDS_DEF=$(STATUS_ECO_DIR)/$(TOP).def GDS_OUT=$@ $(PYTHON) flow/gds.py > $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }
	$(PYTHON) scripts/check_gds_layers.py $@ $(KIT_DIR)/KLayout/asap7.lyt > $(@D)/layers.log || { cat $(@D)/layers.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/layers.log

# The release that the checks, views and sign-off below take: 3.0 (the 1.55 GHz grade) unless
# RELEASE=2.0, 1.2, 1.1 or 1.0 names an earlier one. Releases 2.0 and 3.0 are built by the same
# stages in folders of their own, $(BUILD_DIR)/respin and $(BUILD_DIR)/speed, from release 1.1's
# patched RTL and with release 2.0's grid: the targets below hand them to make there with
# RELEASE=2.0-flow or 3.0-flow.
RESPIN_DIR := $(BUILD_DIR)/respin
SPEED_DIR := $(BUILD_DIR)/speed
# release 3.0's design description: release 1.2's patched sources and bench, with the period
# of constraints/period_3.0.sdc
SPEED_PERIOD_SDC := constraints/period_3.0.sdc
SPEED_DESIGN := $(SPEED_DIR)/design.json
ifeq ($(RELEASE),1.0)
FINAL_STAGE := route
FINAL_GDS := $(GDS)
FINAL_RTL := $(RTL_SOURCES)
FINAL_SYNTH_DIR := $(SYNTH_DIR)
FINAL_DESIGN := design.json
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(TOP)-1.0
FINAL_CHECKSIM_DIR := $(BUILD_DIR)/scansim
else ifeq ($(RELEASE),1.1)
FINAL_STAGE := eco
FINAL_GDS := $(ECO_GDS)
FINAL_RTL := $(ECO_RTL)
FINAL_SYNTH_DIR := $(ECO_DIR)/synth
FINAL_DESIGN := $(ECO_DESIGN)
SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(TOP)-1.1
FINAL_CHECKSIM_DIR := $(ECO_DIR)/checksim
else ifeq ($(RELEASE),1.2)
FINAL_STAGE := grid_eco
FINAL_GDS := $(GRID_GDS)
FINAL_RTL := $(GRID_RTL)
FINAL_SYNTH_DIR := $(ECO_DIR)/synth
FINAL_DESIGN := $(GRID_DESIGN)
SIGNOFF_CONFIG := signoff/$(TOP)_grid_eco.toml
SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(TOP)-1.2
FINAL_CHECKSIM_DIR := $(GRID_DIR)/checksim
else ifneq ($(filter 2.0 2.0-flow,$(RELEASE)),)
# 2.0, and 2.0-flow inside its folder: the whole flow's routed design after its ECO, release
# 1.1's RTL and release 1.2's bench (the patched sources that release 1.2 builds)
FINAL_STAGE := respin_eco
FINAL_GDS := $(RESPIN_ECO_GDS)
FINAL_RTL := $(RTL_SOURCES)
FINAL_SYNTH_DIR := $(SYNTH_DIR)
FINAL_DESIGN := $(GRID_DESIGN)
SIGNOFF_CONFIG := signoff/$(TOP)_2.0.toml
SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(TOP)-2.0
FINAL_CHECKSIM_DIR := $(BUILD_DIR)/scansim
else ifneq ($(filter 3.0 3.0-flow,$(RELEASE)),)
# 3.0, and 3.0-flow inside its folder: as 2.0, at 1.55 GHz, after its own ECO stage
FINAL_STAGE := speed_eco
FINAL_GDS := $(SPEED_ECO_GDS)
FINAL_RTL := $(RTL_SOURCES)
FINAL_SYNTH_DIR := $(SYNTH_DIR)
FINAL_DESIGN := $(SPEED_DESIGN)
SIGNOFF_CONFIG := signoff/$(TOP)_3.0.toml
SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(TOP)-3.0
FINAL_CHECKSIM_DIR := $(BUILD_DIR)/scansim
else
# 3.1, and 3.1-flow inside release 3.0's folder: release 3.0 after the STATUS ECO
FINAL_STAGE := status_eco
FINAL_GDS := $(STATUS_ECO_GDS)
FINAL_RTL := $(STATUS_RTL)
FINAL_SYNTH_DIR := $(STATUS_ECO_DIR)/synth
FINAL_DESIGN := $(STATUS_DESIGN)
SIGNOFF_CONFIG := signoff/$(TOP)_3.1.toml
SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(TOP)
FINAL_CHECKSIM_DIR := $(STATUS_ECO_DIR)/checksim
FINAL_CHAIN_FILE := $(STATUS_ECO_DIR)/scan_chains.txt
endif
FINAL_CHAIN_FILE ?= $(BUILD_DIR)/place/scan_chains.txt
FINAL_DIR := $(BUILD_DIR)/$(FINAL_STAGE)
FINAL_ODB := $(FINAL_DIR)/$(FINAL_STAGE).odb
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_SPEF := $(FINAL_DIR)/$(TOP).spef
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v

# release 3.0's design description, from release 1.2's patched one
$(SPEED_DIR)/design.inputs: $(GRID_DESIGN) $(SPEED_PERIOD_SDC) scripts/eco_design.py FORCE
	$(call record_inputs,)
$(SPEED_DESIGN): $(SPEED_DIR)/design.inputs
	python3 scripts/eco_design.py design.json $(GRID_SOURCE_DIR) $(SPEED_PERIOD_SDC) > $@

# the folders of releases 2.0 and 3.0 (which 3.1 shares), and release 1.2's, 2.0's and 3.0's
# layout and views, which the next release's frozen checks and views read-back compare with
RELEASE_TARGETS := layout views check-views clock-report check-floorplan check-async-resets vt-share \
    grid-share picture picture-route picture-grid ci-flow ir-estimate early final-equivalence final-sims \
    synth floorplan pdn scan place cts global_route route
respin_make = $(MAKE) BUILD_DIR=$(RESPIN_DIR) RELEASE=2.0-flow PDN_SCRIPT=flow/pdn_2.0.tcl PIN_LIST=flow/pins_1.2.txt \
    RTL_SOURCES="$(GRID_RTL)" FINAL_DESIGN=$(GRID_DESIGN) SIGNOFF_OUT=$(SIGNOFF_OUT) \
    REFERENCE_VIEWS=$(GRID_DIR)/views REFERENCE_DEF=$(GRID_DIR)/$(TOP).def
speed_make = $(MAKE) BUILD_DIR=$(SPEED_DIR) RELEASE=3.0-flow PDN_SCRIPT=flow/pdn_2.0.tcl PIN_LIST=flow/pins_2.0.txt \
    PERIOD_SDC=$(SPEED_PERIOD_SDC) FLOW_SETTINGS=flow/settings_3.0.tcl \
    RTL_SOURCES="$(GRID_RTL)" FINAL_DESIGN=$(SPEED_DESIGN) SIGNOFF_OUT=$(SIGNOFF_OUT) \
    REFERENCE_VIEWS=$(RESPIN_DIR)/respin_eco/views REFERENCE_DEF=$(RESPIN_DIR)/respin_eco/$(TOP).def
status_make = $(MAKE) BUILD_DIR=$(SPEED_DIR) RELEASE=3.1-flow PDN_SCRIPT=flow/pdn_2.0.tcl PIN_LIST=flow/pins_2.0.txt \
    PERIOD_SDC=$(SPEED_PERIOD_SDC) FLOW_SETTINGS=flow/settings_3.0.tcl \
    RTL_SOURCES="$(GRID_RTL)" FINAL_DESIGN=$(STATUS_DESIGN) STATUS_SOURCE_DIR=$(STATUS_SOURCE_DIR) SIGNOFF_OUT=$(SIGNOFF_OUT) \
    REFERENCE_VIEWS=$(SPEED_DIR)/speed_eco/views REFERENCE_DEF=$(SPEED_DIR)/speed_eco/$(TOP).def
release-1.2:
	$(MAKE) RELEASE=1.2 layout views
release-2.0:
	$(MAKE) RELEASE=2.0 layout views
release-3.0:
	$(MAKE) RELEASE=3.0 layout views
ifeq ($(RELEASE),2.0)
$(RELEASE_TARGETS): $(GRID_DESIGN)
	+$(respin_make) $@
else ifeq ($(RELEASE),3.0)
$(RELEASE_TARGETS): $(GRID_DESIGN) $(SPEED_DESIGN)
	+$(speed_make) $@
else ifeq ($(RELEASE),3.1)
$(RELEASE_TARGETS): $(GRID_DESIGN) $(STATUS_DESIGN)
	+$(status_make) $@
else
# the routed design of the release with its GDS, and after an ECO the patched sources and
# the patched RTL's netlist
layout: $(FINAL_GDS) $(FINAL_SYNTH_DIR)/$(TOP).v $(FINAL_DESIGN)

# hand-off views: Liberty for each corner and SDC for each mode, each in a session of its own
VIEWS_DIR := $(FINAL_DIR)/views
ifneq ($(filter route,$(FINAL_STAGE)),)
VIEWS_DIR := $(BUILD_DIR)/views
endif
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

views: $(VIEWS_DIR)/views.sha256

$(VIEWS_DIR)/inputs.sha256: flow/views.tcl $(FINAL_ODB) $(FINAL_GDS) constraints/func.sdc constraints/shift.sdc $(STAGE_COMMON) FORCE
	$(call record_inputs,corners=$(VIEW_CORNERS) modes=$(VIEW_MODES))
$(VIEWS_DIR)/views.sha256: $(VIEWS_DIR)/inputs.sha256
	for corner in $(VIEW_CORNERS); do \
	    VIEWS_STAGE=$(FINAL_STAGE) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner $(pnr_run) flow/views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 || { tail -30 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEWS_STAGE=$(FINAL_STAGE) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$$mode $(pnr_run) flow/views.tcl > $(VIEWS_DIR)/$$mode.log 2>&1 || { tail -30 $(VIEWS_DIR)/$$mode.log; exit 1; }; \
	done
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).gds
	cd $(VIEWS_DIR) && sha256sum $(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(addprefix $(TOP)_,$(addsuffix .lib,$(VIEW_CORNERS)) $(addsuffix .sdc,$(VIEW_MODES))) > $(notdir $@)
	@cat $@

# hand-off views read back as the chip team reads them, each corner in sessions of its own, and
# for release 2.0 compared with release 1.2's
REFERENCE_VIEWS ?=
VIEWS_CHECK_DIR := $(FINAL_DIR)/check_views
check-views: $(VIEWS_DIR)/views.sha256
	mkdir -p $(VIEWS_CHECK_DIR)
	VIEWS_DIR=$(VIEWS_DIR) KIT_DIR=$(KIT_DIR) PYTHON=$(PYTHON) CHECK_VIEWS_WORK=$(VIEWS_CHECK_DIR) \
	    openroad -no_init -no_splash -exit scripts/check_views.tcl > $(VIEWS_CHECK_DIR)/check.log 2>&1 \
	    || { grep -E '^(FAIL|check_views)' $(VIEWS_CHECK_DIR)/check.log; exit 1; }
	@grep -E '^(pass|note|check_views)' $(VIEWS_CHECK_DIR)/check.log
	$(if $(REFERENCE_VIEWS),$(PYTHON) scripts/compare_views.py $(REFERENCE_VIEWS) $(VIEWS_DIR) $(TOP) > $(VIEWS_CHECK_DIR)/compare.log \
	    || { cat $(VIEWS_CHECK_DIR)/compare.log; exit 1; })
	$(if $(REFERENCE_VIEWS),@cat $(VIEWS_CHECK_DIR)/compare.log)

# skew and insertion delay of the routed clocks, one session for each corner
clock-report: $(FINAL_ODB)
	for corner in slow typical fast; do \
	    CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_SDC=$(FINAL_SYNTH_DIR)/$(TOP).sdc CLOCK_CORNER=$$corner \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(FINAL_DIR)/clock_$$corner.rpt 2>&1 \
	    || failed=1; grep -hE '^(clock|core_clk|apb_clk|FAIL)' $(FINAL_DIR)/clock_$$corner.rpt; \
	done; exit $${failed:-0}

# checks on the floorplan, the placed design and, after an ECO, its layout
CHECKED_STAGES := floorplan place $(filter eco grid_eco respin_eco speed_eco status_eco,$(FINAL_STAGE))
check-floorplan: $(BUILD_DIR)/place/place.odb $(FINAL_ODB)
	for stage in $(CHECKED_STAGES); do \
	    CHECK_DEF=$(BUILD_DIR)/$$stage/$(TOP).def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	        > $(BUILD_DIR)/$$stage/check.log 2>&1 || { grep -E '^(FAIL|check)' $(BUILD_DIR)/$$stage/check.log; exit 1; }; \
	done
	@grep -hE '^(FAIL|check_floorplan)' $(foreach stage,$(CHECKED_STAGES),$(BUILD_DIR)/$(stage)/check.log)

# only the reset synchronizers may have an asynchronous clear (second review, case 2)
ASYNC_STAGE := $(if $(filter eco grid_eco respin_eco speed_eco status_eco,$(FINAL_STAGE)),$(FINAL_STAGE),place)
check-async-resets: $(BUILD_DIR)/place/place.odb $(FINAL_ODB)
	CHECK_DEF=$(BUILD_DIR)/$(ASYNC_STAGE)/$(TOP).def openroad -no_init -no_splash -exit scripts/check_async_resets.tcl \
	    > $(BUILD_DIR)/$(ASYNC_STAGE)/async_resets.log 2>&1 || { grep -E '^(FAIL|check)' $(BUILD_DIR)/$(ASYNC_STAGE)/async_resets.log; exit 1; }
	@grep -E '^check_async_resets' $(BUILD_DIR)/$(ASYNC_STAGE)/async_resets.log

# threshold flavours of the routed logic cells, SLVT against the specification's limit
vt-share: $(FINAL_ODB)
	VT_DEF=$(FINAL_DEF) tclsh scripts/check_vt_share.tcl > $(FINAL_DIR)/vt_share.log \
	    || { cat $(FINAL_DIR)/vt_share.log; exit 1; }
	@cat $(FINAL_DIR)/vt_share.log

GRID_STAGE := $(if $(filter eco grid_eco respin_eco speed_eco status_eco,$(FINAL_STAGE)),$(FINAL_STAGE),pdn)
grid-share: $(BUILD_DIR)/pdn/pdn.odb $(FINAL_ODB)
	GRID_DEF=$(BUILD_DIR)/$(GRID_STAGE)/$(TOP).def openroad -no_init -no_splash -exit scripts/grid_share.tcl \
	    > $(BUILD_DIR)/$(GRID_STAGE)/grid_share.log 2>&1 || { grep -vE '^\[' $(BUILD_DIR)/$(GRID_STAGE)/grid_share.log; exit 1; }
	@grep -E '^(M[4-7] |layer|grid_share)' $(BUILD_DIR)/$(GRID_STAGE)/grid_share.log

# the flow's own static drop estimate of both rails on the placed design (or IR_ESTIMATE_STAGE),
# for judging a grid or a placement before routing
IR_ESTIMATE_STAGE ?= place
IR_ESTIMATE_DIR := $(BUILD_DIR)/ir_estimate/$(IR_ESTIMATE_STAGE)
ir-estimate: $(BUILD_DIR)/$(IR_ESTIMATE_STAGE)/$(IR_ESTIMATE_STAGE).odb
	mkdir -p $(IR_ESTIMATE_DIR)
	IR_STAGE=$(IR_ESTIMATE_STAGE) IR_OUT=$(IR_ESTIMATE_DIR) $(pnr_run) flow/ir_estimate.tcl > $(IR_ESTIMATE_DIR)/ir.log 2>&1 \
	    || { tail -30 $(IR_ESTIMATE_DIR)/ir.log; exit 1; }
	@grep -E '^(Net|Total power|Worstcase IR|Percentage)' $(IR_ESTIMATE_DIR)/ir.log

# layout picture of the placed design
picture: $(BUILD_DIR)/place/place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1
	@ls -l $(RUNS_DIR)/placement.png

# layout picture of the routed design, with the M5 and M6 straps from release 2.0 on
ROUTED_PNG := $(RUNS_DIR)/$(if $(filter 2.0-flow,$(RELEASE)),routed_2.0.png,$(if $(filter 3.0-flow,$(RELEASE)),routed_3.0.png,routed.png))
picture-route: $(FINAL_ODB)
	PICTURE_ROUTED=1 $(if $(filter 2.0-flow 3.0-flow 3.1-flow,$(RELEASE)),PICTURE_GRID=1) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(ROUTED_PNG) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	@ls -l $(ROUTED_PNG)

# release 2.0's supply straps against release 1.2's
REFERENCE_DEF ?=
picture-grid: $(FINAL_ODB)
	$(PYTHON) runs/grid_diff.py $(REFERENCE_DEF) $(FINAL_DEF) $(TECH_DIR)/lef $(RUNS_DIR)/grid_2.0.png

# full-size flow through detailed routing, the ECO and the GDS, as CI runs it, with the floorplan,
# grid, reset and threshold checks
ci-flow:
	$(MAKE) THREADS=8 layout
	$(MAKE) THREADS=8 check-floorplan grid-share check-async-resets vt-share
	@ls -l $(BUILD_DIR)/place/$(TOP).def $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)


# constraints and taps of the placed design, in every mode and corner; the ECOs of 1.1 and 1.2 leave
# them as they are, and releases 2.0 and 3.0 take their own
EARLY_CONFIG := $(if $(filter 2.0-flow 3.0-flow 3.1-flow,$(RELEASE)),$(SIGNOFF_CONFIG),signoff/$(TOP).toml)
early: $(BUILD_DIR)/place/place.odb
	signoff run $(EARLY_CONFIG) --early $(BUILD_DIR)/place/$(TOP).def --out $(BUILD_DIR)/signoff/early

# the release's routed netlist against its RTL, and the scan and reset simulations on it
final-equivalence: layout
	$(MAKE) EQUIVALENCE_NETLIST=$(FINAL_NETLIST) RTL_SOURCES="$(FINAL_RTL)" EQCHECK_STAGES=$(FINAL_SYNTH_DIR)/stages equivalence

final-sims: layout
	$(MAKE) ROUTED_NETLIST=$(FINAL_NETLIST) RTL_SOURCES="$(FINAL_RTL)" CHECKSIM_DIR=$(FINAL_CHECKSIM_DIR) SCAN_CHAIN_FILE=$(FINAL_CHAIN_FILE) scan-sim reset-sim

endif

# sign-off groups that judge the routed layout without the decks: router markers, opens and shorts,
# macros, supplies, slack in both modes at both corners, and slews and loads, and after an ECO
# what it kept of the release before. Unconstrained endpoints, constraints that match nothing
# and exceptions are judged by the early run on the placed design, and the clocks' latency and
# skew by the whole run and the clock report. Release 3.0's frozen and drop checks, which need
# release 2.0's layout and the drop analysis, run in the whole sign-off (make signoff).
ROUTE_CHECKS ?= routing,macros,grid,slack,electrical$(if $(filter eco grid_eco status_eco 2.0,$(FINAL_STAGE) $(RELEASE)),$(comma)frozen)$(if $(filter grid_eco 2.0,$(FINAL_STAGE) $(RELEASE)),$(comma)ir)
comma := ,
route-checks: layout
	$(if $(filter 2.0,$(RELEASE)),$(MAKE) THREADS=8 RELEASE=1.2 layout)
	signoff run $(SIGNOFF_CONFIG) --only $(ROUTE_CHECKS) -j 8 --out $(BUILD_DIR)/signoff/route

model:
	$(MAKE) -C protocol

# function checks that CI runs on every landing, with the release's RTL and bench
CI_CHECKS ?= lock,design,bench,coverage,mutants
function-checks: $(FINAL_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j 8 --out $(BUILD_DIR)/signoff/function

# the status crossing's check, on the release's patched RTL and bench copy
status-crossing: $(FINAL_DESIGN)
	$(MAKE) RTL_SOURCES="$(FINAL_RTL)" STATUS_TB_DIR=$(dir $(FINAL_DESIGN))tb CHECKSIM_DIR=$(dir $(FINAL_DESIGN))checksim status-crossing-sim

# the test command: function checks, the full-size flow and release 3.0's ECO with release 3.1's
# on it, the routed design's checks, the early sign-off, equivalence and the status crossing
# The function checks run beside the flow, once the patched sources that both read are made,
# and their log is shown when both have ended.
ci:
	signoff lock
	$(MAKE) $(FINAL_DESIGN)
	mkdir -p $(BUILD_DIR)/signoff
	{ signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j 8 --out $(BUILD_DIR)/signoff/function \
	    > $(BUILD_DIR)/signoff/function.log 2>&1; echo $$? > $(BUILD_DIR)/signoff/function.status; } & \
	    $(MAKE) ci-flow; flow=$$?; wait; cat $(BUILD_DIR)/signoff/function.log; \
	    test $$flow -eq 0 && test "$$(cat $(BUILD_DIR)/signoff/function.status)" -eq 0
	$(MAKE) route-checks
	$(MAKE) early
	$(MAKE) final-equivalence
	$(MAKE) final-sims
	$(if $(filter 3.1,$(RELEASE)),$(MAKE) status-crossing)
	@echo "ci: every step passed"

# every result from the committed files: the flow to the GDS and the hand-off views, the own
# checks, the simulations of the scan chains, of the reset and of the status crossing, then the
# whole sign-off run of release 3.1 (SIGNOFF_ARGS=--record renews runs/signoff.csv), after release
# 3.0's layout and views, which 3.1 is compared with; signoff-3.0, signoff-2.0, signoff-1.2,
# signoff-1.1 and signoff-1.0 do the same for the releases before
signoff:
	$(if $(filter 2.0,$(RELEASE)),$(MAKE) THREADS=8 release-1.2)
	$(if $(filter 3.0,$(RELEASE)),$(MAKE) THREADS=8 release-2.0)
	$(if $(filter 3.1,$(RELEASE)),$(MAKE) THREADS=8 release-3.0)
	$(MAKE) THREADS=8 layout views
	$(MAKE) THREADS=8 check-floorplan grid-share check-async-resets vt-share clock-report check-views
	$(MAKE) final-sims
	$(if $(filter 3.1,$(RELEASE)),$(MAKE) status-crossing)
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

signoff-3.0:
	$(MAKE) RELEASE=3.0 signoff

signoff-2.0:
	$(MAKE) RELEASE=2.0 signoff

signoff-1.2:
	$(MAKE) RELEASE=1.2 signoff

signoff-1.1:
	$(MAKE) RELEASE=1.1 signoff

signoff-1.0:
	$(MAKE) RELEASE=1.0 signoff

clean-flow:
	rm -rf $(TECH_DIR) $(TECH_DIR).inputs $(addprefix $(BUILD_DIR)/,synth floorplan pdn scan place)

FORCE:
