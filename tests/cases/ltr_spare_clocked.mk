# ============================================================================
# ltr_spare_clocked.mk : spare cells planned for the clocked-spare case
# ============================================================================

export SPARE_CELLS = NAND2x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 2
