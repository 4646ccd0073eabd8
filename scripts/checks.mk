# ============================================================================
# checks.mk : the project's own sign-off checks and their failing cases
# ============================================================================

.PHONY: flat-timing clock-report hold-buffers hold-budget vt-mix utilisation ir-share \
        spare-map channel-cells scan-table flat-timing-fail clock-report-fail clock-report-shift-fail \
        clock-report-lead-fail clock-report-margin-fail hold-buffers-fail hold-buffers-pair hold-budget-fail vt-mix-fail utilisation-fail ir-share-fail \
        spare-map-fail channel-cells-fail scan-table-fail scan-table-order-fail handoff-parasitics-fail handoff-grades-fail \
        path-groups path-groups-fail release-table release-table-fail checks-fail

CHECKS_ROOT  ?= build/checks
CHECKS_DIR    = $(CHECKS_ROOT)
SIGNOFF_DIR   = build/signoff
CLUSTER_FINAL = build/ltr_cluster/final/ltr_cluster.def
TOP_FINAL     = build/ltr_top/final/ltr_top.def

# Checks that read the functional constraints or a sign-off run judge the
# grade GRADE, on the sign-off runs of that grade, and write under a folder
# of their own grade, so that the results of both grades stand side by
# side. The ECO's checks name its top's runs in SIGNOFF_TOP.
GRADE_CHECKS    = flat-timing clock-report hold-buffers hold-budget ir-share flat-timing-fail
SIGNOFF_TOP    ?= ltr_top
CLUSTER_SIGNOFF = $(SIGNOFF_DIR)/ltr_cluster-$(GRADE)
TOP_SIGNOFF     = $(SIGNOFF_DIR)/$(SIGNOFF_TOP)-$(GRADE)

$(GRADE_CHECKS): CHECKS_DIR = $(CHECKS_ROOT)/$(GRADE)

FLAT_MODES   = func shift
FLAT_CORNERS = SS TT FF

# Hold buffer shares of the standard-cell area, in percent
HOLD_LIMIT_ltr_cluster = 3
HOLD_LIMIT_ltr_top     = 10

# Hold buffers that feed scan inputs, as a share of the standard-cell area
HOLD_SCAN_LIMIT_ltr_cluster = 1

# The levels' static IR drops add, and their sum is held to this figure.
IR_TOTAL_LIMIT = 3

# Only the partition has a planned utilisation at its floorplan. The top's
# outline follows from the partitions, so its figure is reported alone.
UTILISATION_JUDGE_ltr_cluster = --judge

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(call check_run,NAME,LOG,COMMAND) keeps the command's output in LOG and
# shows its figures. A run that stopped without a FAIL line of its own
# gets one here, so a crash never reads as a pass.
check_run = mkdir -p $(dir $2); rm -f $2; { $3; } >> $2 2>&1; status=$$?; \
  grep -E '^(FAIL |$1)' $2; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $2; then \
    echo "FAIL $1: stopped with exit $$status, see $2"; fi; \
  [ $$status -eq 0 ]

# $(call check_fails,LOG,COMMAND,PATTERN) passes only when the command
# fails with a FAIL line that matches PATTERN.
check_fails = mkdir -p $(dir $1); rm -f $1; { $2; } >> $1 2>&1; status=$$?; \
  grep -E '^FAIL ' $1; \
  [ $$status -ne 0 ] && grep -qE '$(strip $3)' $1

# $(call flat_run,MODE,CORNER,FOLDER,EXTRA_SDC[,TOP_RUN,CLUSTER_RUN])
flat_run = BUILD_DIR=$(CHECKS_DIR) STAGE=$3/$1_$2 MODE=$1 CORNER=$2 \
  TOP_SDC=constraints/ltr_top_$1.sdc CLUSTER_SDC=constraints/ltr_cluster_$1.sdc \
  TOP_RUN=$(or $5,$(TOP_SIGNOFF)) CLUSTER_RUN=$(or $6,$(CLUSTER_SIGNOFF)) \
  FLAT_MACRO_LEFS=$(LEF_DIR)/fakeram_256x128.lef FLAT_MACRO_LIBS=$(LIB_DIR)/fakeram_256x128.lib \
  EXTRA_SDC=$4 $(call pnr_run,$(CHECKS_DIR)/$3/$1_$2.log,scripts/flat_timing.tcl)

# $(call hold_run,DEF,SDC,LIMIT,NAME)
hold_run = BUILD_DIR=$(CHECKS_DIR) STAGE=hold/$4 DESIGN_TOP=$4 \
  CHECK_DEF=$1 CHECK_SDC=$2 HOLD_LIMIT=$3 \
  $(call pnr_run,$(CHECKS_DIR)/hold/$4.log,scripts/hold_buffers.tcl)

# $(call budget_scene,MODE,CORNER)
budget_scene = BUILD_DIR=$(CHECKS_DIR) STAGE=hold_budget/$(DESIGN_TOP) BUDGET_STEP=scene \
  MODE=$1 CORNER=$2 CHECK_DB=$(BUILD)/final/$(DESIGN_TOP).odb CHECK_SPEF=$(BUILD)/final/$(DESIGN_TOP).spef \
  CHECK_SDC=$(SDC_$1) MACRO_LIBS_$2='$(call grade_macro_libs,$2)' \
  $(call pnr_run,$(CHECKS_DIR)/hold_budget/$(DESIGN_TOP)/$1_$2.log,scripts/hold_budget.tcl)

# $(call budget_summary,NAME,SCENES,LIMIT,FLAT)
budget_summary = BUILD_DIR=$(CHECKS_DIR) STAGE=hold_budget/$1 DESIGN_TOP=$1 BUDGET_STEP=summary \
  SCENE_DIR=$2 HOLD_LIMIT=$3 FLAT_DIR=$4 BUDGET_MODES='$(FLAT_MODES)' BUDGET_CORNERS='$(FLAT_CORNERS)' \
  $(call pnr_run,$(CHECKS_DIR)/hold_budget/$1.log,scripts/hold_budget.tcl)

SDC_func  = $(SDC_FUNC)
SDC_shift = $(SDC_SHIFT)

# ============================================================================
# Checks
# ============================================================================

# Flat timing of the whole hierarchy, one session for each mode and corner.
# Each run also writes the clock arrivals that the clock report reads.
flat-timing:
	@rm -rf $(CHECKS_DIR)/flat; status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  ( $(call check_run,flat_timing,$(CHECKS_DIR)/flat/$(mode)_$(corner).log,$(call flat_run,$(mode),$(corner),flat)) ) || status=1;)) \
	exit $$status

clock-report:
	@$(call check_run,clock_report,$(CHECKS_DIR)/clock_report.log, \
	  $(PYTHON) scripts/clock_report.py --flat $(CHECKS_DIR)/flat --modes $(FLAT_MODES) \
	    --corners $(FLAT_CORNERS) --report $(CHECKS_DIR)/clock_report.rpt)

hold-buffers:
	@$(call check_run,hold_buffers,$(CHECKS_DIR)/hold/$(DESIGN_TOP).log, \
	  HOLD_SCAN_LIMIT=$(HOLD_SCAN_LIMIT_$(LEVEL)) MACRO_LIBS_SS='$(call grade_macro_libs,SS)' \
	  $(call hold_run,$(BUILD)/final/$(DESIGN_TOP).def,$(SDC_FUNC),$(HOLD_LIMIT_$(LEVEL)),$(DESIGN_TOP)))

# Hold budget of a level from its final layout, one session a mode and
# corner and then the report. The top's report also holds the flat timing
# of the hierarchy. It reads the sign-off runs' netlists and extraction, as
# make flat-timing does, so that both give one figure. On the flow's own
# extraction the same layouts read 14.4 ps less setup slack.
BUDGET_DIR          = $(CHECKS_DIR)/hold_budget
BUDGET_FLAT_ltr_top = $(BUDGET_DIR)/flat

hold-budget: $(BUILD)/final/$(DESIGN_TOP).odb
	@rm -rf $(BUDGET_DIR)/$(DESIGN_TOP) $(BUDGET_FLAT_$(LEVEL)); status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  ( $(call check_run,hold_budget,$(BUDGET_DIR)/$(DESIGN_TOP)/$(mode)_$(corner).log,$(call budget_scene,$(mode),$(corner))) ) || status=1;)) \
	$(if $(BUDGET_FLAT_$(LEVEL)), \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	    ( $(call check_run,flat_timing,$(BUDGET_FLAT_$(LEVEL))/$(mode)_$(corner).log, \
	        $(call flat_run,$(mode),$(corner),hold_budget/flat,)) ) || status=1;))) \
	( $(call check_run,hold_budget,$(BUDGET_DIR)/$(DESIGN_TOP).log, \
	    $(call budget_summary,$(DESIGN_TOP),$(BUDGET_DIR)/$(DESIGN_TOP),$(HOLD_LIMIT_$(LEVEL)),$(BUDGET_FLAT_$(LEVEL)))) ) || status=1; \
	exit $$status

vt-mix:
	@$(call check_run,vt_mix,$(CHECKS_DIR)/vt_mix.log, \
	  $(PYTHON) scripts/vt_mix.py --level ltr_cluster=$(CLUSTER_FINAL) --level ltr_top=$(TOP_FINAL))

utilisation:
	@$(call check_run,utilisation,$(CHECKS_DIR)/utilisation/$(LEVEL).log, \
	  $(PYTHON) scripts/utilisation.py --level $(LEVEL) --config flow/$(LEVEL)/config.mk \
	    --floorplan $(BUILD)/floorplan/$(DESIGN_TOP).def --final $(BUILD)/final/$(DESIGN_TOP).def \
	    $(UTILISATION_JUDGE_$(LEVEL)) --lef $(SC_LEFS) $(MACRO_LEFS))

ir-share:
	@$(call check_run,ir_share,$(CHECKS_DIR)/ir_share.log, \
	  $(PYTHON) scripts/ir_share.py --total $(IR_TOTAL_LIMIT) \
	    --level ltr_cluster $(CLUSTER_SIGNOFF)/report.json signoff/ltr_cluster.limits.toml \
	    --level ltr_top $(TOP_SIGNOFF)/report.json signoff/ltr_top.limits.toml)

# Spare cells by type and region on the final layout, in four columns of
# the die (about one partition wide at the top) and two bands
spare-map:
	@$(call check_run,spare_map,$(CHECKS_DIR)/spares/$(DESIGN_TOP).log, \
	  $(PYTHON) scripts/spare_map.py --level $(LEVEL) --def $(BUILD)/final/$(DESIGN_TOP).def \
	    --config flow/$(LEVEL)/config.mk --columns 4 --lines 2 \
	    --report $(CHECKS_DIR)/spares/$(DESIGN_TOP).rpt --lef $(SC_LEFS))

# Taps, decaps, fillers, spares and other cells in each channel between
# the partitions of the top's final layout, counted by where they stand
channel-cells:
	@$(call check_run,channel_cells,$(CHECKS_DIR)/channels/$(DESIGN_TOP).log, \
	  $(PYTHON) scripts/channel_cells.py --level $(LEVEL) --def $(BUILD)/final/$(DESIGN_TOP).def \
	    --report $(CHECKS_DIR)/channels/$(DESIGN_TOP).rpt --lef $(SC_LEFS) $(MACRO_LEFS))

# Scan chain table of the integration notes, from a trace of the top's
# netlists with the partition's. The hand-off package's trace is the
# default, and the scan shift test writes one of the same form.
SCAN_TRACE ?= build/handoff/ltr_top/ltr_top_scan_chains.rpt

scan-table:
	@$(call check_run,scan_table,$(CHECKS_DIR)/scan_table.log, \
	  $(PYTHON) scripts/scan_table.py --trace $(SCAN_TRACE) --output $(CHECKS_DIR)/scan_table.rst)

# Worst setup path of every endpoint of a level's sign-off run at SS, timed
# again with input pins shown and listed by unit and by start and end
# registers. PATH_RUN names the run's folder.
PATH_RUN             ?= $(SIGNOFF_DIR)/$(DESIGN_TOP)-$(GRADE)
PATH_DIR              = $(CHECKS_DIR)/paths/$(DESIGN_TOP)-$(GRADE)
PATH_MACRO_LIBS_ltr_top = $(CLUSTER_VIEWS)/$(GRADE)/ltr_cluster_SS.lib $(LIB_DIR)/fakeram_256x128.lib

path-groups:
	@$(call check_run,path_groups,$(PATH_DIR)/path_groups.log, \
	  BUILD_DIR=$(CHECKS_DIR) STAGE=paths/$(DESIGN_TOP)-$(GRADE) PATH_RUN=$(PATH_RUN) PATH_SDC=$(SDC_FUNC) \
	    PATH_MACRO_LIBS='$(PATH_MACRO_LIBS_$(LEVEL))' PATH_REPORT=$(PATH_DIR)/setup_paths.rpt \
	    $(call pnr_run,$(PATH_DIR)/timing.log,scripts/path_groups.tcl); \
	  status=$$?; grep -E '^(FAIL |path_groups )' $(PATH_DIR)/timing.log; [ $$status -eq 0 ] && \
	  $(PYTHON) scripts/path_groups.py --level $(DESIGN_TOP) --grade $(GRADE) --run $(PATH_RUN) \
	    --report $(PATH_DIR)/setup_paths.rpt --output $(PATH_DIR)/path_groups.rst)

# Release 1.6.1 against a build at every grade. RELEASE_BUILD is the
# release run's build folder, whose runs and checks carry no grade and were
# made at 1000 MHz. RELEASE_TIMING holds runs of its layouts at the other
# grade, named by grade as RELEASE_AFTER's are, with their own checks.
RELEASE_BUILD  ?= build/release-1.6.1
RELEASE_TIMING ?= build/release-1.6.1-timing
RELEASE_AFTER  ?= build
RELEASE_TABLE  ?= build/release_table.rst

release-table:
	@$(call check_run,release_table,$(CHECKS_ROOT)/release_table.log, \
	  $(PYTHON) scripts/release_table.py --before $(RELEASE_BUILD) --before-unsuffixed 1000 \
	    --before-1100 $(RELEASE_TIMING) --after $(RELEASE_AFTER) --grades $(GRADES) --output $(RELEASE_TABLE))

# ============================================================================
# Failing cases
# ============================================================================

# Each check must refuse its bad input from tests/cases with its own FAIL
# line.
CASES_DIR   = $(CHECKS_DIR)/cases
SMALL_BLOCK = tests/cases/ltr_small_block

flat-timing-fail:
	@$(call check_fails,$(CASES_DIR)/func_FF.log, \
	  $(call flat_run,func,FF,cases,tests/cases/ltr_flat_hold_uncertainty.sdc), \
	  ^FAIL flat_timing func FF: hold -)

clock-report-fail:
	@$(call check_fails,$(CASES_DIR)/clock_report.log, \
	  $(PYTHON) scripts/clock_report.py --flat tests/cases/ltr_late_clock --modes func --corners SS, \
	  ^FAIL clock_report func SS: clk_core insertion from the top pin)

# Shift arrivals whose fclk_rx tree lags the partition's clk_core tree
# by 85 ps.
clock-report-shift-fail:
	@$(call check_fails,$(CASES_DIR)/clock_report_shift.log, \
	  $(PYTHON) scripts/clock_report.py --flat tests/cases/ltr_shift_skew --modes func shift --corners SS, \
	  ^FAIL clock_report shift SS: u_cluster0 scan_clk skew over both trees)

# The same arrivals put the scan_clk pin 55 ps after the clk_core pin.
clock-report-lead-fail:
	@$(call check_fails,$(CASES_DIR)/clock_report_lead.log, \
	  $(PYTHON) scripts/clock_report.py --flat tests/cases/ltr_shift_skew --modes func shift --corners SS, \
	  ^FAIL clock_report shift SS: u_cluster0 scan_clk lead of its clk_core pin)

# Shift arrivals inside the limits of 80 and 100 ps but over the targets
# of 72 and 90 ps, with the lead in its band
clock-report-margin-fail:
	@$(call check_fails,$(CASES_DIR)/clock_report_margin.log, \
	  $(PYTHON) scripts/clock_report.py --flat tests/cases/ltr_shift_margin --modes func shift --corners SS, \
	  ^FAIL clock_report shift SS: u_cluster0 scan_clk skew over both trees 76.0 ps, target 72)
	@$(call check_fails,$(CASES_DIR)/clock_report_margin.log, \
	  $(PYTHON) scripts/clock_report.py --flat tests/cases/ltr_shift_margin --modes func shift --corners SS, \
	  ^FAIL clock_report shift SS: scan_clk skew across the hierarchy, every tree 95.0 ps, target 90)

hold-buffers-fail:
	@$(call check_fails,$(CHECKS_DIR)/hold/ltr_small_block.log, \
	  $(call hold_run,$(SMALL_BLOCK).def,$(SMALL_BLOCK).sdc,$(HOLD_LIMIT_ltr_cluster),ltr_small_block), \
	  ^FAIL hold_buffers ltr_small_block)

# A hold buffer behind registers of two clocks counts under the clocks of
# its worst hold path alone (fclk_rx > clk_core). The former rule joined
# every clock of its fan-in and filed it as clk_core,fclk_rx > clk_core.
hold-buffers-pair:
	@mkdir -p $(CHECKS_DIR)/hold; \
	$(call hold_run,tests/cases/ltr_hold_pair.def,tests/cases/ltr_hold_pair.sdc,100,ltr_hold_pair); \
	status=$$?; cat $(CHECKS_DIR)/hold/ltr_hold_pair.log | grep -E '^(FAIL |hold_buffers )'; \
	[ $$status -eq 0 ] && grep -qE '^hold_buffers +ltr_hold_pair +pair +fclk_rx > clk_core +1 ' $(CHECKS_DIR)/hold/ltr_hold_pair.log

# Scene tables of the small block with a hold miss, a buffer share over
# the limit and one table missing.
hold-budget-fail:
	@$(call check_fails,$(BUDGET_DIR)/ltr_small_block.log, \
	  $(call budget_summary,ltr_small_block,tests/cases/ltr_hold_budget,$(HOLD_LIMIT_ltr_cluster),), \
	  ^FAIL hold_budget ltr_small_block)

vt-mix-fail:
	@$(call check_fails,$(CASES_DIR)/vt_mix.log, \
	  $(PYTHON) scripts/vt_mix.py --level ltr_small_block=$(SMALL_BLOCK).def,^FAIL vt_mix ltr_small_block)

utilisation-fail:
	@$(call check_fails,$(CASES_DIR)/utilisation.log, \
	  $(PYTHON) scripts/utilisation.py --level ltr_small_block --config flow/ltr_cluster/config.mk \
	    --floorplan $(SMALL_BLOCK).def --final $(SMALL_BLOCK).def --judge --lef $(SC_LEFS), \
	  ^FAIL utilisation ltr_small_block)

ir-share-fail:
	@$(call check_fails,$(CASES_DIR)/ir_share.log, \
	  $(PYTHON) scripts/ir_share.py --total $(IR_TOTAL_LIMIT) \
	    --level ltr_cluster tests/cases/ltr_ir_over/ltr_cluster.json signoff/ltr_cluster.limits.toml \
	    --level ltr_top tests/cases/ltr_ir_over/ltr_top.json signoff/ltr_top.limits.toml, \
	  ^FAIL ir_share sum VDD)

# A spare flop on the clock and a spare gate that drives logic
spare-map-fail:
	@$(call check_fails,$(CASES_DIR)/spare_map.log, \
	  $(PYTHON) scripts/spare_map.py --level ltr_spare_clocked --def tests/cases/ltr_spare_clocked.def \
	    --config tests/cases/ltr_spare_clocked.mk --report $(CASES_DIR)/spare_map.rpt --lef $(SC_LEFS), \
	  ^FAIL spare_map ltr_spare_clocked: spare_00_2/CLK is on clk_core)

# A top whose channel holds no cell, and a block with no channel
channel-cells-fail:
	@$(call check_fails,$(CASES_DIR)/channel_cells.log, \
	  $(PYTHON) scripts/channel_cells.py --level ltr_top_bare_channel --def tests/cases/ltr_top_bare_channel.def \
	    --report $(CASES_DIR)/channel_cells.rpt --lef $(SC_LEFS) tests/cases/ltr_top_channel_partition.lef, \
	  ^FAIL channel_cells ltr_top_bare_channel: channel 0 \(u_cluster0 to u_cluster1\) holds no cells)
	@$(call check_fails,$(CASES_DIR)/channel_cells_none.log, \
	  $(PYTHON) scripts/channel_cells.py --level ltr_small_block --def $(SMALL_BLOCK).def \
	    --report $(CASES_DIR)/channel_cells_none.rpt --lef $(SC_LEFS) tests/cases/ltr_top_channel_partition.lef, \
	  ^FAIL channel_cells ltr_small_block: no channel)

# A trace whose chain stops short of scan_in
scan-table-fail:
	@$(call check_fails,$(CASES_DIR)/scan_table.log, \
	  $(PYTHON) scripts/scan_table.py --trace tests/cases/ltr_scan_trace_broken.rpt --output $(CASES_DIR)/scan_table.rst, \
	  ^FAIL scan_table: cannot run, .* the trace holds an error, ltr_top: chain from scan_out\[39\] stops)

# A trace whose chain 32 keeps the order of placement
scan-table-order-fail:
	@$(call check_fails,$(CASES_DIR)/scan_table_order.log, \
	  $(PYTHON) scripts/scan_table.py --trace tests/cases/ltr_scan_trace_placed.rpt --output $(CASES_DIR)/scan_table_order.rst, \
	  ^FAIL scan_table: chain 32 is not in clock order, 129 runs over 26 clock leaves)

# A sign-off run of another layout than the one handed off
handoff-parasitics-fail:
	@$(call check_fails,$(CASES_DIR)/handoff_parasitics.log, \
	  $(PYTHON) scripts/handoff_parasitics.py --level ltr_small_block --run tests/cases/ltr_signoff_other_layout \
	    --def $(SMALL_BLOCK).def --corners SS --out $(CASES_DIR)/ltr_small_block, \
	  ^FAIL handoff_parasitics ltr_small_block: tests/cases/ltr_signoff_other_layout was made from another layout)

# A path report written without input pins, where each line holds a net
# and a cell together
path-groups-fail:
	@$(call check_fails,$(CASES_DIR)/path_groups.log, \
	  $(PYTHON) scripts/path_groups.py --level ltr_small_block --grade 1100 \
	    --report tests/cases/ltr_setup_paths_no_input_pins.rpt --output $(CASES_DIR)/path_groups.rst, \
	  ^FAIL path_groups: cannot run, .* _20001_ stands on a single line, so the report lacks input pins)

# A package whose grade folders hold each other's constraints
handoff-grades-fail:
	@$(call check_fails,$(CASES_DIR)/handoff_grades.log, \
	  $(PYTHON) scripts/handoff_grades.py --package tests/cases/ltr_grades_swapped --level ltr_small_block \
	    --grades 1000 1100, \
	  ^FAIL handoff_grades ltr_small_block: .*1000/ltr_small_block_func.sdc gives clk_core 909 ps, not the period of 1000 MHz)

# A flat timing log whose setup line was cut short
release-table-fail:
	@$(call check_fails,$(CASES_DIR)/release_table.log, \
	  $(PYTHON) scripts/release_table.py --before tests/cases/ltr_release_cut_log --before-unsuffixed 1000 \
	    --after tests/cases/ltr_release_cut_log --grades 1000 --output $(CASES_DIR)/release_table.rst, \
	  ^FAIL release_table: cannot parse tests/cases/ltr_release_cut_log/checks/flat/func_SS.log line 5)

checks-fail: flat-timing-fail clock-report-fail clock-report-shift-fail clock-report-lead-fail clock-report-margin-fail hold-buffers-fail hold-buffers-pair hold-budget-fail vt-mix-fail utilisation-fail ir-share-fail \
             spare-map-fail channel-cells-fail scan-table-fail scan-table-order-fail handoff-parasitics-fail handoff-grades-fail path-groups-fail \
             release-table-fail
