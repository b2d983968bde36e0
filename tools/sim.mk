# testbench runs: Verilator as sign-off builds it, Poppy for four-state values
# make sim                      every run in both simulators
# make sim TEST=races SIM=poppy one run in one simulator
SIM_TESTS := workload rebuild mixed races abort core_reset apb_reset both_reset apb spare stalls window
TEST ?= $(SIM_TESTS)
SIM ?= verilator poppy
SEED ?= 1
SIM_PERIOD_NS ?= 0.6896
SIM_THREADS ?= 4
SIM_DIR := $(BUILD_DIR)/sim

SIM_CELL_DIR := $(KIT_DIR)/verilog/stdcell
SIM_CELLS := $(addprefix $(SIM_CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v)
SIM_SOURCES := tb/dre_ref.sv tb/feale_dre_tb.sv $(RTL_SOURCES) $(sort $(wildcard macros/*.v))
SIM_BENCH := $(SIM_DIR)/verilator/Vfeale_dre_tb

$(SIM_BENCH): $(SIM_SOURCES) tb/feale_dre_tests.svh
	@mkdir -p $(@D)
	@echo "verilator: building the bench in $(@D)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		-Itb --top-module feale_dre_tb -Mdir $(@D) -j $(SIM_THREADS) \
		$(SIM_SOURCES) $(addprefix -v ,$(SIM_CELLS)) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

sim_verilator = $(SIM_BENCH) +test=$(1) +seed=$(SEED) +period_ns=$(SIM_PERIOD_NS)
sim_poppy = poppy sim -Itb --top feale_dre_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	--cache $(SIM_DIR)/poppy/cache $(SIM_SOURCES) $(addprefix -v ,$(SIM_CELLS)) \
	+test=$(1) +seed=$(SEED) +period_ns=$(SIM_PERIOD_NS)

.PHONY: sim
sim: $(if $(filter verilator,$(SIM)),$(SIM_BENCH))
	@mkdir -p $(addprefix $(SIM_DIR)/,$(SIM))
	@passed=0; failed=0; \
	for test in $(TEST); do \
		for simulator in $(SIM); do \
			log=$(SIM_DIR)/$$simulator/$$test.log; \
			if [ $$simulator = verilator ]; then $(call sim_verilator,$$test) > $$log 2>&1; \
			else $(call sim_poppy,$$test) > $$log 2>&1; fi; \
			if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
				passed=$$((passed + 1)); echo "pass  $$simulator $$test"; \
			else \
				failed=$$((failed + 1)); echo "FAIL  $$simulator $$test ($$log)"; grep -m 3 '^ERROR' $$log; \
			fi; \
			grep '^FIGURE' $$log | sed 's/^/      /'; \
		done; \
	done; \
	echo "sim: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
