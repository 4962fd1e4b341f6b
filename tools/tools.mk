# ==========================================================================
# tools.mk : commands and options of the installed tools
# ==========================================================================

# --------------------------------------------------------------------------
# Versions
# --------------------------------------------------------------------------
SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
SYNTH_EFFORT   ?= medium
SYNTH_FIGURES  ?= leak_price 0.3
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* \
                  ICGx1_* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

SYNTH_ENV = SYNTH_DIR=$(abspath $(SYNTH_DIR)) \
            SYNTH_THREADS=$(FLOW_THREADS) \
            SYNTH_TOP=$(TOP) \
            SYNTH_PARAMETERS='$(TOP_PARAMETERS)' \
            SYNTH_INCLUDE='' \
            SYNTH_SOURCES='$(abspath $(RTL_FILES))' \
            SYNTH_SDC=$(abspath constraints/func.sdc) \
            SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
            SYNTH_EFFORT=$(SYNTH_EFFORT) \
            SYNTH_FIGURES='$(SYNTH_FIGURES)' \
            SYNTH_LIBS='$(SLOW_CELL_LIBS)' \
            SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
            SYNTH_DONT_USE='$(SYNTH_DONT_USE)'

SYNTH_RUN = $(SYNTH_ENV) gatesyn tools/synth.tcl

# --------------------------------------------------------------------------
# Place and route
# --------------------------------------------------------------------------
LAYOUT_RUN = laypnr -exit

# --------------------------------------------------------------------------
# Stage logs
# --------------------------------------------------------------------------
# The log check fails a stage on an error message, or on a constraint that
# names nothing (unmatched ports, pins, cells, or an exception left empty).
LOG_CHECK = tools/check_log.sh

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------
# Two proofs: the synthesized netlist against the RTL, guided by the
# stages of its own run, then the final netlist against the synthesized one
# register by register. The checker refuses paths through links and inputs
# in its own folder, so each job runs in the build's real folder with its
# inputs one folder below. The scan outputs are taken off every design, and
# scan_en is held low.
EQUIV_DIR = $(or $(realpath $(FLOW)),$(abspath $(FLOW)))/equiv
EQUIV_LIBS = [$(subst $(eval) ,$(comma) ,$(strip $(SLOW_CELL_LIBS) $(MACRO_LIBS)))]

# $(call equiv_job,FOLDER,GOLDEN,EXTRA_KEYS) writes FOLDER/job.yaml.
define equiv_job
	@{ echo "input_paths:"; \
	   echo "  - [$(2)]"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: $(TOP)"; \
	   echo "verilog_design2_top: $(TOP)"; \
	   echo "liberty_files: $(EQUIV_LIBS)"; \
	   echo "clock: [clk_core, pclk]"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "threads: $(FLOW_THREADS)"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: report.json"; \
	   $(3) } > $(1)/job.yaml
endef

# $(call equiv_run,FOLDER,NAME) runs one job and keeps its log.
define equiv_run
	@cd $(1) && eqcheck --config job.yaml > $(abspath $(FLOW))/logs/equiv_$(2).log 2>&1 \
	   || { tail -n 5 $(abspath $(FLOW))/logs/equiv_$(2).log; exit 1; }
	@grep -h "Verdict" $(FLOW)/logs/equiv_$(2).log
endef

UNSCAN = sed -e 's/, scan_in, scan_out);/, scan_in);/' -e 's/^  output \[15:0\] scan_out;/  wire [15:0] scan_out;/' \
             -e '/^    scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/'

define equiv_recipe
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/synth/in $(EQUIV_DIR)/layout/in
	@echo "stage equiv"
	@gatesyn ref --top $(TOP) $(addprefix -G ,$(TOP_PARAMETERS)) $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS)) \
	   --remove-port scan_out -o $(EQUIV_DIR)/synth/in/ref.v $(RTL_FILES) > $(FLOW)/logs/equiv_ref.log 2>&1 \
	   || { tail -n 20 $(FLOW)/logs/equiv_ref.log; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth/in/stages
	@$(UNSCAN) $(SYNTH_DIR)/$(TOP).v > $(EQUIV_DIR)/synth/in/net.v
	$(call equiv_job,$(EQUIV_DIR)/synth,'in/ref.v'$(comma) 'in/ref.v.boxes',\
	   echo "mode: replace"; echo "golden_x: free"; echo "coarse_cells: true"; echo "hints: ['in/stages']";)
	$(call equiv_run,$(EQUIV_DIR)/synth,synth)
	@cp $(EQUIV_DIR)/synth/in/net.v $(EQUIV_DIR)/layout/in/golden.v
	@cp $(EQUIV_DIR)/synth/in/ref.v.boxes $(EQUIV_DIR)/layout/in/
	@$(UNSCAN) $(FINAL)/$(TOP).v > $(EQUIV_DIR)/layout/in/net.v
	$(call equiv_job,$(EQUIV_DIR)/layout,'in/golden.v'$(comma) 'in/ref.v.boxes',echo "registers: paired";)
	$(call equiv_run,$(EQUIV_DIR)/layout,layout)
endef

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------
# Commands for the project's checks: $(call SIM_NETLIST,TOP,FILE_LIST) runs
# a gate netlist from X without delays, $(call SIM_FOURSTATE,TOP,FILE_LIST)
# runs RTL in four states, and $(call SIM_BENCH,TOP,FILE_LIST,CACHE) runs
# the testbench on RTL with the plusargs that follow it, with CACHE as the
# folder for its build.
SIM_THREADS   ?= 4
SIM_NETLIST    = poppy sim -f $(2) --top $(1) -nospecify --threads $(SIM_THREADS) --seed 1
SIM_FOURSTATE  = poppy sim -f $(2) --top $(1) --threads $(SIM_THREADS) --seed 1
SIM_BENCH      = poppy sim -f $(2) --top $(1) --cache $(3) --threads $(SIM_THREADS) --seed 1
