# ============================================================================
# ltr_cluster-1000.toml : goals of the 1.0 GHz grade
# ============================================================================

# Area and power within 3% of release 1.6
[[goal]]
figure = "cell_area_um2"
max    = 3771

[[goal]]
figure = "power_mw"
max    = 12.78
