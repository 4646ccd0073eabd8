# ============================================================================
# gatesim.mk : reset and scan shift simulations of netlists
# ============================================================================

.PHONY: xcheck xcheck-fail scan-shift scan-shift-fail

GATESIM_DIR     = $(BUILD)/gatesim
GATESIM_CELLS   = $(GATESIM_DIR)/asap7_cells.v
GATESIM_THREADS ?= $(THREADS)
GATESIM_RUN     = THREADS=$(GATESIM_THREADS) tools/gatesim.sh

# The kit has models of its RVT cells alone, and a copy is made for the
# other flavours, outside the checkout.
$(GATESIM_CELLS): scripts/asap7_cell_models.py
	mkdir -p $(@D)
	$(PYTHON) scripts/asap7_cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --output $@

# ============================================================================
# Netlists by level
# ============================================================================

# The top holds the partition as a black box. Its netlist comes from the
# partition's own build at the same stage, and CLUSTER_MAKE brings that up
# to date first.
CLUSTER_BUILD = build/ltr_cluster
CLUSTER_MAKE  = $(LEVEL_ENV) $(MAKE) LEVEL=ltr_cluster BUILD_DIR=$(CLUSTER_BUILD)

# $(call gatesim_netlists,STAGE)
gatesim_netlists_ltr_cluster = $(BUILD)/$1/ltr_cluster.v
gatesim_netlists_ltr_top     = $(CLUSTER_BUILD)/$1/ltr_cluster.v $(BUILD)/$1/ltr_top.v \
                               tb/models/fakeram_256x128.sv
gatesim_netlists = $(GATESIM_CELLS) $(call gatesim_netlists_$(LEVEL),$1)

# $(call cluster_stage,STAGE)
cluster_stage = $(if $(filter ltr_top,$(LEVEL)),$(CLUSTER_MAKE) $1)

# ============================================================================
# Reset check
# ============================================================================

# The synthesised netlist always, and the placed one once it exists
XCHECK_STAGES = synth $(if $(wildcard $(BUILD)/place/$(DESIGN_TOP).v),place)
XCHECK_BENCH  = tests/reset_xcheck/$(LEVEL)_reset_tb.sv

# The reset whose absence leaves a control output unknown at each level
XCHECK_SKIP_ltr_cluster = rst_rx_n
XCHECK_SKIP_ltr_top     = presetn

xcheck: $(BUILD)/synth/$(DESIGN_TOP).v $(GATESIM_CELLS)
	$(call cluster_stage,synth)
	$(foreach stage,$(XCHECK_STAGES), \
	  $(GATESIM_RUN) $(LEVEL)_reset_tb $(GATESIM_DIR)/xcheck_$(stage) XCHECK pass \
	    -- $(call gatesim_netlists,$(stage)) $(XCHECK_BENCH) &&) true

# Passes only when the bench reports unknown outputs with one reset skipped
xcheck-fail: $(BUILD)/synth/$(DESIGN_TOP).v $(GATESIM_CELLS)
	$(call cluster_stage,synth)
	$(GATESIM_RUN) $(LEVEL)_reset_tb $(GATESIM_DIR)/xcheck_skip XCHECK fail \
	  +skip_reset=$(XCHECK_SKIP_$(LEVEL)) -- $(call gatesim_netlists,synth) $(XCHECK_BENCH)

# ============================================================================
# Scan shift
# ============================================================================

SCAN_DIR   = $(GATESIM_DIR)/scan
SCAN_BENCH = tests/scan_shift/ltr_scan_chain_check.sv tests/scan_shift/$(LEVEL)_scan_tb.sv

# Both levels restitch their chains after the clock tree, so the chains
# are traced and shifted in the final netlist.
SCAN_STAGE_ltr_cluster = final
SCAN_STAGE_ltr_top     = final
SCAN_STAGE             = $(SCAN_STAGE_$(LEVEL))

# $(call scan_trace,DIR)
scan_trace = mkdir -p $1 && \
  $(PYTHON) scripts/scan_chains.py --top $(DESIGN_TOP) \
    --include $1/scan_chains.svh --report $1/scan_chains.rpt \
    $(filter %.v,$(call gatesim_netlists_$(LEVEL),$(SCAN_STAGE)))

scan-shift: $(BUILD)/$(SCAN_STAGE)/$(DESIGN_TOP).odb $(GATESIM_CELLS)
	$(call cluster_stage,$(SCAN_STAGE))
	$(call scan_trace,$(SCAN_DIR))
	$(GATESIM_RUN) $(LEVEL)_scan_tb $(SCAN_DIR) SCAN pass \
	  -- $(call gatesim_netlists,$(SCAN_STAGE)) $(SCAN_BENCH)

# Passes only when every chain fails with its expected latency one cycle long
scan-shift-fail: $(BUILD)/$(SCAN_STAGE)/$(DESIGN_TOP).odb $(GATESIM_CELLS)
	$(call cluster_stage,$(SCAN_STAGE))
	$(call scan_trace,$(SCAN_DIR)_offset)
	$(GATESIM_RUN) $(LEVEL)_scan_tb $(SCAN_DIR)_offset SCAN fail +length_offset=1 \
	  -- $(call gatesim_netlists,$(SCAN_STAGE)) $(SCAN_BENCH)
