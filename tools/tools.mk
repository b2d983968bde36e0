# synthesis: gatesyn; place and route: laypnr
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

SYNTH_EFFORT ?= medium

synth_run = $(SYNTH_TOOL) tools/synth.tcl
pnr_run = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
pnr_version = $(PNR_TOOL) -version
synth_version = $(SYNTH_TOOL) --version
PNR_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl

# every tool that the test command runs must be installed
.PHONY: check-tools
check-tools:
	@for command in $(SYNTH_TOOL) $(PNR_TOOL) poppy eqcheck verilator openroad yosys klayout signoff; do \
	    command -v $$command >/dev/null 2>&1 || { echo "check-tools: $$command is not installed"; exit 1; }; \
	done
