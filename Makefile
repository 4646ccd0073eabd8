# ============================================================================
# Makefile : synthesis and layout of each level, stage by stage
# ============================================================================

LEVEL ?= ltr_cluster

include tools/tools.mk
include flow/common/asap7.mk
include flow/$(LEVEL)/config.mk

export LEVEL
export THREADS
export BUILD_DIR ?= build/$(LEVEL)

# Speed grades in MHz. Layouts are built at BUILD_GRADE, and views, own
# checks and sign-off runs take GRADE, either grade on the same layout.
# The functional constraints read the period of the grade in SPEED_GRADE.
GRADES      = 1000 1100
BUILD_GRADE ?= 1100
GRADE       ?= $(BUILD_GRADE)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE $(GRADE) is not one of $(GRADES))
endif
export SPEED_GRADE = $(GRADE)

BUILD = $(BUILD_DIR)

# A make of another level, started from a recipe, must not inherit the
# build folder or the settings that this level's config.mk exports, or it
# builds with them and hashes them into its stamps. LEVEL_ENV takes them
# out of the environment.
LEVEL_SETTINGS := $(shell sed -n 's/^export  *\([A-Z0-9_]*\).*/\1/p' flow/$(LEVEL)/config.mk)
LEVEL_ENV       = env -u BUILD_DIR $(addprefix -u ,$(LEVEL_SETTINGS))

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: bench-grade bench-grade-fail stage-slack stage-slack-fail synth floorplan place cts grt route eco final views views-grades abstract gds handoff images pictures check check-fail check-fail-top early ci model-check clean

# ============================================================================
# Stamps
# ============================================================================

# $(call stamp,STAGE,FILES) rewrites BUILD/STAGE/inputs.sha256 only when the
# content of the files, the tool versions, the thread count or the build
# grade changed, and returns its name. A stage is then redone on new
# content, never on dates.
stamp = $(shell mkdir -p $(BUILD)/$1 && \
          new=$$( (echo '$(TOOL_VERSIONS) $(THREADS) $(BUILD_GRADE)'; cat $(sort $2) 2>/dev/null) | sha256sum | cut -c1-64) && \
          [ "$$new" = "$$(cat $(BUILD)/$1/inputs.sha256 2>/dev/null)" ] || echo $$new > $(BUILD)/$1/inputs.sha256; \
          echo $(BUILD)/$1/inputs.sha256)

# Macro views count by content, so new partition views redo the top's
# stages from the floorplan on. The scripts of the hand-off views and the
# pictures run after the final stage and count for none.
VIEW_SCRIPTS = flow/common/views.tcl flow/common/abstract.tcl flow/common/image.tcl
FLOW_COMMON = $(filter-out $(VIEW_SCRIPTS),$(wildcard flow/common/*.tcl)) flow/common/asap7.mk \
              flow/$(LEVEL)/config.mk flow/$(LEVEL)/setup.tcl \
              $(wildcard flow/$(LEVEL)/reports.tcl) \
              $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk $(PNR_HOOKS) \
              $(MACRO_LEFS) $(MACRO_LIBS_SS) $(MACRO_LIBS_TT) $(MACRO_LIBS_FF)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_TOP      = $(DESIGN_TOP)
export SYNTH_DIR      = $(BUILD)/synth
export SYNTH_RTL      = $(RTL)
SYNTH_MACRO_LIBS     ?= $(MACRO_LIBS_SS)
export SYNTH_LIBS     = $(LIBS_SS) $(SYNTH_MACRO_LIBS)
export SYNTH_LEFS     = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
export SYNTH_RC       = $(RC_TCL)
export SYNTH_SDC      = $(SDC_FUNC)
export SYNTH_SDC_DIR  = /opt/signoff
export SYNTH_DONT_USE = $(DONT_USE_CELLS)

SYNTH_INPUTS = $(RTL) tools/synth.tcl tools/tools.mk $(SDC_FUNC) \
               flow/common/asap7.mk flow/$(LEVEL)/config.mk $(SYNTH_MACRO_LIBS)

$(BUILD)/synth/$(DESIGN_TOP).v: $(call stamp,synth,$(SYNTH_INPUTS))
	SPEED_GRADE=$(BUILD_GRADE) $(call synth_run,$(BUILD)/synth/synth.log)

synth: $(BUILD)/synth/$(DESIGN_TOP).v

# ============================================================================
# Layout stages
# ============================================================================

# Each stage starts from the database of the one before and saves its own
# database and DEF under BUILD/STAGE.
STAGE_SCRIPTS_floorplan = flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pdn.tcl \
                          $(wildcard flow/$(LEVEL)/pins.tcl flow/$(LEVEL)/port_buffers.tcl)
STAGE_SCRIPTS_place     = flow/$(LEVEL)/place.tcl $(wildcard flow/$(LEVEL)/port_buffers.tcl)
STAGE_SCRIPTS_cts       = flow/$(LEVEL)/cts.tcl
STAGE_SCRIPTS_grt       = flow/$(LEVEL)/grt.tcl
STAGE_SCRIPTS_route     = flow/$(LEVEL)/route.tcl
STAGE_SCRIPTS_eco       = flow/$(LEVEL)/eco.tcl $(wildcard flow/$(LEVEL)/extract.tcl)
STAGE_SCRIPTS_final     = flow/$(LEVEL)/final.tcl

# A level with an ECO script finishes the repaired database, any other the
# routed one.
FINAL_INPUT = $(if $(wildcard flow/$(LEVEL)/eco.tcl),eco,route)

# $(call stage_rule,STAGE,INPUT)
define stage_rule
$(BUILD)/$1/$(DESIGN_TOP).odb: $2 $(call stamp,$1,$(FLOW_COMMON) $(STAGE_SCRIPTS_$1))
	SPEED_GRADE=$(BUILD_GRADE) STAGE=$1 PREVIOUS=$2 $$(call pnr_run,$(BUILD)/$1/$1.log,flow/$(LEVEL)/$1.tcl)

$1: $(BUILD)/$1/$(DESIGN_TOP).odb
endef

$(eval $(call stage_rule,floorplan,$(BUILD)/synth/$(DESIGN_TOP).v))
$(eval $(call stage_rule,place,$(BUILD)/floorplan/$(DESIGN_TOP).odb))
$(eval $(call stage_rule,cts,$(BUILD)/place/$(DESIGN_TOP).odb))
$(eval $(call stage_rule,grt,$(BUILD)/cts/$(DESIGN_TOP).odb))
$(eval $(call stage_rule,route,$(BUILD)/grt/$(DESIGN_TOP).odb))
$(eval $(call stage_rule,eco,$(BUILD)/route/$(DESIGN_TOP).odb))
$(eval $(call stage_rule,final,$(BUILD)/$(FINAL_INPUT)/$(DESIGN_TOP).odb))

# ============================================================================
# Hand-off views
# ============================================================================

# Liberty views and resolved constraints are written for one grade, GRADE,
# in a folder of their own. The abstract serves both.
VIEW_CORNERS   = SS TT FF
VIEW_DIR       = $(BUILD)/views/$(GRADE)
VIEW_SDC       = $(BUILD)/views/$(DESIGN_TOP)_views.sdc
VIEW_SDC_SHIFT = $(BUILD)/views/$(DESIGN_TOP)_shift_views.sdc

# Views are timed without driving cells, since a driving cell on the clock
# port would add its delay to every arc of the view.
$(VIEW_SDC): $(SDC_FUNC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# The lead of the partition's clk_core clock over its scan_clk clock is
# left out of the shift view: it is the arrival that the level above
# delivers, not an arc of the view.
$(VIEW_SDC_SHIFT): $(SDC_SHIFT)
	mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_clock_latency -source' $< > $@

# The budget view gives each port the time that the functional constraints
# leave inside the level, and the level above is synthesized against it.
# Its area is the outline of the abstract that the final stage writes.
# A layout view would hand every small change of this level's layout on to
# the level above's netlist (run record ltr_top-26).
BUDGET_VIEW_CAPACITANCE = 1.0
BUDGET_VIEW_TRANSITION  = 20
BUDGET_VIEW_VOLTAGE     = 0.63

$(VIEW_DIR)/$(DESIGN_TOP)_budget.lib: $(BUILD)/synth/$(DESIGN_TOP).v $(SDC_FUNC) scripts/budget_view.py \
                                      | $(BUILD)/final/$(DESIGN_TOP).odb
	mkdir -p $(@D)
	$(PYTHON) scripts/budget_view.py --netlist $< --module $(DESIGN_TOP) --sdc $(SDC_FUNC) \
	  --lef $(BUILD)/views/$(DESIGN_TOP).lef --capacitance $(BUDGET_VIEW_CAPACITANCE) \
	  --transition $(BUDGET_VIEW_TRANSITION) --voltage $(BUDGET_VIEW_VOLTAGE) --out $@

# Views of the blocks inside a level are read at the grade being written.
grade_macro_libs = $(subst /views/$(BUILD_GRADE)/,/views/$(GRADE)/,$(MACRO_LIBS_$1))

# The functional views keep their plain names, which the level above reads.
$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(BUILD)/final/$(DESIGN_TOP).odb $(VIEW_SDC) flow/common/views.tcl \
                                 $$(call grade_macro_libs,$$*)
	mkdir -p $(@D)
	STAGE=views CORNER=$* VIEW_SDC=$(VIEW_SDC) VIEW_LIB=$@ MACRO_LIBS_$*='$(call grade_macro_libs,$*)' \
	  $(call pnr_run,$(VIEW_DIR)/views_$*.log,flow/common/views.tcl)

# A level's shift view is written with the shift views of the blocks
# inside it. Their functional views time the fclk_rx chains from the
# fclk_rx pin, which shift mode holds low, and give the chain heads no hold.
shift_macro_libs = $(subst _$1.lib,_shift_$1.lib,$(call grade_macro_libs,$1))

$(VIEW_DIR)/$(DESIGN_TOP)_shift_%.lib: $(BUILD)/final/$(DESIGN_TOP).odb $(VIEW_SDC_SHIFT) flow/common/views.tcl \
                                       $$(call shift_macro_libs,$$*)
	mkdir -p $(@D)
	STAGE=views CORNER=$* VIEW_SDC=$(VIEW_SDC_SHIFT) VIEW_LIB=$@ MACRO_LIBS_$*='$(call shift_macro_libs,$*)' \
	  $(call pnr_run,$(VIEW_DIR)/views_shift_$*.log,flow/common/views.tcl)

# Constraints of each mode as the integrator reads them, resolved against
# the final layout at the setup corner.
$(VIEW_DIR)/$(DESIGN_TOP)_func.sdc: $(BUILD)/final/$(DESIGN_TOP).odb $(SDC_FUNC) flow/common/views.tcl \
                                    $(call grade_macro_libs,SS)
	mkdir -p $(@D)
	STAGE=views CORNER=SS VIEW_SDC=$(SDC_FUNC) VIEW_CONSTRAINTS=$@ MACRO_LIBS_SS='$(call grade_macro_libs,SS)' \
	  $(call pnr_run,$(VIEW_DIR)/constraints_func.log,flow/common/views.tcl)

$(VIEW_DIR)/$(DESIGN_TOP)_shift.sdc: $(BUILD)/final/$(DESIGN_TOP).odb $(SDC_SHIFT) flow/common/views.tcl \
                                     $(call shift_macro_libs,SS)
	mkdir -p $(@D)
	STAGE=views CORNER=SS VIEW_SDC=$(SDC_SHIFT) VIEW_CONSTRAINTS=$@ MACRO_LIBS_SS='$(call shift_macro_libs,SS)' \
	  $(call pnr_run,$(VIEW_DIR)/constraints_shift.log,flow/common/views.tcl)

$(BUILD)/final/$(DESIGN_TOP).gds: $(BUILD)/final/$(DESIGN_TOP).odb flow/common/gds.py $(MACRO_GDS)
	$(call gds_run,$(BUILD)/final/gds.log,flow/common/gds.py \
	  --def $(BUILD)/final/$(DESIGN_TOP).def --top $(DESIGN_TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(abspath $(MACRO_LEFS)) --gds $(SC_GDS) $(MACRO_GDS) \
	  $(if $(GDS_ALLOW_EMPTY),--allow-empty '$(GDS_ALLOW_EMPTY)') --out $@)

views: $(if $(filter ltr_cluster,$(LEVEL)),$(VIEW_DIR)/$(DESIGN_TOP)_budget.lib) \
       $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib \
         $(VIEW_DIR)/$(DESIGN_TOP)_shift_$(corner).lib) \
       $(VIEW_DIR)/$(DESIGN_TOP)_func.sdc $(VIEW_DIR)/$(DESIGN_TOP)_shift.sdc

# Views of every grade, on the one layout
views-grades:
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) views &&) true

gds: $(BUILD)/final/$(DESIGN_TOP).gds

# The partition's abstract comes from its final stage. Any other level
# gets its abstract from the finished database here.
$(BUILD)/views/$(DESIGN_TOP).lef: $(BUILD)/final/$(DESIGN_TOP).odb flow/common/abstract.tcl
	STAGE=views $(call pnr_run,$(BUILD)/views/abstract.log,flow/common/abstract.tcl)

abstract: $(BUILD)/views/$(DESIGN_TOP).lef

# ============================================================================
# Hand-off package
# ============================================================================

HANDOFF_LEVELS  = ltr_cluster ltr_top
HANDOFF_DIR     = build/handoff
HANDOFF_CORNERS = SS TT FF

# Both levels are finished and their views of every grade written before
# any hold budget runs. The top's budget times the hierarchy flat on the
# sign-off runs' extraction, so sign-off runs of both levels at both grades
# on the same layouts must come first, as in make signoff. A failing budget
# still leaves the package gathered, and make then fails.
#
# The parasitics are those that each level's sign-off run at the build
# grade extracted and timed, one file a corner. They serve both grades,
# since extraction reads no constraints. A run of another layout gives
# none, and the flow's own extraction never stands in for them, since
# sign-off did not time it.
#
# Files that depend on the grade (Liberty views, constraints and hold
# budget) go in a folder named after it, and grades.txt lists every file
# with its grade. make signoff runs each hold budget as a step of its own
# first and leaves HANDOFF_BUDGETS empty.
HANDOFF_BUDGETS ?= yes

handoff:
	$(LEVEL_ENV) $(MAKE) LEVEL=ltr_cluster BUILD_DIR=build/ltr_cluster final views-grades gds
	$(LEVEL_ENV) $(MAKE) LEVEL=ltr_top BUILD_DIR=build/ltr_top final views-grades abstract gds
	status=0; \
	$(if $(HANDOFF_BUDGETS),for grade in $(GRADES); do \
	  for level in $(HANDOFF_LEVELS); do \
	    $(LEVEL_ENV) $(MAKE) LEVEL=$$level BUILD_DIR=build/$$level GRADE=$$grade hold-budget || status=1; \
	  done; \
	done;) \
	for level in $(HANDOFF_LEVELS); do \
	  dest=$(HANDOFF_DIR)/$$level; rm -rf $$dest; mkdir -p $$dest; \
	  cp build/$$level/final/$$level.gds build/$$level/views/$$level.lef $$dest/; \
	  cp build/$$level/final/$${level}_netlist.v $$dest/$$level.v; \
	  $(PYTHON) scripts/handoff_parasitics.py --level $$level --run $(SIGNOFF_DIR)/$$level-$(BUILD_GRADE) \
	    --def build/$$level/final/$$level.def --corners $(HANDOFF_CORNERS) --out $$dest/$$level || status=1; \
	  for grade in $(GRADES); do \
	    mkdir -p $$dest/$$grade; \
	    for corner in $(HANDOFF_CORNERS); do \
	      cp build/$$level/views/$$grade/$${level}_$$corner.lib build/$$level/views/$$grade/$${level}_shift_$$corner.lib \
	        $$dest/$$grade/ || status=1; \
	    done; \
	    cp build/$$level/views/$$grade/$${level}_func.sdc build/$$level/views/$$grade/$${level}_shift.sdc \
	      $$dest/$$grade/ || status=1; \
	    cp $(CHECKS_ROOT)/$$grade/hold_budget/$$level/$$level.rpt $$dest/$$grade/$${level}_hold_budget.rpt || status=1; \
	  done; \
	  netlists=$$dest/$$level.v; [ $$level = ltr_top ] && netlists="$$netlists $(HANDOFF_DIR)/ltr_cluster/ltr_cluster.v"; \
	  $(PYTHON) scripts/scan_chains.py --top $$level --include $(CHECKS_ROOT)/scan_chains_$$level.svh \
	    --report $$dest/$${level}_scan_chains.rpt $$netlists || status=1; \
	  $(call handoff_index,$$dest,$$level) || status=1; \
	done; \
	exit $$status

# $(call handoff_index,FOLDER,LEVEL) writes the grade list and the checksums
# of a package.
handoff_index = $(PYTHON) scripts/handoff_grades.py --package $1 --level $2 --grades $(GRADES) && \
  ( cd $1 && find . -type f ! -name SHA256SUMS | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum > SHA256SUMS )

# ============================================================================
# Pictures and checks
# ============================================================================

$(BUILD)/%/$(DESIGN_TOP).png: $(BUILD)/%/$(DESIGN_TOP).odb flow/common/image.tcl
	DEF=$(BUILD)/$*/$(DESIGN_TOP).def IMAGE=$@ $(call viewer_run,$(BUILD)/$*/image.log,flow/common/image.tcl)

images: $(BUILD)/floorplan/$(DESIGN_TOP).png $(BUILD)/place/$(DESIGN_TOP).png

# Routed pictures for the run records, with the cells shown as their
# placement density. At the top the M8 and M9 straps are hidden. The
# partition hides its M1 and M2 rails, which cover the cells, and keeps its
# M5 and M6 straps and the markers of its lane and core pins. The settings
# stand here, since config.mk is hashed into every stage's stamp.
PICTURE_ltr_top     = IMAGE_HIDE_LAYERS="M8 M9" IMAGE_HIDE_SUPPLY=1 IMAGE_DENSITY=1 IMAGE_RESOLUTION=0.4
PICTURE_ltr_cluster = IMAGE_HIDE_LAYERS="M1 M2" IMAGE_DENSITY=1 IMAGE_DENSITY_GRID=3 IMAGE_PIN_MARKERS=1 \
                      IMAGE_RESOLUTION=0.17

$(BUILD)/final/$(DESIGN_TOP)_routed.png: $(BUILD)/final/$(DESIGN_TOP).odb flow/common/image.tcl
	DEF=$(BUILD)/final/$(DESIGN_TOP).def IMAGE=$@ $(PICTURE_$(LEVEL)) \
	  $(call viewer_run,$(BUILD)/final/picture.log,flow/common/image.tcl)

# Static IR drop of each rail from the level's last whole sign-off run at
# GRADE, whose workload power follows the grade's period. The maps of each
# grade go in a folder of their own.
IR_RUN = build/signoff/$(LEVEL)-$(GRADE)/ir
IR_MAPS = $(BUILD)/final/$(GRADE)
IR_LIMIT_PCT = $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/$(LEVEL).limits.toml)

pictures: $(BUILD)/final/$(DESIGN_TOP)_routed.png
	mkdir -p $(IR_MAPS)
	$(PYTHON) scripts/ir_map.py --voltages $(IR_RUN)/VDD.voltage.csv --supply 0.7 \
	  --limit $(IR_LIMIT_PCT) --def $(BUILD)/final/$(DESIGN_TOP).def --out $(IR_MAPS)/$(DESIGN_TOP)_ir_VDD.png
	$(PYTHON) scripts/ir_map.py --voltages $(IR_RUN)/VSS.voltage.csv --supply 0.7 --ground \
	  --limit $(IR_LIMIT_PCT) --def $(BUILD)/final/$(DESIGN_TOP).def --out $(IR_MAPS)/$(DESIGN_TOP)_ir_VSS.png

check: $(BUILD)/place/$(DESIGN_TOP).odb
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) \
	  --config flow/$(LEVEL)/config.mk --def $(BUILD)/place/$(DESIGN_TOP).def \
	  --lef $(SC_LEFS) $(MACRO_LEFS)

# Early sign-off judges the constraints of GRADE, and the top reads the
# partition's views of that grade.
EARLY_CONFIG = signoff/$(LEVEL).toml -D grade=$(GRADE)
EARLY_DIR    = build/signoff-early-$(LEVEL)-$(GRADE)

early: $(BUILD)/place/$(DESIGN_TOP).odb
	$(call early_run,$(EARLY_CONFIG),$(BUILD)/place/$(DESIGN_TOP).def,$(EARLY_DIR))

# ============================================================================
# Continuous integration
# ============================================================================

# Every step of CI runs and is counted, and the run fails if any step did.
ci:
	$(LEVEL_ENV) scripts/ci.sh

model-check:
	mkdir -p build/model_check
	verilator --binary --timing -j $(THREADS) --top-module model_check_tb \
	  -Mdir build/model_check model/ltr_model_pkg.sv tests/model/model_check_tb.sv > build/model_check/build.log 2>&1
	build/model_check/Vmodel_check_tb | tee build/model_check/run.log
	grep -qx 'BENCH PASS' build/model_check/run.log
	! grep -q 'BENCH FAIL' build/model_check/run.log

# Setup at SS after each stage, for the run table
stage-slack:
	$(PYTHON) scripts/stage_slack.py --build $(BUILD)

# The stage table must refuse a stage report with a line it cannot read.
stage-slack-fail:
	@$(call check_fails,build/checks/cases/stage_slack.log, \
	  $(PYTHON) scripts/stage_slack.py --build tests/cases/ltr_stage_slack_unparsed, \
	  ^FAIL stage_slack: .*route/setup_by_scene.rpt line 2 is not understood)

# The testbench's runs on the RTL with every clock at the 1.1 GHz grade.
# The bench steps time by 1 ps, so the grade's 909 ps runs as 910 ps, at
# which clk_core and fclk_rx keep one period.
bench-grade:
	@$(call check_run,bench_grade,build/checks/bench_grade/bench_grade.log, \
	  $(PYTHON) scripts/bench_grade.py --period 0.910 --build build/checks/bench_grade --threads $(THREADS))

# At 0.909 ns the bench's clk_core runs at 910 ps against fclk_rx's 909 ps,
# and its PHY model loses its place: the check must see that.
bench-grade-fail:
	@$(call check_fails,build/checks/cases/bench_grade.log, \
	  $(PYTHON) scripts/bench_grade.py --period 0.909 --runs "+test=workload" \
	    --build build/checks/cases/bench_grade --threads $(THREADS), \
	  ^FAIL bench_grade \+test=workload: BENCH FAIL .* PHY channel lost its place)

# The checker must refuse a settings file that routes the partition on M7.
check-fail: build/ltr_cluster/place/ltr_cluster.odb
	! $(PYTHON) scripts/check_floorplan.py --level ltr_cluster \
	  --config tests/cases/ltr_cluster_layer_m7.mk --def build/ltr_cluster/place/ltr_cluster.def \
	  --lef $(SC_LEFS)

# The checker must refuse a top whose PHY port buffer stands far from its
# pin, and one whose channel holds no rows, whose clk_core pin meets its
# mux unbuffered, or whose PHY control buffer is not fixed.
BARE_CHANNEL = $(PYTHON) scripts/check_floorplan.py --level ltr_top --config flow/ltr_top/config.mk \
  --def tests/cases/ltr_top_bare_channel.def --lef $(SC_LEFS) tests/cases/ltr_top_channel_partition.lef

check-fail-top:
	@$(call check_fails,build/checks/cases/port_buffers.log, \
	  $(PYTHON) scripts/check_floorplan.py --level ltr_top --config flow/ltr_top/config.mk \
	    --def tests/cases/ltr_top_far_port_buffer.def --lef $(SC_LEFS), \
	  ^FAIL port_buffers: buffer far_buffer of phy_rx_data)
	@$(call check_fails,build/checks/cases/channel_rows.log,$(BARE_CHANNEL), \
	  ^FAIL channels: channel 0 \(u_cluster0 to u_cluster1\) holds no rows)
	@$(call check_fails,build/checks/cases/clock_entry.log,$(BARE_CHANNEL), \
	  ^FAIL clock_entry: clk_core meets AO22x2_ASAP7_75t_R u_core_clock_mux.u_ao)
	@$(call check_fails,build/checks/cases/channel_ports.log,$(BARE_CHANNEL), \
	  ^FAIL channel_ports: buffer control_buffer of phy_ctl_req is PLACED)

clean:
	rm -rf $(BUILD)

# ============================================================================
# Sign-off
# ============================================================================

# Every level is rebuilt to GDS from a clean build at the build grade,
# judged by the sign-off command and by the project's own checks at every
# grade, and the run ends in a summary. It runs outside CI and takes about
# two hours.
.PHONY: signoff
signoff:
	$(LEVEL_ENV) GRADES='$(GRADES)' BUILD_GRADE=$(BUILD_GRADE) scripts/signoff.sh

include scripts/checks.mk
include tools/equiv.mk
include tools/gatesim.mk
include eco/eco.mk
include eco/layout.mk
