# ==========================================================================
# lanes.mk : testbench runs at three, four and twelve lanes
# ==========================================================================

LANES_COUNTS  ?= 3 4 12
LANES_BUILD   ?= build/lanes
LANES_TOP     := cid_lanes_tb
LANES_TIMEOUT ?= 600
LANES_PYTHON   = PYTHONDONTWRITEBYTECODE=1 OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 \
                 $(if $(PLATFORM_DIR),PLATFORM_DIR=$(PLATFORM_DIR)) python3

.PHONY: lanes
.NOTPARALLEL: lanes

# --------------------------------------------------------------------------
# One lane count
# --------------------------------------------------------------------------
# Paced vectors, then every bench run. A count that stops early leaves no
# verdict in its folder, which the summary fails, so the other counts still
# run.
lanes-%: FORCE
	@rm -rf $(LANES_BUILD)/$* && mkdir -p $(LANES_BUILD)/$*
	-@$(LANES_PYTHON) model/cases.py --lanes $* --out $(LANES_BUILD)/$*/tests/cases > $(LANES_BUILD)/$*/cases.log 2>&1 \
	   || { tail -n 5 $(LANES_BUILD)/$*/cases.log; exit 1; }; \
	 $(LANES_PYTHON) checks/lanes.py run --lanes $* --folder $(LANES_BUILD)/$* --top $(LANES_TOP) \
	   --timeout $(LANES_TIMEOUT) --macro-models $(CHECK_MACRO_MODELS) \
	   -- $(call SIM_BENCH,$(LANES_TOP),$(abspath $(LANES_BUILD)/$*/bench.f),$(abspath $(LANES_BUILD)/$*/cache))

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------
lanes: $(addprefix lanes-,$(LANES_COUNTS))
	@$(LANES_PYTHON) checks/lanes.py summary --folder $(LANES_BUILD) --lanes $(LANES_COUNTS)
