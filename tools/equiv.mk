# ============================================================================
# equiv.mk : equivalence of a level's netlist with its RTL
# ============================================================================

.PHONY: equiv

STAGE ?= place

EQUIV_THREADS ?= $(THREADS)

EQUIV_CLOCKS_ltr_cluster = clk_core fclk_rx scan_clk
EQUIV_CLOCKS_ltr_top     = clk_core fclk_rx0 fclk_rx1 fclk_rx2 fclk_rx3 pclk scan_clk

# Synthesis writes the netlist itself. A layout stage writes it beside its
# database, so the database is the target to make.
EQUIV_NETLIST = $(BUILD)/$(STAGE)/$(DESIGN_TOP).v
EQUIV_TARGET  = $(if $(filter synth,$(STAGE)),$(EQUIV_NETLIST),$(BUILD)/$(STAGE)/$(DESIGN_TOP).odb)

equiv: $(EQUIV_TARGET)
	EQUIV_LIBS="$(LIBS_SS) $(MACRO_LIBS_SS)" \
	EQUIV_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	EQUIV_CLOCKS="$(EQUIV_CLOCKS_$(LEVEL))" \
	THREADS=$(EQUIV_THREADS) \
	tools/equiv.sh $(DESIGN_TOP) $(EQUIV_NETLIST) $(BUILD)/synth/stages \
	  $(BUILD)/equiv/$(STAGE) $(RTL)

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The ECO's final netlist against the patched copy of the RTL, with the
# stages of its synthesis as hints. The checker runs in its own folder, so
# the partition's views are named by absolute path.
.PHONY: equiv-eco

ECO_SRC   ?= build/eco/src
ECO_SYNTH ?= build/eco/synth
ECO_FINAL ?= build/eco/ltr_top/final

ifeq ($(LEVEL),ltr_top)
equiv-eco: $(ECO_FINAL)/$(DESIGN_TOP).odb
	EQUIV_LIBS="$(abspath $(LIBS_SS) $(MACRO_LIBS_SS))" \
	EQUIV_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	EQUIV_CLOCKS="$(EQUIV_CLOCKS_$(LEVEL))" \
	THREADS=$(EQUIV_THREADS) \
	tools/equiv.sh $(DESIGN_TOP) $(ECO_FINAL)/$(DESIGN_TOP)_netlist.v $(ECO_SYNTH)/stages \
	  build/eco/equiv $(addprefix $(ECO_SRC)/,$(RTL))
else
equiv-eco:
	$(LEVEL_ENV) $(MAKE) LEVEL=ltr_top $@
endif
