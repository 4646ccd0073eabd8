# ============================================================================
# ltr_top-1100.toml : goals and workload of the 1.1 GHz grade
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

# The workload runs its clocks at the grade's period. Power carries no
# goal at this grade.
[power]
workload = "test=workload +period_ns=0.909"
