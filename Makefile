# ==========================================================================
# Makefile : cid and cid3 from RTL to GDS and hand-off views
# ==========================================================================

.DEFAULT_GOAL := all

# --------------------------------------------------------------------------
# Block
# --------------------------------------------------------------------------
# Two products share the RTL: cid with six lanes, and the three-lane
# derivative cid3. BLOCK picks one; every target below builds that block,
# in a build folder of its own.
BLOCK ?= cid

ifeq ($(BLOCK),cid)
TOP         := cid
BLOCK_BUILD := build
OTHER_TOPS  := rtl/cid3.sv
LANES       ?= 6
TOP_PARAMETERS = LANES=$(LANES)
PLANNED_CELLS := 82000
SPARE_LIST  := doc/spare_cells.tsv

# FLOW_MODE=full lays the RTL out from synthesis to GDS. FLOW_MODE=metal
# wires a patch into the spare cells of the routed layout of the release at
# BASE_COMMIT, with no cell added or moved, and FLOW_MODE=eco lays a changed
# RTL into that layout with new cells.
FLOW_MODE   ?= full
BASE_COMMIT ?= 0632fe883c6f471a8cfe6ab29ca54c533892de7f
else ifeq ($(BLOCK),cid3)
TOP         := cid3
BLOCK_BUILD := build/cid3
OTHER_TOPS  :=
LANES       := 3
TOP_PARAMETERS :=
PLANNED_CELLS := 55000
SPARE_LIST  := doc/cid3_spare_cells.tsv

# The derivative has no released layout to start from.
override FLOW_MODE := full
else
$(error BLOCK must be cid or cid3)
endif

ifneq ($(FLOW_MODE),full)
CHECK_PLACED_DEF    = $(FLOW)/eco_patch.def
CHECK_PLACED_CHAINS = $(FLOW)/scan_chains.tsv
endif
ifeq ($(FLOW_MODE),metal)
CHECK_SPARE_USE  = $(FLOW)/eco/spare_use.tsv
CHECK_DEAD_CELLS = $(FLOW)/eco/dead_cells.tsv
endif

BUILD        := build
FLOW         := $(BLOCK_BUILD)/flow
CHECK_FLOW   := $(FLOW)
CHECKS_BUILD := $(BLOCK_BUILD)/checks
CHECK_TOP    := $(TOP)
CHECK_SPARE_LIST := $(SPARE_LIST)

include tools/tools.mk
include checks/checks.mk
include checks/lanes.mk
include proofs/proofs.mk

FLOW_THREADS ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR := /opt/signoff

SYNTH_DIR := $(FLOW)/synth
RTL_FILES := $(filter-out $(OTHER_TOPS),$(sort $(wildcard rtl/*.sv)))

.DELETE_ON_ERROR:
.PHONY: frozen-table check-frozen-table all base synth floorplan place cts groute route finish gds views images ci flow-ci model-test \
        signoff-function signoff-early signoff signoff-release equiv picture clean-flow FORCE

comma := ,

all: finish views

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_CELL_LIBS := $(foreach vt,LVT SLVT, \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram7_64x256.lib

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------
# A stage runs again only when the bytes of its inputs or its settings
# change. Each stamp holds one hash of them and is rewritten only then.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

LAYOUT_ENV = FLOW_BUILD_DIR=$(abspath $(FLOW)) \
             PLATFORM_DIR=$(PLATFORM_DIR) \
             FLOW_THREADS=$(FLOW_THREADS) \
             FLOW_TOP=$(TOP) \
             FLOW_NETLIST=$(abspath $(SYNTH_DIR)/$(TOP).v) \
             FLOW_SDC=$(abspath constraints/func.sdc)

# Runs one stage script, times it, and holds its log to the log check.
define run_stage
	@mkdir -p $(FLOW)/logs
	@echo "stage $(1)"
	@start=$$(date +%s); \
	 $(LAYOUT_ENV) $(2) $(LAYOUT_RUN) flow/$(1).tcl > $(FLOW)/logs/$(1).log 2>&1; status=$$?; \
	 echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW)/logs/times.txt; \
	 if [ $$status -ne 0 ]; then tail -n 20 $(FLOW)/logs/$(1).log; exit $$status; fi
	@$(LOG_CHECK) $(FLOW)/logs/$(1).log
endef

LAYOUT_COMMON := flow/settings.tcl constraints/func.sdc

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
synth: $(SYNTH_DIR)/$(TOP).v

$(FLOW)/stamps/synth.sha: $(RTL_FILES) FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl constraints/func.sdc $(SIGNOFF_SDC_DIR)/sdc.tcl,\
	  $(SYNTH_VERSION) $(LANES) $(FLOW_THREADS) $(SYNTH_EFFORT) $(SYNTH_FIGURES) $(SYNTH_DONT_USE))

$(SYNTH_DIR)/$(TOP).v: $(FLOW)/stamps/synth.sha
	@mkdir -p $(FLOW)/logs $(SYNTH_DIR)
	@echo "stage synth"
	@start=$$(date +%s); $(SYNTH_RUN) > $(FLOW)/logs/synth.log 2>&1; status=$$?; \
	 echo "synth $$(( $$(date +%s) - start )) s" >> $(FLOW)/logs/times.txt; \
	 if [ $$status -ne 0 ]; then tail -n 20 $(FLOW)/logs/synth.log; exit $$status; fi
	@$(LOG_CHECK) $(FLOW)/logs/synth.log

# --------------------------------------------------------------------------
# Start layout of an ECO
# --------------------------------------------------------------------------
# The start is rebuilt from the files of a release commit by that commit's
# own Makefile, at the thread count that it was released with, so that it
# is byte for byte the signed-off layout. Release 1.2 used release 1.1
# (e69c7695602ec1bb3d115bbce997dc5d41f8d2e1); release 1.4 starts from
# release 1.3 (0632fe883c6f471a8cfe6ab29ca54c533892de7f).
BASE_THREADS ?= 8
BASE         := $(BUILD)/base
BASE_FLOW    := $(BASE)/src/build/flow

base: $(BASE_FLOW)/final/cid.odb

$(BASE)/stamp.sha: FORCE
	@mkdir -p $(dir $@)
	@echo '$(BASE_COMMIT) $(BASE_THREADS) $(SYNTH_VERSION) $(LAYOUT_VERSION)' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(BASE_FLOW)/final/cid.odb: $(BASE)/stamp.sha
	@test -n "$(BASE_COMMIT)" || { echo "set BASE_COMMIT to the release commit whose layout the ECO starts from"; exit 1; }
	@echo "stage base (release layout from commit $(BASE_COMMIT))"
	@git cat-file -e $(BASE_COMMIT)^{commit} 2> /dev/null \
	   || { echo "commit $(BASE_COMMIT) is not in this clone; fetch the full history"; exit 1; }
	@rm -rf $(BASE)/src && mkdir -p $(BASE)/src
	@git archive $(BASE_COMMIT) | tar -x -C $(BASE)/src
	@start=$$(date +%s); \
	 env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u FLOW_MODE -u BASE_COMMIT -u BASE_THREADS \
	   $(MAKE) -C $(BASE)/src finish FLOW_THREADS=$(BASE_THREADS) \
	   > $(BASE)/build.log 2>&1; status=$$?; \
	 mkdir -p $(FLOW)/logs; echo "base $$(( $$(date +%s) - start )) s" >> $(FLOW)/logs/times.txt; \
	 if [ $$status -ne 0 ]; then tail -n 20 $(BASE)/build.log; exit $$status; fi

# --------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# --------------------------------------------------------------------------
floorplan: $(FLOW)/floorplan.odb

$(FLOW)/stamps/floorplan.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl,$(LAYOUT_VERSION) $(FLOW_THREADS))

$(FLOW)/floorplan.odb: $(FLOW)/stamps/floorplan.sha
	$(call run_stage,floorplan)

# --------------------------------------------------------------------------
# Placement, bit slices and scan chains
# --------------------------------------------------------------------------
place: $(FLOW)/place.odb

$(FLOW)/stamps/place.sha: $(FLOW)/floorplan.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/place.tcl flow/slices.tcl flow/scan_common.tcl flow/scan_stitch.tcl \
	  flow/spares.tcl flow/spare_plan.py flow/spare_mix.tsv,$(LAYOUT_VERSION) $(FLOW_THREADS))

$(FLOW)/place.odb: $(FLOW)/stamps/place.sha
	$(call run_stage,place)

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
cts: $(FLOW)/cts.odb

$(FLOW)/stamps/cts.sha: $(FLOW)/place.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/cts.tcl flow/scan_common.tcl flow/scan_order.tcl,$(LAYOUT_VERSION) $(FLOW_THREADS))

$(FLOW)/cts.odb: $(FLOW)/stamps/cts.sha
	$(call run_stage,cts)

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
groute: $(FLOW)/groute.odb

$(FLOW)/stamps/groute.sha: $(FLOW)/cts.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/groute.tcl,$(LAYOUT_VERSION) $(FLOW_THREADS))

$(FLOW)/groute.odb: $(FLOW)/stamps/groute.sha
	$(call run_stage,groute)

# --------------------------------------------------------------------------
# Detailed route, or an ECO on a release layout
# --------------------------------------------------------------------------
ECO := $(FLOW)/eco

route: $(FLOW)/route.odb

ifeq ($(FLOW_MODE),full)
START_FILES :=

$(FLOW)/stamps/route.sha: $(FLOW)/groute.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/droute.tcl,$(LAYOUT_VERSION) $(FLOW_THREADS))

$(FLOW)/route.odb: $(FLOW)/stamps/route.sha
	$(call run_stage,droute)
else ifeq ($(FLOW_MODE),metal)
# The patch keeps the old logic of each changed register input and adds the
# condition that the new RTL needs, on the gate input where it arrives
# early; new registers and their cones come from the new netlist. The patch
# is mapped onto the functions of the spare groups and each patch cell is
# assigned to a free spare near the pins that it joins.
$(FLOW)/stamps/eco_diff.sha: $(SYNTH_DIR)/cid.v $(BASE_FLOW)/final/cid.odb FORCE
	$(call stamp,$< $(BASE_FLOW)/synth/cid.v $(BASE_FLOW)/final/cid.v flow/eco_diff.py checks/netlist.py checks/kit.py,metal)

$(ECO)/patch.blif: $(FLOW)/stamps/eco_diff.sha
	@mkdir -p $(ECO) $(FLOW)/logs
	@echo "stage eco_diff"
	@rm -rf $(ECO)/miter
	@start=$$(date +%s); \
	 python3 flow/eco_diff.py --old $(BASE_FLOW)/synth/cid.v --new $(SYNTH_DIR)/cid.v \
	   --layout $(BASE_FLOW)/final/cid.v --lib $(SLOW_CELL_LIBS) --work $(ECO)/miter \
	   --out $(ECO)/patch.json --logic $@ > $(FLOW)/logs/eco_diff.log 2>&1; status=$$?; \
	 echo "eco_diff $$(( $$(date +%s) - start )) s" >> $(FLOW)/logs/times.txt; \
	 if [ $$status -ne 0 ]; then tail -n 20 $(FLOW)/logs/eco_diff.log; rm -f $@; exit $$status; fi

$(FLOW)/stamps/spare_map.sha: $(ECO)/patch.blif FORCE
	$(call stamp,$< $(ECO)/patch.json $(BASE_FLOW)/final/cid.def flow/spare_map.py flow/spare_mix.tsv checks/kit.py,)

$(ECO)/spares.tcl: $(FLOW)/stamps/spare_map.sha
	@echo "stage spare_map"
	@start=$$(date +%s); \
	 python3 flow/spare_map.py --patch $(ECO)/patch.json --logic $(ECO)/patch.blif \
	   --def $(BASE_FLOW)/final/cid.def --mix flow/spare_mix.tsv --lib $(SLOW_CELL_LIBS) \
	   $(if $(wildcard $(BASE_FLOW)/eco/spare_use.tsv),--used $(BASE_FLOW)/eco/spare_use.tsv) \
	   --work $(ECO)/map --out $@ > $(FLOW)/logs/spare_map.log 2>&1; status=$$?; \
	 echo "spare_map $$(( $$(date +%s) - start )) s" >> $(FLOW)/logs/times.txt; \
	 if [ $$status -ne 0 ]; then tail -n 20 $(FLOW)/logs/spare_map.log; rm -f $@; exit $$status; fi

$(FLOW)/stamps/route.sha: $(ECO)/spares.tcl FORCE
	$(call stamp,$< $(BASE_FLOW)/final/cid.odb $(BASE_FLOW)/scan_chains.tsv $(LAYOUT_COMMON) flow/eco_metal.tcl,$(LAYOUT_VERSION) $(FLOW_THREADS))

$(FLOW)/route.odb: $(FLOW)/stamps/route.sha
	$(call run_stage,eco_metal,ECO_START=$(abspath $(BASE_FLOW)/final/cid.odb) ECO_SPARES=$(abspath $(ECO)/spares.tcl) \
	  ECO_CHAINS_IN=$(abspath $(BASE_FLOW)/scan_chains.tsv))

START_FILES := $(FLOW)/floorplan.def $(FLOW)/slices.tsv $(FLOW)/spares.tsv

$(START_FILES): $(FLOW)/%: $(BASE_FLOW)/final/cid.odb
	@mkdir -p $(FLOW)
	@cp $(BASE_FLOW)/$* $@
else
# The patch copies the fan-in cones of new and changed registers and ports
# from the new netlist, and takes every gate whose cone the old netlist
# already had from the layout.
$(FLOW)/stamps/eco_diff.sha: $(SYNTH_DIR)/cid.v $(BASE_FLOW)/final/cid.odb FORCE
	$(call stamp,$< $(BASE_FLOW)/synth/cid.v $(BASE_FLOW)/final/cid.v flow/eco_diff.py checks/netlist.py checks/kit.py,)

$(ECO)/patch.tcl: $(FLOW)/stamps/eco_diff.sha
	@mkdir -p $(ECO) $(FLOW)/logs
	@echo "stage eco_diff"
	@start=$$(date +%s); \
	 python3 flow/eco_diff.py --old $(BASE_FLOW)/synth/cid.v --new $(SYNTH_DIR)/cid.v \
	   --layout $(BASE_FLOW)/final/cid.v --lib $(SLOW_CELL_LIBS) --work $(ECO)/miter \
	   --out $(ECO)/patch.json --tcl $@ > $(FLOW)/logs/eco_diff.log 2>&1; status=$$?; \
	 echo "eco_diff $$(( $$(date +%s) - start )) s" >> $(FLOW)/logs/times.txt; \
	 if [ $$status -ne 0 ]; then tail -n 20 $(FLOW)/logs/eco_diff.log; rm -f $@; exit $$status; fi

$(FLOW)/stamps/route.sha: $(ECO)/patch.tcl FORCE
	$(call stamp,$< $(BASE_FLOW)/route.odb $(BASE_FLOW)/scan_chains.tsv $(LAYOUT_COMMON) flow/eco.tcl,$(LAYOUT_VERSION) $(FLOW_THREADS))

$(FLOW)/route.odb: $(FLOW)/stamps/route.sha
	$(call run_stage,eco,ECO_START=$(abspath $(BASE_FLOW)/route.odb) ECO_PATCH=$(abspath $(ECO)/patch.tcl) \
	  ECO_CHAINS_IN=$(abspath $(BASE_FLOW)/scan_chains.tsv))

# The outline, the bit-slice sites and the spare groups are the start
# release's.
START_FILES := $(FLOW)/floorplan.def $(FLOW)/slices.tsv $(FLOW)/spares.tsv

$(START_FILES): $(FLOW)/%: $(BASE_FLOW)/final/cid.odb
	@mkdir -p $(FLOW)
	@cp $(BASE_FLOW)/$* $@
endif

# --------------------------------------------------------------------------
# Finish: fill, parasitics, netlist and GDS
# --------------------------------------------------------------------------
FINAL := $(FLOW)/final

finish: $(FINAL)/$(TOP).gds $(START_FILES)

# A metal-only change keeps the start layout's fill.
FINISH_ENV := $(if $(filter metal,$(FLOW_MODE)),KEEP_FILL=1)

$(FLOW)/stamps/finish.sha: $(FLOW)/route.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/finish.tcl,$(LAYOUT_VERSION) $(FLOW_THREADS) $(FINISH_ENV))

$(FINAL)/$(TOP).odb: $(FLOW)/stamps/finish.sha
	$(call run_stage,finish,$(FINISH_ENV))

GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
             $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The kit has no layout for its SRAM macros, so they stay empty cells.
$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).odb flow/gds_merge.py
	@echo "stage gds"
	@klayout -zz -r flow/gds_merge.py \
	   -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	   -rd def_file=$(FINAL)/$(TOP).def -rd top=$(TOP) -rd cells="$(GDS_CELLS)" \
	   -rd allow_empty='fake(regfile|ram).*' -rd out=$@ > $(FLOW)/logs/gds.log 2>&1 \
	   || { tail -n 20 $(FLOW)/logs/gds.log; exit 1; }

gds: $(FINAL)/$(TOP).gds

# --------------------------------------------------------------------------
# Hold agreement
# --------------------------------------------------------------------------
# Fast-corner hold slack by endpoint on the global-route estimates that
# hold repair used, and on the extracted layout, for the margin check.
HOLD_ENV := $(if $(filter metal,$(FLOW_MODE)),HOLD_GROUTE_DB=$(abspath $(BASE_FLOW)/groute.odb))

define hold_slack
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	@echo "stage hold slack $(1)"
	@$(LAYOUT_ENV) $(HOLD_ENV) HOLD_STAGE=$(1) $(LAYOUT_RUN) flow/hold_agreement.tcl > $(FLOW)/logs/hold_$(1).log 2>&1 \
	   || { tail -n 20 $(FLOW)/logs/hold_$(1).log; exit 1; }
	@$(LOG_CHECK) $(FLOW)/logs/hold_$(1).log
endef

HOLD_GROUTE_SOURCE := $(if $(filter full,$(FLOW_MODE)),$(FLOW)/groute.odb,$(if $(filter metal,$(FLOW_MODE)),$(BASE_FLOW)/groute.odb,$(FLOW)/route.odb))

$(FLOW)/reports/hold_groute.tsv: $(HOLD_GROUTE_SOURCE) flow/hold_agreement.tcl
	$(call hold_slack,groute)

$(FLOW)/reports/hold_final.tsv: $(FINAL)/$(TOP).odb flow/hold_agreement.tcl
	$(call hold_slack,final)

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
VIEWS := $(FLOW)/views
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) $(VIEWS)/$(TOP).lef \
              $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).gds $(VIEWS)/func.sdc $(VIEWS)/shift.sdc \
              $(VIEWS)/scan_chains.tsv $(VIEWS)/$(TOP)_scan.def
VIEW_INPUTS := $(FINAL)/$(TOP).odb flow/views.tcl flow/settings.tcl

views: $(VIEW_FILES)

# Runs one step of the views script into a log of its own.
define run_view
	@mkdir -p $(FLOW)/logs $(VIEWS)
	@echo "stage views $(1)"
	@start=$$(date +%s); \
	 $(LAYOUT_ENV) $(2) $(LAYOUT_RUN) flow/views.tcl > $(FLOW)/logs/views_$(1).log 2>&1; status=$$?; \
	 echo "views_$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW)/logs/times.txt; \
	 if [ $$status -ne 0 ]; then tail -n 20 $(FLOW)/logs/views_$(1).log; exit $$status; fi
	@$(LOG_CHECK) $(FLOW)/logs/views_$(1).log
endef

# The sign-off constraints take their budgets from the sign-off command's
# helper. The delivered files carry reference pins picked at its mean
# clock arrival on the routed database, so they read without it.
$(VIEWS)/%.sdc: constraints/%.sdc $(VIEW_INPUTS) $(SIGNOFF_SDC_DIR)/sdc.tcl
	$(call run_view,sdc_$*,VIEW_STEP=sdc VIEW_MODE=$* VIEW_SOURCE_SDC=$(abspath $<))

# Timing models come from the delivered functional constraints without the
# driving cell, which the model would otherwise count into every arc, and
# with scan_en free, so that the models carry its arcs to the SE and TE pins
# that shift mode times.
MODEL_SDC := $(FLOW)/model_func.sdc

$(MODEL_SDC): $(VIEWS)/func.sdc
	@grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports scan_en\]$$' $< > $@

$(VIEWS)/$(TOP)_%.lib: $(MODEL_SDC) $(VIEW_INPUTS)
	$(call run_view,model_$*,VIEW_STEP=model VIEW_CORNER=$* VIEW_SDC=$(abspath $(MODEL_SDC)))

$(VIEWS)/$(TOP).lef: $(VIEW_INPUTS)
	$(call run_view,abstract,VIEW_STEP=abstract)

$(VIEWS)/$(TOP)_scan.def: $(FLOW)/route.odb $(VIEW_INPUTS)
	$(call run_view,scan,VIEW_STEP=scan)

$(VIEWS)/$(TOP).v: $(FINAL)/$(TOP).odb
	@mkdir -p $(VIEWS)
	@cp $(FINAL)/$(TOP).v $@

$(VIEWS)/$(TOP).spef: $(FINAL)/$(TOP).odb
	@mkdir -p $(VIEWS)
	@cp $(FINAL)/$(TOP).spef $@

$(VIEWS)/$(TOP).gds: $(FINAL)/$(TOP).gds
	@mkdir -p $(VIEWS)
	@cp $< $@

$(VIEWS)/scan_chains.tsv: $(FLOW)/route.odb
	@mkdir -p $(VIEWS)
	@cp $(FLOW)/scan_chains.tsv $@

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------
IMAGES := $(FLOW)/images

images: $(IMAGES)/floorplan.png $(IMAGES)/place.png $(IMAGES)/cts.png $(IMAGES)/route.png $(IMAGES)/final.png

define draw
	@mkdir -p $(IMAGES)
	@FLOW_BUILD_DIR=$(abspath $(FLOW)) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_TOP=$(TOP) \
	 IMAGE_DEF=$(1) IMAGE_FILE=$@ IMAGE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	 openroad -exit flow/image.tcl > $(FLOW)/logs/image_$(notdir $(basename $@)).log 2>&1 \
	 || { tail -n 20 $(FLOW)/logs/image_$(notdir $(basename $@)).log; exit 1; }
endef

$(IMAGES)/final.png: $(FINAL)/$(TOP).odb flow/image.tcl
	$(call draw,$(FINAL)/$(TOP).def)

$(IMAGES)/%.png: $(FLOW)/%.odb flow/image.tcl
	$(call draw,$(FLOW)/$*.def)

# The README's layout and floorplan pictures, committed with each run
# record. The floorplan picture needs Qt's fonts, which KLayout loads only
# with its GUI application, so it runs with -z on the offscreen platform
# rather than with -zz.
picture: $(FINAL)/$(TOP).odb flow/image.tcl flow/floorplan_image.py
	@mkdir -p doc/images $(FLOW)/logs
	@FLOW_BUILD_DIR=$(abspath $(FLOW)) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_TOP=$(TOP) \
	 IMAGE_DEF=$(FINAL)/$(TOP).def IMAGE_FILE=doc/images/$(TOP)_layout.png IMAGE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	 openroad -exit flow/image.tcl > $(FLOW)/logs/image_picture.log 2>&1 \
	 || { tail -n 20 $(FLOW)/logs/image_picture.log; exit 1; }
	@QT_QPA_PLATFORM=offscreen klayout -z -r flow/floorplan_image.py \
	   -rd def_file=$(FINAL)/$(TOP).def -rd lefs="$(GDS_LEFS)" \
	   -rd out=doc/images/$(TOP)_floorplan.png > $(FLOW)/logs/image_floorplan.log 2>&1 \
	   || { tail -n 20 $(FLOW)/logs/image_floorplan.log; exit 1; }

# The spare cells of the final layout, committed with the picture, one
# list a block
.PHONY: spare-list
spare-list: $(FINAL)/$(TOP).odb flow/spare_list.py
	@python3 flow/spare_list.py --def $(FINAL)/$(TOP).def --lefs "$(GDS_LEFS)" \
	   $(if $(CHECK_SPARE_USE),--use $(CHECK_SPARE_USE)) --out $(SPARE_LIST)

# --------------------------------------------------------------------------
# Flow criteria
# --------------------------------------------------------------------------
# The full-size flow through detailed routing, then the routed design is
# held to its criteria in each mode.
flow-ci: $(FLOW)/route.odb
	$(call run_stage,checks,CHECK_STAGE=route CHECK_MODE=func CHECK_SDC=$(abspath constraints/func.sdc))
	@mv $(FLOW)/logs/checks.log $(FLOW)/logs/checks_func.log
	$(call run_stage,checks,CHECK_STAGE=route CHECK_MODE=shift CHECK_SDC=$(abspath constraints/shift.sdc))
	@mv $(FLOW)/logs/checks.log $(FLOW)/logs/checks_shift.log

# --------------------------------------------------------------------------
# Model and sign-off
# --------------------------------------------------------------------------
SIGNOFF        := signoff run signoff/$(TOP).toml
SIGNOFF_OUT    := $(BLOCK_BUILD)/signoff
SIGNOFF_JOBS   ?= 4
SIGNOFF_FLAGS  ?=

model-test:
	python3 model/selftest.py
	python3 model/cases.py --check
	python3 model/cases.py --lanes 3 --complete --check --out tests/cases/cid3

signoff-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function -j $(SIGNOFF_JOBS)

# The ECO's early view is the patched layout before its repair and routing.
EARLY_DEF := $(if $(filter full,$(FLOW_MODE)),$(FLOW)/place.def,$(FLOW)/eco_patch.def)

signoff-early: $(if $(filter full,$(FLOW_MODE)),$(FLOW)/place.odb,$(FLOW)/route.odb)
	$(SIGNOFF) --early $(EARLY_DEF) --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_JOBS)

# The sign-off table of what an ECO changes is generated from the ECO's
# record and committed, and the sign-off configuration includes it for that
# release only; a stale copy stops the sign-off.
FROZEN_TABLE := signoff/cid.eco.toml

ifeq ($(FLOW_MODE),metal)
$(ECO)/frozen.toml: $(FLOW)/route.odb flow/eco_frozen.py
	@python3 flow/eco_frozen.py --metal --figures $(FLOW)/reports/route_figures.txt \
	   --use $(ECO)/spare_use.tsv --start $(BASE_FLOW)/final/cid.def --out $@
else
$(ECO)/frozen.toml: $(FLOW)/route.odb flow/eco_frozen.py
	@python3 flow/eco_frozen.py --changes $(ECO)/changes.tsv --start $(BASE_FLOW)/route.def --out $@
endif

frozen-table: $(ECO)/frozen.toml
	@cp $< $(FROZEN_TABLE)

check-frozen-table: $(ECO)/frozen.toml
	@if cmp -s $< $(FROZEN_TABLE); then echo "PASS frozen table: $(FROZEN_TABLE) matches the ECO"; \
	 else echo "FAIL frozen table: $(FROZEN_TABLE) differs from $<, run make frozen-table"; exit 1; fi

# Every level from a clean checkout to GDS, the whole sign-off, and the
# project's own checks. An ECO's frozen table must match its record.
SIGNOFF_NEEDS := finish views $(if $(filter eco metal,$(FLOW_MODE)),check-frozen-table)

signoff: $(SIGNOFF_NEEDS)
	$(SIGNOFF) --out $(SIGNOFF_OUT)/$(TOP) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks

# The release bars, on the same build: nothing may stay open.
signoff-release: $(SIGNOFF_NEEDS)
	$(SIGNOFF) --release --out $(SIGNOFF_OUT)/release -j $(SIGNOFF_JOBS)

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------
# CI builds both blocks side by side, each in its own build folder, and
# shows each block's output whole when it ends. It holds the timing model
# to flat timing at the slow corner only, to stay near half an hour; 'make
# checks' judges all three.
.PHONY: ci-block ci-cid ci-cid3 cid3
.NOTPARALLEL: ci-block

ci: model-test
	$(MAKE) -j 2 --output-sync=recurse ci-cid ci-cid3

ci-cid ci-cid3: ci-%: FORCE
	@start=$$(date +%s); \
	 $(MAKE) BLOCK=$* ci-block; status=$$?; \
	 echo "CI of $* ended with status $$status after $$(( $$(date +%s) - start )) s"; exit $$status

ci-block: signoff-function flow-ci signoff-early
	$(MAKE) finish
	$(MAKE) equiv
	$(MAKE) checks CHECK_VIEWS_CORNERS=SS

# --------------------------------------------------------------------------
# The derivative's targets
# --------------------------------------------------------------------------
# make TARGET-cid3 is make BLOCK=cid3 TARGET; make cid3 builds its layout
# and hand-off views.
cid3:
	$(MAKE) BLOCK=cid3 all

%-cid3: FORCE
	$(MAKE) BLOCK=cid3 $*

# --------------------------------------------------------------------------
# Equivalence of the final netlist with the RTL
# --------------------------------------------------------------------------
equiv: $(FINAL)/$(TOP).odb
	$(equiv_recipe)

clean-flow:
	rm -rf $(FLOW)

FORCE:
