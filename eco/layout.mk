# ============================================================================
# layout.mk : layout, spare map and flat timing of the top's slip ECO
# ============================================================================

.PHONY: eco-layout eco-wiring eco-spare-map eco-flat-timing eco-clock-coupling eco-views eco-handoff \
        eco-wiring-fail eco-spare-map-fail eco-layout-fail eco-clock-coupling-fail

ECO_LAYOUT = build/eco/ltr_top
ECO_START  = build/ltr_top/final
ECO_SCRIPT = eco/ltr_top_slip.tcl
ECO_CHECKS = $(CHECKS_DIR)/eco

# The ECO's own sign-off run of GRADE. The checks that read sign-off runs
# write under a folder of their grade, as the top's do.
ECO_SIGNOFF_RUN ?= $(SIGNOFF_DIR)/ltr_top_eco-$(GRADE)

eco-flat-timing eco-clock-coupling: CHECKS_DIR = $(CHECKS_ROOT)/$(GRADE)

# The ECO runs on the top's settings, so any other level hands it over.
ifeq ($(LEVEL),ltr_top)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The release's final database goes in as a stage's previous one does, and
# the stamp in the ECO's own folder counts the script and the flow files by
# content. The stamp stands apart from the final stage's, since the ECO's
# checks and hand-off run the flow's targets on the ECO's folder.
ECO_LAYOUT_STAMP = $(let BUILD,$(ECO_LAYOUT),$(call stamp,slip,$(FLOW_COMMON) $(ECO_SCRIPT)))

$(ECO_LAYOUT)/final/$(DESIGN_TOP).odb: $(ECO_START)/$(DESIGN_TOP).odb $(ECO_LAYOUT_STAMP)
	mkdir -p $(ECO_LAYOUT)/final
	SPEED_GRADE=$(BUILD_GRADE) BUILD_DIR=$(ECO_LAYOUT) STAGE=final PREVIOUS=$< \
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

# Clock nets' capacitance at each corner, the base top's sign-off run against
# the ECO's, and the nearest ECO wire to each clock wire. The ECO must keep
# the clock rule's spacing on every layer (CTS_NDR_0), and no clock net may
# move by more than 0.1 fF, which crossings and the removed wires of the
# rerouted nets stay well under.
BASE_SIGNOFF_RUN    ?= $(SIGNOFF_DIR)/ltr_top-$(GRADE)
CLOCK_SPACING        = M2=0.036 M3=0.036 M4=0.048 M5=0.048 M6=0.064 M7=0.064
CLOCK_CHANGE_FF      = 0.1

eco-clock-coupling:
	@$(call check_run,clock_coupling,$(ECO_CHECKS)/clock_coupling.log, \
	  $(PYTHON) scripts/clock_coupling.py --level $(DESIGN_TOP) --def $(ECO_LAYOUT)/final/$(DESIGN_TOP).def \
	    --nets $(ECO_LAYOUT)/final/eco_nets.txt --lef $(TECH_LEF) \
	    --before $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(BASE_SIGNOFF_RUN)/parasitics/$(corner).spef) \
	    --after $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(ECO_SIGNOFF_RUN)/parasitics/$(corner).spef) \
	    --min-gap $(CLOCK_SPACING) --max-change $(CLOCK_CHANGE_FF) --report $(ECO_CHECKS)/clock_coupling.rpt)

# ----------------------------------------------------------------------------
# Hand-off package
# ----------------------------------------------------------------------------

# The package of the ECO's top beside the partition's unchanged one, after
# make handoff and the ECO's sign-off runs. The top's views of every grade,
# its abstract and its constraints are written from the ECO's database, its
# parasitics come from the ECO's sign-off run at the build grade and its
# hold budgets from the ECO's own checks at each grade, as in make handoff.
ECO_HANDOFF     = build/handoff-eco
ECO_CHECKS_ALL  = $(CHECKS_ROOT)/eco_all
ECO_HANDOFF_RUN = $(SIGNOFF_DIR)/ltr_top_eco-$(BUILD_GRADE)

# The views are written in one make a grade, since -o, which keeps the
# ECO's database from the flow's stages, does not reach a make that
# views-grades starts.
eco-views:
	$(foreach grade,$(GRADES),$(LEVEL_ENV) $(MAKE) LEVEL=ltr_top BUILD_DIR=$(ECO_LAYOUT) GRADE=$(grade) \
	  -o $(ECO_LAYOUT)/final/$(DESIGN_TOP).odb views abstract &&) true

eco-handoff: eco-views
	status=0; \
	rm -rf $(ECO_HANDOFF); mkdir -p $(ECO_HANDOFF) $(ECO_CHECKS); \
	cp -r $(HANDOFF_DIR)/ltr_cluster $(ECO_HANDOFF)/ || status=1; \
	dest=$(ECO_HANDOFF)/$(DESIGN_TOP); mkdir -p $$dest; \
	cp $(ECO_LAYOUT)/final/$(DESIGN_TOP).gds $(ECO_LAYOUT)/views/$(DESIGN_TOP).lef $$dest/; \
	cp $(ECO_LAYOUT)/final/$(DESIGN_TOP)_netlist.v $$dest/$(DESIGN_TOP).v; \
	$(PYTHON) scripts/handoff_parasitics.py --level $(DESIGN_TOP) --run $(ECO_HANDOFF_RUN) \
	  --def $(ECO_LAYOUT)/final/$(DESIGN_TOP).def --corners $(HANDOFF_CORNERS) --out $$dest/$(DESIGN_TOP) || status=1; \
	for grade in $(GRADES); do \
	  views=$(ECO_LAYOUT)/views/$$grade; mkdir -p $$dest/$$grade; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $$views/$(DESIGN_TOP)_$$corner.lib $$views/$(DESIGN_TOP)_shift_$$corner.lib $$dest/$$grade/ || status=1; \
	  done; \
	  cp $$views/$(DESIGN_TOP)_func.sdc $$views/$(DESIGN_TOP)_shift.sdc $$dest/$$grade/ || status=1; \
	  cp $(ECO_CHECKS_ALL)/$$grade/hold_budget/$(DESIGN_TOP)/$(DESIGN_TOP).rpt \
	    $$dest/$$grade/$(DESIGN_TOP)_hold_budget.rpt || status=1; \
	done; \
	$(PYTHON) scripts/scan_chains.py --top $(DESIGN_TOP) --include $(ECO_CHECKS)/scan_chains_$(DESIGN_TOP).svh \
	  --report $$dest/$(DESIGN_TOP)_scan_chains.rpt $$dest/$(DESIGN_TOP).v $(ECO_HANDOFF)/ltr_cluster/ltr_cluster.v || status=1; \
	$(call handoff_index,$$dest,$(DESIGN_TOP)) || status=1; \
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

# A wire run beside a clock wire at half its rule's spacing, and the clock
# net's capacitance grown by 0.5 fF
eco-clock-coupling-fail:
	@$(call check_fails,$(CASES_DIR)/eco_clock_coupling.log, \
	  $(PYTHON) scripts/clock_coupling.py --level ltr_clock_coupled --def tests/cases/ltr_clock_coupled.def \
	    --nets tests/cases/ltr_clock_coupled_nets.txt --lef $(TECH_LEF) \
	    --before SS=tests/cases/ltr_clock_coupled_before.spef --after SS=tests/cases/ltr_clock_coupled_after.spef \
	    --min-gap $(CLOCK_SPACING) --max-change $(CLOCK_CHANGE_FF) --report $(CASES_DIR)/eco_clock_coupling.rpt, \
	  ^FAIL clock_coupling ltr_clock_coupled: ECO wire 0.024 um beside clock net clk_leaf on M4)

# The ECO on the release's top with release 1.4's tap rule, which hangs bit
# 3's gate on the partition pin's own net. The ECO must stop on the slew at
# the gate's input. The run takes about a minute.
eco-layout-fail:
	@rm -rf $(CASES_DIR)/eco_layout
	@$(call check_fails,$(CASES_DIR)/eco_layout.log, \
	  ( mkdir -p $(CASES_DIR)/eco_layout/final && \
	    SPEED_GRADE=$(BUILD_GRADE) BUILD_DIR=$(CASES_DIR)/eco_layout STAGE=final PREVIOUS=$(ECO_START)/$(DESIGN_TOP).odb \
	    ECO_TAP_RULE=tests/cases/ltr_eco_release14_rule.tcl \
	      $(call pnr_run,$(CASES_DIR)/eco_layout/final/eco.log,$(ECO_SCRIPT)); \
	    status=$$?; grep -E '^(FAIL |eco: bit)' $(CASES_DIR)/eco_layout/final/eco.log; exit $$status ), \
	  ^FAIL eco_slip ltr_top: slew spare_[0-9]+_5/B )

else

eco-layout eco-wiring eco-spare-map eco-flat-timing eco-clock-coupling eco-views eco-handoff eco-wiring-fail eco-spare-map-fail \
eco-layout-fail eco-clock-coupling-fail:
	$(LEVEL_ENV) $(MAKE) LEVEL=ltr_top $@

endif
