# ==========================================================================
# checks.mk : the project's own checks of layout, scan and reset
# ==========================================================================

# The including Makefile picks the block: cid (six lanes) or its
# three-lane derivative cid3. Files are named after the block's top.
CHECKS_BUILD ?= build/checks
CHECK_FLOW   ?= build/flow
CHECK_TOP    ?= cid
CHECK_LANES  ?= $(LANES)
CHECK_PLANNED_CELLS ?= $(PLANNED_CELLS)

CHECK_FLOORPLAN_DEF ?= $(CHECK_FLOW)/floorplan.def
CHECK_PLACED_DEF    ?= $(CHECK_FLOW)/place.def
CHECK_ROUTED_DEF    ?= $(CHECK_FLOW)/route.def
CHECK_FINAL_DEF     ?= $(CHECK_FLOW)/final/$(CHECK_TOP).def
CHECK_FINAL_NETLIST ?= $(CHECK_FLOW)/final/$(CHECK_TOP).v
CHECK_SYNTH_NETLIST ?= $(CHECK_FLOW)/synth/$(CHECK_TOP).v
CHECK_SCAN_CHAINS   ?= $(CHECK_FLOW)/scan_chains.tsv
CHECK_PLACED_CHAINS ?= $(CHECK_FLOW)/scan_chains_placed.tsv
CHECK_SLICE_SITES   ?= $(CHECK_FLOW)/slices.tsv
CHECK_SPARE_RECORD  ?= $(CHECK_FLOW)/spares.tsv
CHECK_SPARE_USE     ?=
CHECK_DEAD_CELLS    ?=
CHECK_SETTINGS      ?= flow/settings.tcl
CHECK_FINAL_SPEF    ?= $(CHECK_FLOW)/final/$(CHECK_TOP).spef
CHECK_VIEWS         ?= $(CHECK_FLOW)/views
CHECK_MODEL_SDC     ?= $(CHECK_FLOW)/model_func.sdc
CHECK_SOURCE_SDC    ?= constraints
CHECK_RTL           ?= $(RTL_FILES)
CHECK_MACRO_MODELS  ?= sim/fakeregfile_64x64.v sim/fakeram7_64x256.v

CHECK_TIMEOUT     ?= 1800
CHECK_SIM_TIMEOUT ?= 1500
CHECK_ENV          = PYTHONDONTWRITEBYTECODE=1 $(if $(PLATFORM_DIR),PLATFORM_DIR=$(PLATFORM_DIR))
CHECK_LAYOUT       = $(CHECK_ENV) timeout $(CHECK_TIMEOUT) openroad -threads 2 -no_splash -exit -python
CHECK_PYTHON       = $(CHECK_ENV) timeout $(CHECK_TIMEOUT) python3

.PHONY: checks check-floorplan-placed check-floorplan-routed check-slices check-cells check-spares check-spare-list check-hold-buffers \
        check-hold-agreement check-scan-shift check-scan-enable check-xprop check-views check-views-sdc check-views-liberty \
        check-views-lef check-views-scan check-masks check-drops-preset

# A metal-only change is also held to the masks of the release it starts from.
CHECK_METAL_ONLY ?= $(if $(filter metal,$(FLOW_MODE)),check-masks)

checks: check-floorplan-placed check-floorplan-routed check-slices check-cells check-spares check-spare-list check-hold-buffers \
        check-hold-agreement check-scan-shift check-scan-enable check-xprop check-drops-preset check-views $(CHECK_METAL_ONLY)

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
# Runs a check into its own log, shows its findings, and ends with exactly
# one PASS or FAIL line. A check that prints no verdict, or exits non-zero
# after a PASS line, fails.
define run_check
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@{ $(2); } > $(CHECKS_BUILD)/$(1)/check.log 2>&1; status=$$?; \
	 log=$(CHECKS_BUILD)/$(1)/check.log; \
	 grep -E '^([a-z_]+: |  - )' $$log; \
	 if [ $$status -eq 0 ] && grep -q '^PASS ' $$log && ! grep -q '^FAIL ' $$log; then \
	   grep '^PASS ' $$log | tail -n 1; \
	 elif grep -q '^FAIL ' $$log; then \
	   grep '^FAIL ' $$log | head -n 1; exit 1; \
	 else \
	   echo "FAIL $(1): exit status $$status and no verdict, see $$log"; exit 1; \
	 fi
endef

# --------------------------------------------------------------------------
# Floorplan and scan targets
# --------------------------------------------------------------------------
# The chain tracer reads the record of used spares from the environment.
CHECK_CHAIN_ENV = $(if $(CHECK_SPARE_USE),CHECK_SPARE_USE=$(abspath $(CHECK_SPARE_USE)))

check-floorplan-placed:
	$(call run_check,floorplan_placed,$(CHECK_CHAIN_ENV) $(CHECK_LAYOUT) checks/floorplan.py --stage placed \
	  --lanes $(CHECK_LANES) --settings $(CHECK_SETTINGS) --floorplan $(CHECK_FLOORPLAN_DEF) --def $(CHECK_PLACED_DEF) \
	  --chains $(CHECK_PLACED_CHAINS))

check-floorplan-routed:
	$(call run_check,floorplan_routed,$(CHECK_CHAIN_ENV) $(CHECK_LAYOUT) checks/floorplan.py --stage routed \
	  --lanes $(CHECK_LANES) --settings $(CHECK_SETTINGS) --floorplan $(CHECK_FLOORPLAN_DEF) --def $(CHECK_ROUTED_DEF) \
	  --chains $(CHECK_SCAN_CHAINS))

# --------------------------------------------------------------------------
# Bit-slice placement
# --------------------------------------------------------------------------
check-slices:
	$(call run_check,slices,$(CHECK_LAYOUT) checks/slices.py --sites $(CHECK_SLICE_SITES) --def $(CHECK_FINAL_DEF) \
	  --lanes $(CHECK_LANES))

# --------------------------------------------------------------------------
# SLVT share and cell count
# --------------------------------------------------------------------------
check-cells:
	$(call run_check,cells,$(CHECK_PYTHON) checks/cells.py --synthesized $(CHECK_SYNTH_NETLIST) --final $(CHECK_FINAL_DEF) \
	  --top $(CHECK_TOP) --planned $(CHECK_PLANNED_CELLS))

# --------------------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------------------
check-spares:
	$(call run_check,spares,$(CHECK_LAYOUT) checks/spares.py --def $(CHECK_FINAL_DEF) --record $(CHECK_SPARE_RECORD) \
	  --chains $(CHECK_SCAN_CHAINS) --slices $(CHECK_SLICE_SITES) --settings $(CHECK_SETTINGS) \
	  $(if $(CHECK_SPARE_USE),--use $(CHECK_SPARE_USE)) $(if $(CHECK_DEAD_CELLS),--dead $(CHECK_DEAD_CELLS)))

# The committed spare list is written again from the final layout and must
# come out the same.
CHECK_SPARE_LIST ?= doc/spare_cells.tsv
CHECK_LEFS       ?= $(GDS_LEFS)
CHECK_SPARE_LIST_MAKE = make$(if $(filter-out cid,$(CHECK_TOP)), BLOCK=$(CHECK_TOP)) spare-list

check-spare-list:
	$(call run_check,spare_list,$(CHECK_PYTHON) flow/spare_list.py --def $(CHECK_FINAL_DEF) --lefs "$(CHECK_LEFS)" \
	  $(if $(CHECK_SPARE_USE),--use $(CHECK_SPARE_USE)) --out $(CHECKS_BUILD)/spare_list/spare_cells.tsv && \
	 if [ ! -f $(CHECK_SPARE_LIST) ]; then \
	   echo "FAIL spare_list: $(CHECK_SPARE_LIST) is missing ($(CHECK_SPARE_LIST_MAKE) writes it)"; \
	 elif cmp -s $(CHECKS_BUILD)/spare_list/spare_cells.tsv $(CHECK_SPARE_LIST); then \
	   echo "PASS spare_list: $(CHECK_SPARE_LIST) matches the final layout"; \
	 else \
	   echo "FAIL spare_list: $(CHECK_SPARE_LIST) differs from the final layout ($(CHECK_SPARE_LIST_MAKE) writes it)"; \
	 fi)

# --------------------------------------------------------------------------
# Hold buffers
# --------------------------------------------------------------------------
# Counts the hold repair's cells in the routed DEF and classes each by the
# endpoint that it serves, with that endpoint's fast-corner slack in both
# modes before the cells. The limit is release 1.1's target.
CHECK_HOLD_LIMIT ?= 4700

check-hold-buffers: $(CHECK_VIEWS)/func.sdc $(CHECK_VIEWS)/shift.sdc
	$(call run_check,hold_buffers,$(CHECK_LAYOUT) checks/hold_buffers.py --def $(CHECK_FINAL_DEF) \
	  --chains $(CHECK_SCAN_CHAINS) --netlist $(CHECK_FINAL_NETLIST) --top $(CHECK_TOP) --spef $(CHECK_FINAL_SPEF) \
	  --sdc $(CHECK_VIEWS) --limit $(CHECK_HOLD_LIMIT) --out $(CHECKS_BUILD)/hold_buffers)

# Compares each endpoint's fast-corner hold slack on the global-route
# estimates, where repair last padded it, with the extracted layout's, and
# holds the margin to the worst loss among the endpoints near it.
check-hold-agreement: $(CHECK_FLOW)/reports/hold_groute.tsv $(CHECK_FLOW)/reports/hold_final.tsv
	$(call run_check,hold_agreement,$(CHECK_PYTHON) checks/hold_agreement.py \
	  --groute $(CHECK_FLOW)/reports/hold_groute.tsv --final $(CHECK_FLOW)/reports/hold_final.tsv \
	  --settings $(CHECK_SETTINGS))

# --------------------------------------------------------------------------
# Scan shift simulation
# --------------------------------------------------------------------------
# SIM_NETLIST comes from the tools' make include: $(call SIM_NETLIST,TOP,FILE_LIST).
SCAN_SHIFT_BUILD = $(CHECKS_BUILD)/scan_shift

check-scan-shift:
	$(call run_check,scan_shift,$(CHECK_PYTHON) checks/scan_shift.py --netlist $(CHECK_FINAL_NETLIST) \
	  --top $(CHECK_TOP) --chains $(CHECK_SCAN_CHAINS) --macro-models $(CHECK_MACRO_MODELS) \
	  --bench checks/scan_shift_tb.sv --out $(SCAN_SHIFT_BUILD) && \
	 $(CHECK_PYTHON) checks/simulate.py --check scan_shift --log $(SCAN_SHIFT_BUILD)/sim.log --timeout $(CHECK_SIM_TIMEOUT) \
	  -- $(call SIM_NETLIST,cid_scan_tb,$(SCAN_SHIFT_BUILD)/scan_shift.f))

# --------------------------------------------------------------------------
# Scan enable timing
# --------------------------------------------------------------------------
# Shift mode's sign-off constraints on the routed netlist, at the slow and
# the fast corner.
check-scan-enable: $(CHECK_FINAL_NETLIST) $(CHECK_FINAL_SPEF) $(CHECK_SOURCE_SDC)/shift.sdc
	$(call run_check,scan_enable,$(CHECK_PYTHON) checks/scan_enable.py --top $(CHECK_TOP) \
	  --netlist $(CHECK_FINAL_NETLIST) --spef $(CHECK_FINAL_SPEF) --sdc $(CHECK_SOURCE_SDC)/shift.sdc \
	  --out $(CHECKS_BUILD)/scan_enable/sessions)

# --------------------------------------------------------------------------
# Four-state reset simulation
# --------------------------------------------------------------------------
# SIM_FOURSTATE comes from the tools' make include: $(call SIM_FOURSTATE,TOP,FILE_LIST).
XPROP_BUILD = $(CHECKS_BUILD)/xprop

check-xprop:
	$(call run_check,xprop,$(CHECK_PYTHON) checks/filelist.py --out $(XPROP_BUILD)/xprop.f --models $(XPROP_BUILD)/models \
	  --define CHECK_TOP=$(CHECK_TOP) $(CHECK_RTL) $(CHECK_MACRO_MODELS) checks/xprop_tb.sv && \
	 $(CHECK_PYTHON) checks/simulate.py --check xprop --log $(XPROP_BUILD)/sim.log --timeout $(CHECK_SIM_TIMEOUT) \
	  -- $(call SIM_FOURSTATE,cid_xprop_tb,$(XPROP_BUILD)/xprop.f))

# --------------------------------------------------------------------------
# DROPS preset
# --------------------------------------------------------------------------
# The testbench's overflow run with the drop counter preset near all ones
# by its wrapper, which reaches into the design and so stays out of the
# sign-off's runs. 2^32 drops cannot be simulated.
DROPS_BUILD = $(CHECKS_BUILD)/drops_preset

# cid runs the bench as released. Another block takes the bench's defines
# from its design description, and the wrapper's path to the queue from the
# root that its synthesized netlist gives.
DROPS_DEFINES = $(if $(filter-out cid,$(CHECK_TOP)),--bench-defines designs/$(CHECK_TOP).json \
                  --queue-from $(CHECK_SYNTH_NETLIST))

check-drops-preset:
	$(call run_check,drops_preset,$(CHECK_PYTHON) checks/filelist.py --out $(DROPS_BUILD)/drops.f --models $(DROPS_BUILD)/models \
	  $(DROPS_DEFINES) $(CHECK_RTL) $(CHECK_MACRO_MODELS) tb/cid_tb.sv tb/cid_drops_tb.sv && \
	 $(CHECK_PYTHON) checks/simulate.py --check drops_preset --log $(DROPS_BUILD)/sim.log --timeout $(CHECK_SIM_TIMEOUT) \
	  --lanes $(CHECK_LANES) -- $(call SIM_BENCH,cid_drops_tb,$(DROPS_BUILD)/drops.f,$(DROPS_BUILD)/cache) \
	  +test=overflow +drops_preset=FFFFFFFD +period_ns=0.7407)

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# Each view is a prerequisite, so that the including Makefile builds what
# is missing. The timing sessions run one thread each, at most
# CHECK_TIMER_JOBS at once.
CHECK_TIMER_JOBS        ?= 4
CHECK_VIEWS_SDC_CORNERS ?= SS
CHECK_VIEWS_CORNERS     ?= SS TT FF

check-views: check-views-sdc check-views-liberty check-views-lef check-views-scan

check-views-sdc: $(CHECK_VIEWS)/func.sdc $(CHECK_VIEWS)/shift.sdc $(CHECK_VIEWS)/$(CHECK_TOP).v \
                 $(CHECK_VIEWS)/$(CHECK_TOP).spef
	$(call run_check,views_sdc,$(CHECK_PYTHON) checks/views_sdc.py --modes func shift --top $(CHECK_TOP) \
	  --source $(CHECK_SOURCE_SDC) --delivered $(CHECK_VIEWS) --netlist $(CHECK_VIEWS)/$(CHECK_TOP).v \
	  --spef $(CHECK_VIEWS)/$(CHECK_TOP).spef \
	  --corners $(CHECK_VIEWS_SDC_CORNERS) --out $(CHECKS_BUILD)/views_sdc/sessions --parallel $(CHECK_TIMER_JOBS))

check-views-liberty: $(foreach corner,$(CHECK_VIEWS_CORNERS),$(CHECK_VIEWS)/$(CHECK_TOP)_$(corner).lib) $(CHECK_MODEL_SDC) \
                     $(CHECK_VIEWS)/$(CHECK_TOP).v
	$(call run_check,views_liberty,$(CHECK_PYTHON) checks/views_liberty.py --models $(CHECK_VIEWS) --top $(CHECK_TOP) \
	  --corners $(CHECK_VIEWS_CORNERS) --ports-netlist $(CHECK_VIEWS)/$(CHECK_TOP).v --netlist $(CHECK_FINAL_NETLIST) \
	  --spef $(CHECK_FINAL_SPEF) --sdc $(CHECK_MODEL_SDC) --out $(CHECKS_BUILD)/views_liberty/sessions \
	  --parallel $(CHECK_TIMER_JOBS))

check-views-lef: $(CHECK_VIEWS)/$(CHECK_TOP).lef
	$(call run_check,views_lef,$(CHECK_LAYOUT) checks/views_lef.py --lef $(CHECK_VIEWS)/$(CHECK_TOP).lef --top $(CHECK_TOP) \
	  --def $(CHECK_FINAL_DEF) --settings $(CHECK_SETTINGS))

check-views-scan: $(CHECK_VIEWS)/$(CHECK_TOP)_scan.def $(CHECK_VIEWS)/$(CHECK_TOP).v $(CHECK_VIEWS)/scan_chains.tsv
	$(call run_check,views_scan,$(CHECK_CHAIN_ENV) $(CHECK_PYTHON) checks/views_scan.py --top $(CHECK_TOP) \
	  --scan-def $(CHECK_VIEWS)/$(CHECK_TOP)_scan.def --netlist $(CHECK_VIEWS)/$(CHECK_TOP).v \
	  --chains $(CHECK_VIEWS)/scan_chains.tsv)

# --------------------------------------------------------------------------
# Masks against the released GDS
# --------------------------------------------------------------------------
# A metal-only release may change M1 and the layers above it. Every layer
# below M1, and V0, must come out the same as in the released GDS. Only cid
# has a released layout to start from, and cid3 is laid out in full.
CHECK_BASE_GDS   ?= build/base/src/build/flow/final/cid.gds
CHECK_FINAL_GDS  ?= $(CHECK_FLOW)/final/cid.gds
CHECK_MASKS_JOBS ?= 4

ifeq ($(CHECK_TOP),cid)
check-masks:
	$(call run_check,masks,$(CHECK_PYTHON) checks/masks.py --base $(CHECK_BASE_GDS) --final $(CHECK_FINAL_GDS) \
	  --top cid --jobs $(CHECK_MASKS_JOBS) --out $(CHECKS_BUILD)/masks/masks.tsv)
else
check-masks:
	$(call run_check,masks,echo "FAIL masks: $(CHECK_TOP) has no released layout to hold its masks to" \
	  "(check-masks serves a metal-only change of cid)")
endif
