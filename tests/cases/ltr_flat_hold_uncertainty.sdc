# ============================================================================
# ltr_flat_hold_uncertainty.sdc : hold uncertainty far above the limit
# ============================================================================

# Added after the top's constraints, this leaves every register pair short
# of hold, so the flat run must report negative hold slack.
set_clock_uncertainty -hold 300 [all_clocks]
