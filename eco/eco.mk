# ============================================================================
# eco.mk : patched copy of the sources and its synthesis
# ============================================================================

.PHONY: eco-sources eco-synth eco-netlist eco-sources-fail

ECO_DIR     = build/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_FOLDERS = rtl tb
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# $(call eco_stamp,STAGE,FILES) is the Makefile's stamp, kept under ECO_DIR
# whatever the level.
eco_stamp = $(let BUILD,$(ECO_DIR),$(call stamp,$1,$2))

# ============================================================================
# Patched sources
# ============================================================================

# The patches apply in name order to a fresh copy, and the first that does
# not apply exactly, without fuzz, stops the stage. The copy's design.json
# is rewritten after the patches, so that a patch may also change the runs
# that it lists. The stage ends in a mark of its own, written last, so that
# a copy left half done by a stopped run is never taken as complete.
ECO_SOURCE_INPUTS = $(shell find $(ECO_FOLDERS) -type f) design.json $(ECO_PATCHES) eco/design_json.py
ECO_SOURCES       = $(ECO_DIR)/sources/patched

$(ECO_SOURCES): $(call eco_stamp,sources,$(ECO_SOURCE_INPUTS))
	@rm -rf $@ $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_FOLDERS) design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco_sources: $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch || { echo "FAIL eco_sources: $$patch does not apply to the copy"; exit 1; }; \
	done
	$(PYTHON) eco/design_json.py --design $(ECO_SRC)/design.json --root $(ECO_SRC) --copied $(ECO_FOLDERS)
	@touch $@

eco-sources: $(ECO_SOURCES)

# ============================================================================
# Synthesis of the patched top
# ============================================================================

# The netlist is the ECO's reference. Its synthesis needs the top's
# settings, so it runs in a make of the top level, started once the copy
# is complete, so that the stamp hashes the patched files. Unlike the
# top's own synthesis it never runs without the partition views, since the
# routed top that the ECO changes was built on them.
ECO_RTL           = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_SYNTH_INPUTS  = $(ECO_RTL) $(filter-out $(RTL),$(SYNTH_INPUTS))
ECO_NETLIST       = $(ECO_DIR)/synth/$(DESIGN_TOP).v

eco-synth: eco-sources
	$(LEVEL_ENV) $(MAKE) LEVEL=ltr_top eco-netlist

ifeq ($(LEVEL),ltr_top)
ifneq ($(wildcard $(CLUSTER_VIEWS)/$(BUILD_GRADE)/ltr_cluster_SS.lib),)
$(ECO_NETLIST): export SYNTH_RTL = $(ECO_RTL)
$(ECO_NETLIST): export SYNTH_DIR = $(ECO_DIR)/synth
$(ECO_NETLIST): $(call eco_stamp,synth,$(ECO_SYNTH_INPUTS))
	SPEED_GRADE=$(BUILD_GRADE) $(call synth_run,$(ECO_DIR)/synth/synth.log)

eco-netlist: $(ECO_NETLIST)
else
eco-netlist:
	@echo "FAIL eco_synth: no partition views in $(CLUSTER_VIEWS)/$(BUILD_GRADE)"
	@exit 1
endif
endif

# ============================================================================
# Failing case
# ============================================================================

# The copy must refuse a patch whose context has moved, after the ECO's
# own patch applied.
eco-sources-fail:
	@rm -rf build/checks/cases/eco
	@$(call check_fails,build/checks/cases/eco_sources.log, \
	  $(MAKE) --no-print-directory eco-sources ECO_DIR=build/checks/cases/eco \
	    ECO_PATCHES='eco/ltr_registers.patch tests/cases/ltr_eco_stale.patch', \
	  ^FAIL eco_sources: tests/cases/ltr_eco_stale.patch does not apply to the copy)
