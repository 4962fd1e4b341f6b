# ==========================================================================
# proofs.mk : mutant proofs and their rejected companions
# ==========================================================================

PROOF_BUILD   ?= build/proofs
PROOF_JOBS    ?= 4
PROOF_TIMEOUT ?= 540
PROOF_PYTHON   = PYTHONDONTWRITEBYTECODE=1 python3

proof_comma := ,
proof_space := $(subst x, ,x)

# Release 1.1, whose lane 0 still has store_q[0]
PROOF_RELEASE := e69c769

PROOFS := cdc_reset sequencer_start lane_store lane_release broadcast_valid lane_saturate product_sign

.PHONY: proofs proof-runs

# --------------------------------------------------------------------------
# Sources of each proof
# --------------------------------------------------------------------------
# Files in compile order, then the arguments that make the second copy. A
# proof with a commit takes its RTL from that commit.
PROOF_FILES_cdc_reset := rtl/cid_sync.sv rtl/cid_cdc.sv rtl/cid_sequencer.sv proofs/clock_gate_cell.sv \
                         rtl/cid_clock_gate.sv sim/fakeram7_64x256.v rtl/cid_queue_ram.sv rtl/cid_queue.sv
PROOF_COPY_cdc_reset  := --mutation cdc_reset --rename cid_cdc_mutant

PROOF_FILES_sequencer_start := rtl/cid_sequencer.sv
PROOF_COPY_sequencer_start  := --mutation sequencer_start --rename cid_sequencer_mutant

PROOF_FILES_lane_store  := proofs/clock_gate_cell.sv rtl/cid_clock_gate.sv proofs/register_file_cut.sv rtl/cid_bank.sv \
                           rtl/cid_booth.sv rtl/cid_compress.sv rtl/cid_sequencer.sv rtl/cid_lane.sv \
                           proofs/lane_miter.svh
PROOF_COMMIT_lane_store := $(PROOF_RELEASE)
PROOF_COPY_lane_store   := --mutation lane_store --commit $(PROOF_RELEASE) --rename cid_lane_mutant
PROOF_TASKS_lane_store  := prove prove_control prove_reset reject

PROOF_FILES_lane_release := $(PROOF_FILES_lane_store)
PROOF_COPY_lane_release  := --source rtl/cid_lane.sv --module cid_lane --commit $(PROOF_RELEASE) --rename cid_lane_release
PROOF_TASKS_lane_release := prove prove_control prove_reset reject

PROOF_FILES_broadcast_valid := proofs/clock_gate_cell.sv rtl/cid_clock_gate.sv rtl/cid_booth.sv rtl/cid_compress.sv \
                               rtl/cid_sequencer.sv rtl/cid_broadcast.sv
PROOF_COPY_broadcast_valid  := --mutation broadcast_valid --rename cid_broadcast_mutant

PROOF_FILES_lane_saturate := proofs/clock_gate_cell.sv rtl/cid_clock_gate.sv proofs/register_file_cut.sv rtl/cid_bank.sv \
                             rtl/cid_booth.sv rtl/cid_compress.sv rtl/cid_lane.sv proofs/lane_datapath.svh
PROOF_COPY_lane_saturate  := --mutation lane_saturate --rename cid_lane_mutant

# No copy: the mutant sets a bit to the value that it always has.
PROOF_FILES_product_sign := $(PROOF_FILES_lane_saturate)

# --------------------------------------------------------------------------
# Work folder
# --------------------------------------------------------------------------
# The folder is made again on every run, so that the copy follows the RTL.
$(PROOF_BUILD)/%/src/files.f: FORCE
	@rm -rf $(PROOF_BUILD)/$* && mkdir -p $(PROOF_BUILD)/$*/src
	@cp proofs/$*.sv $(filter proofs/%,$(PROOF_FILES_$*)) $(PROOF_BUILD)/$*/src/
	@for file in $(filter-out proofs/%,$(PROOF_FILES_$*)); do \
	   $(if $(PROOF_COMMIT_$*),git show $(PROOF_COMMIT_$*):$$file,cat $$file) \
	     > $(PROOF_BUILD)/$*/src/$$(basename $$file) || exit 1; \
	 done
	@$(if $(PROOF_COPY_$*),$(PROOF_PYTHON) proofs/mutate.py $(PROOF_COPY_$*) --out-dir $(PROOF_BUILD)/$*/src,echo "no copy") \
	   > $(PROOF_BUILD)/$*/copy.txt
	@cat $(PROOF_BUILD)/$*/copy.txt
	@{ echo "-I ."; \
	   for file in $(notdir $(filter-out %.svh,$(PROOF_FILES_$*))); do echo $$file; done; \
	   sed -n 's/.* as module \([a-z0-9_]*\)$$/\1.sv/p' $(PROOF_BUILD)/$*/copy.txt; \
	   echo $*.sv; } > $@

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
# Each task runs in a folder of its own, because sby keeps one status
# database beside its configuration. A failed property ends sby with a
# non-zero code, so the code is not read here; the verdict reads each
# task's status.
define proof_task
$(PROOF_BUILD)/%/$(1).done: $(PROOF_BUILD)/%/src/files.f
	@rm -rf $(PROOF_BUILD)/$$*/$(1) && mkdir -p $(PROOF_BUILD)/$$*/$(1)
	@cp -r $(PROOF_BUILD)/$$*/src proofs/$$*.sby $(PROOF_BUILD)/$$*/$(1)/
	@echo "$(1) $$* started"
	@cd $(PROOF_BUILD)/$$*/$(1) && timeout $(PROOF_TIMEOUT) sby -f $$*.sby $(1) > $(1).log 2>&1; \
	 echo "$(1) $$* ended: $$$$(cat $$*_$(1)/status 2>/dev/null || echo 'no status')"
	@touch $$@
endef

PROOF_TASKS = $(or $(PROOF_TASKS_$(1)),prove reject)

$(foreach task,prove prove_control prove_reset reject,$(eval $(call proof_task,$(task))))

.SECONDARY: $(foreach proof,$(PROOFS),$(PROOF_BUILD)/$(proof)/src/files.f)

proof-runs: $(foreach proof,$(PROOFS),$(foreach task,$(call PROOF_TASKS,$(proof)),$(PROOF_BUILD)/$(proof)/$(task).done))

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
# A proof whose folder could not be made has no status, which the verdict
# fails, so the runs go on past it.
proofs:
	@rm -rf $(PROOF_BUILD) && mkdir -p $(PROOF_BUILD)
	-@$(MAKE) --no-print-directory -f proofs/proofs.mk -k -j $(PROOF_JOBS) proof-runs PROOFS='$(PROOFS)'
	@$(PROOF_PYTHON) proofs/verdict.py --build $(PROOF_BUILD) --summary $(PROOF_BUILD)/summary.txt \
	   $(foreach proof,$(PROOFS),$(proof):$(subst $(proof_space),$(proof_comma),$(call PROOF_TASKS,$(proof))))

FORCE:
