# scan shift, four-state reset and status crossing checks in Poppy
# make scan-sim                      every chain of the routed netlist
# make reset-sim RESET_SIM_RUNS=rtl  the RTL run alone, before the flow has routed
# make status-crossing-sim           STATUS through its crossings with the path delays swept, on the RTL
CHECKSIM_DIR := $(BUILD_DIR)/scansim
CHECKSIM_THREADS := 4
SCAN_SIM_MARGIN ?= 100
SCAN_SIM_SEED ?= 1
RESET_SIM_RUNS ?= rtl netlist
RESET_SIM_WINDOW ?= 1000

ROUTED_NETLIST := $(BUILD_DIR)/route/$(TOP).v
SCAN_CHAIN_FILE := $(BUILD_DIR)/place/scan_chains.txt
SCAN_CHAIN_INCLUDE := $(CHECKSIM_DIR)/scan_chains.svh
CHECKSIM_MACROS := $(sort $(wildcard macros/*.v))

# The kit ships RVT models only. The LVT and SLVT cells of the netlist behave the same,
# so their models are the RVT ones renamed, without the primitives that they share.
CHECKSIM_KIT_CELLS := $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
CHECKSIM_FLAVOUR_CELLS := $(foreach flavour,LVT SLVT,$(addprefix $(CHECKSIM_DIR)/cells/,$(subst _RVT_,_$(flavour)_,$(notdir $(CHECKSIM_KIT_CELLS)))))

$(CHECKSIM_DIR)/cells/flavours.done: $(CHECKSIM_KIT_CELLS)
	@mkdir -p $(@D)
	@for model in $(CHECKSIM_KIT_CELLS); do \
	    for flavour in L SL; do \
	        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$model \
	            | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	            > $(@D)/$$(basename $$model | sed "s/_RVT_/_$${flavour}VT_/") || exit 1; \
	    done; \
	done
	@touch $@

checksim_poppy = poppy sim --timescale 1ns/1ps --threads $(CHECKSIM_THREADS) --build-threads $(CHECKSIM_THREADS)

# the flow's outputs are only read here, never rebuilt
$(ROUTED_NETLIST) $(SCAN_CHAIN_FILE):
	@echo "checksim: $@ is missing; run the flow through routing (make route) first"; exit 1

$(SCAN_CHAIN_INCLUDE): $(SCAN_CHAIN_FILE) $(ROUTED_NETLIST) scripts/scan_chain_params.tcl constraints/shift.sdc
	@mkdir -p $(@D)
	@tclsh scripts/scan_chain_params.tcl $(SCAN_CHAIN_FILE) $(ROUTED_NETLIST) constraints/shift.sdc $@

.PHONY: scan-sim reset-sim

scan-sim: $(SCAN_CHAIN_INCLUDE) $(CHECKSIM_DIR)/cells/flavours.done tb/scan_shift_tb.sv
	@log=$(CHECKSIM_DIR)/scan_shift.log; \
	$(checksim_poppy) -nospecify -I$(CHECKSIM_DIR) --top scan_shift_tb --cache $(CHECKSIM_DIR)/cache/scan \
	    tb/scan_shift_tb.sv $(ROUTED_NETLIST) $(CHECKSIM_MACROS) \
	    $(addprefix -v ,$(CHECKSIM_KIT_CELLS) $(CHECKSIM_FLAVOUR_CELLS)) \
	    +margin=$(SCAN_SIM_MARGIN) +seed=$(SCAN_SIM_SEED) > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $$log; then grep -m 20 -E '^(FAIL|ERROR|error)' $$log; status=1; fi; \
	summary=$$(sed -n 's/^summary: //p' $$log); \
	echo "scan-sim: $${summary:-no result, see $$log}"; \
	exit $$status

reset_sim_sources_rtl = +define+RESET_TB_WINDOW $(RTL_SOURCES) $(CHECKSIM_MACROS) $(addprefix -v ,$(CHECKSIM_KIT_CELLS))
reset_sim_sources_netlist = -nospecify $(ROUTED_NETLIST) $(CHECKSIM_MACROS) $(addprefix -v ,$(CHECKSIM_KIT_CELLS) $(CHECKSIM_FLAVOUR_CELLS))

reset-sim: tb/reset_tb.sv $(if $(filter netlist,$(RESET_SIM_RUNS)),$(ROUTED_NETLIST) $(CHECKSIM_DIR)/cells/flavours.done)
	@mkdir -p $(CHECKSIM_DIR)
	@passed=0; failed=0; results=""; \
	for run in $(RESET_SIM_RUNS); do \
	    log=$(CHECKSIM_DIR)/reset_$$run.log; \
	    case $$run in \
	        rtl) sources="$(reset_sim_sources_rtl)" ;; \
	        netlist) sources="$(reset_sim_sources_netlist)" ;; \
	        *) echo "reset-sim: no run named $$run"; exit 1 ;; \
	    esac; \
	    $(checksim_poppy) --top reset_tb --cache $(CHECKSIM_DIR)/cache/reset_$$run tb/reset_tb.sv $$sources \
	        +window=$(RESET_SIM_WINDOW) > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^PASS' $$log; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$run ($$log)"; grep -m 10 -E '^(FAIL|ERROR|error)' $$log; grep '^failures of' $$log; \
	    fi; \
	    results="$$results; $$run: $$(sed -n 's/^summary: //p' $$log)"; \
	done; \
	echo "reset-sim: $$passed passed, $$failed failed$$results"; \
	[ $$failed -eq 0 ]

# status crossing: the apb register file and the crossings with a model of the core's run control
STATUS_TB_DIR ?= tb
STATUS_CROSSING_CASES ?= 4096
STATUS_CROSSING_SEED ?= 1

.PHONY: status-crossing-sim

status-crossing-sim: $(STATUS_TB_DIR)/status_crossing_tb.sv
	@mkdir -p $(CHECKSIM_DIR)
	@log=$(CHECKSIM_DIR)/status_crossing.log; \
	$(checksim_poppy) --top status_crossing_tb --cache $(CHECKSIM_DIR)/cache/status_crossing \
	    $(STATUS_TB_DIR)/status_crossing_tb.sv $(RTL_SOURCES) \
	    +cases=$(STATUS_CROSSING_CASES) +seed=$(STATUS_CROSSING_SEED) > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $$log || grep -q '^FAIL' $$log; then \
	    grep -m 20 -E '^(FAIL|ERROR)|error:' $$log; grep '^failures of' $$log; status=1; \
	fi; \
	summary=$$(sed -n 's/^summary: //p' $$log); \
	echo "status-crossing-sim: $${summary:-no result, see $$log}"; \
	exit $$status
