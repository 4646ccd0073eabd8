# ============================================================================
# layout.mk : layout, spare map and flat timing of the top's slip ECO
# ============================================================================

.PHONY: eco-layout eco-wiring eco-spare-map eco-flat-timing eco-wiring-fail eco-spare-map-fail

ECO_LAYOUT = build/eco/ltr_top
ECO_START  = build/ltr_top/final
ECO_SCRIPT = eco/ltr_top_slip.tcl
ECO_CHECKS = $(CHECKS_DIR)/eco

# The ECO's own sign-off run, which flat timing reads
ECO_SIGNOFF_RUN ?= $(SIGNOFF_DIR)/ltr_top_eco

# The ECO runs on the top's settings, so any other level hands it over.
ifeq ($(LEVEL),ltr_top)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The release's final database goes in as a stage's previous one does, and
# the stamp in the ECO's own folder counts the script and the flow files by
# content.
ECO_LAYOUT_STAMP = $(let BUILD,$(ECO_LAYOUT),$(call stamp,final,$(FLOW_COMMON) $(ECO_SCRIPT)))

$(ECO_LAYOUT)/final/$(DESIGN_TOP).odb: $(ECO_START)/$(DESIGN_TOP).odb $(ECO_LAYOUT_STAMP)
	BUILD_DIR=$(ECO_LAYOUT) STAGE=final PREVIOUS=$< \
	  $(call pnr_run,$(ECO_LAYOUT)/final/eco.log,$(ECO_SCRIPT))

$(ECO_LAYOUT)/final/$(DESIGN_TOP).gds: $(ECO_LAYOUT)/final/$(DESIGN_TOP).odb flow/common/gds.py $(MACRO_GDS)
	$(call gds_run,$(ECO_LAYOUT)/final/gds.log,flow/common/gds.py \
	  --def $(ECO_LAYOUT)/final/$(DESIGN_TOP).def --top $(DESIGN_TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(abspath $(MACRO_LEFS)) --gds $(SC_GDS) $(MACRO_GDS) \
	  $(if $(GDS_ALLOW_EMPTY),--allow-empty '$(GDS_ALLOW_EMPTY)') --out $@)

eco-layout: $(ECO_LAYOUT)/final/$(DESIGN_TOP).gds

# ----------------------------------------------------------------------------
# Checks of the ECO
# ----------------------------------------------------------------------------

# Wiring of the ECO's DEF against the release's, by net and layer. Only the
# nets that the script lists as its own may differ.
eco-wiring: $(ECO_LAYOUT)/final/$(DESIGN_TOP).odb
	@$(call check_run,eco_wiring,$(ECO_CHECKS)/wiring.log, \
	  $(PYTHON) scripts/eco_wiring.py --level $(DESIGN_TOP) --start $(ECO_START)/$(DESIGN_TOP).def \
	    --final $(ECO_LAYOUT)/final/$(DESIGN_TOP).def --nets $(ECO_LAYOUT)/final/eco_nets.txt \
	    --lef $(TECH_LEF) --report $(ECO_CHECKS)/wiring.rpt)

# Spare cells after the ECO: the ones it wired, by site, and what is left
eco-spare-map: $(ECO_LAYOUT)/final/$(DESIGN_TOP).odb
	@$(call check_run,spare_map,$(ECO_CHECKS)/spare_map.log, \
	  $(PYTHON) scripts/spare_map.py --level $(DESIGN_TOP) --def $(ECO_LAYOUT)/final/$(DESIGN_TOP).def \
	    --config flow/$(LEVEL)/config.mk --columns 4 --lines 2 --used $(ECO_LAYOUT)/final/eco_spares.txt \
	    --report $(ECO_CHECKS)/spare_map.rpt --lef $(SC_LEFS))

# Flat timing of the ECO's top with the partitions, both modes at every
# corner, on the netlists and extraction of the two sign-off runs
eco-flat-timing:
	@rm -rf $(CHECKS_DIR)/eco_flat; status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  ( $(call check_run,flat_timing,$(CHECKS_DIR)/eco_flat/$(mode)_$(corner).log, \
	      $(call flat_run,$(mode),$(corner),eco_flat,,$(ECO_SIGNOFF_RUN))) ) || status=1;)) \
	exit $$status

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# A layout whose buffer was rerouted beside the listed net
eco-wiring-fail:
	@$(call check_fails,$(CASES_DIR)/eco_wiring.log, \
	  $(PYTHON) scripts/eco_wiring.py --level ltr_small_block --start $(SMALL_BLOCK).def \
	    --final tests/cases/ltr_eco_rerouted.def --nets tests/cases/ltr_eco_rerouted_nets.txt \
	    --lef $(TECH_LEF) --report $(CASES_DIR)/eco_wiring.rpt, \
	  ^FAIL eco_wiring ltr_small_block: net .* was rerouted and is no net of the ECO)

# A spare listed as used that is still tied, beside a spare flop on the
# clock that the ECO does not list
eco-spare-map-fail:
	@$(call check_fails,$(CASES_DIR)/eco_spare_map.log, \
	  $(PYTHON) scripts/spare_map.py --level ltr_spare_clocked --def tests/cases/ltr_spare_clocked.def \
	    --config tests/cases/ltr_spare_clocked.mk --used tests/cases/ltr_spare_used.txt \
	    --report $(CASES_DIR)/eco_spare_map.rpt --lef $(SC_LEFS), \
	  ^FAIL spare_map ltr_spare_clocked: spare_00_1 is listed as used and is still tied and open)

else

eco-layout eco-wiring eco-spare-map eco-flat-timing eco-wiring-fail eco-spare-map-fail:
	$(LEVEL_ENV) $(MAKE) LEVEL=ltr_top $@

endif
