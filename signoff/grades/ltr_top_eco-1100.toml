# ============================================================================
# ltr_top_eco-1100.toml : goals and workload of the 1.1 GHz grade
# ============================================================================

# Functional clocks at 1.1 GHz
[[goal]]
figure = "period_ns"
max    = 0.909

[[goal]]
figure = "period_fclk_rx0_ns"
max    = 0.909

[[goal]]
figure = "period_fclk_rx1_ns"
max    = 0.909

[[goal]]
figure = "period_fclk_rx2_ns"
max    = 0.909

[[goal]]
figure = "period_fclk_rx3_ns"
max    = 0.909

[[goal]]
figure = "cell_area_um2"
max    = 3695

# The workload runs its clocks at the grade's period, as 0.910 ns: the
# bench's 1 ps step rounds the clk_core half period of 0.4545 ns up, so at
# 0.909 ns its PHY model drifts a cycle from fclk_rx in about 900 cycles.
# 0.910 ns lies within the 1% that the power check allows. Power carries
# no goal at this grade.
[power]
workload = "test=workload +period_ns=0.910"
