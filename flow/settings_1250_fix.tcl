# PATHS
# Release 2.2's shift constraints add the configuration reset's path into the core clock.
set mode_constraints {func constraints/bsc_1250_func.sdc shift constraints/bsc_1250_fix_shift.sdc}

# SCAN
# The cfg_clk flops take the test enable on SE, so that scan_en, a clk input, reaches no cfg_clk flop
# in operation. The timing models cannot carry the bound between the clocks on such a path.
set config_scan_on_test_enable 1

# PLACEMENT
# The egress registers stay in a strip beside the east pins. Left free, the placer drew them 60 to
# 100 um west toward the drain FIFOs, and both the egr_ready paths and the egr_data outputs missed.
set port_region {180.0 2.16 205.2 16.2}
set port_region_cells {u_egress.*}
