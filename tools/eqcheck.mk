EQUIVALENCE_NETLIST ?= $(or $(BUILD_DIR),build)/place/feale_dre.v
EQCHECK_STAGES ?= $(or $(BUILD_DIR),build)/synth/stages
EQCHECK_WALL_S ?= 1800
EQCHECK_THREADS ?= 4

eqcheck_rtl = $(or $(RTL_SOURCES),$(sort $(wildcard rtl/*.v)))
eqcheck_kit = $(or $(TECH_DIR),build/tech)/lib/NLDM
eqcheck_libs = $(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(foreach vt,RVT LVT SLVT,$(eqcheck_kit)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
               $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(eqcheck_kit)/$(macro).lib)

# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with everything it reads copied into in/
eqcheck_dir = $(or $(realpath build),$(error build/ is missing))/eqcheck

.PHONY: equivalence
equivalence: $(EQUIVALENCE_NETLIST) $(eqcheck_rtl)
	rm -rf $(eqcheck_dir)
	mkdir -p $(eqcheck_dir)/in/lib

# libraries, unpacked
	for lib in $(eqcheck_libs); do \
	    case $$lib in *.gz) gzip -dc $$lib ;; *) cat $$lib ;; esac > $(eqcheck_dir)/in/lib/$$(basename $$lib .gz) || exit 1; \
	done

# reference from the RTL, without the scan outputs that only the netlist drives
	gatesyn ref --top feale_dre -G WINDOW_DEPTH=$(or $(WINDOW_DEPTH),160) $$(for lib in $(eqcheck_dir)/in/lib/*.lib; do printf ' --lib %s' $$lib; done) \
	    --remove-port scan_out --findings $(eqcheck_dir)/ref.findings -o $(eqcheck_dir)/in/ref.v $(eqcheck_rtl)

# an x that the RTL leaves (a read past the end of a vector, an undriven net) may be any value
# in the netlist, so these findings are shown and make the reference's x a don't-care
	@grep -E '^(x|undriven|full_case|parallel_case) ' $(eqcheck_dir)/ref.findings || true

# netlist copy with scan_out turned into an inner wire
	perl -0pe 's{(module\s+feale_dre\s*\()([^;]*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/\s*,\s*scan_out\b//; $$ports =~ s/\bscan_out\s*,\s*//; "$$head$$ports$$tail"}e; s{\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;}{wire$$1 scan_out;}' \
	    $(EQUIVALENCE_NETLIST) > $(eqcheck_dir)/in/netlist.v
	! grep -q '^\s*output.*\bscan_out\b' $(eqcheck_dir)/in/netlist.v

# synthesis stages guide the search when the synthesis run kept them
	if [ -d $(EQCHECK_STAGES) ]; then cp -r $(EQCHECK_STAGES) $(eqcheck_dir)/in/stages; fi

# job
	{ \
	    echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: 'feale_dre'"; \
	    echo "verilog_design2_top: 'feale_dre'"; \
	    echo "liberty_files: [$$(cd $(eqcheck_dir) && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	    echo "mode: replace"; \
	    if grep -qE '^(x|undriven|full_case|parallel_case) ' $(eqcheck_dir)/ref.findings; then \
	        echo "golden_x: dont_care"; \
	    else \
	        echo "golden_x: free"; \
	    fi; \
	    echo "coarse_cells: true"; \
	    echo "clock: ['core_clk', 'apb_clk']"; \
	    echo "control_rule: off"; \
	    echo "constants: {scan_en: 0}"; \
	    if [ -d $(eqcheck_dir)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	    echo "threads: $(EQCHECK_THREADS)"; \
	    echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	    echo "log_file: 'eqcheck.log'"; \
	    echo "report_json: 'report.json'"; \
	} > $(eqcheck_dir)/job.yaml

# only exit 0 is a proof; 2 (no answer) fails as well
	cd $(eqcheck_dir) && eqcheck --config job.yaml
