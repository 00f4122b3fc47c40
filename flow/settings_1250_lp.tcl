# SCAN
set scan_gate_radius 20.0

# CLOCK TREE
# An SRAM samples its inputs with 50 ps of hold at every corner, so its clock is moved ahead of the
# registers that feed it, which the read paths out of it also gain from.
set sram_clock_advance 30.0
set sweep_clock_buffers 1

# REPAIR
# Behind the tree, hold is padded with the two longest delay cells, which take a third of the cells
# that the shortest needs for the same delay.
set tree_hold_cells {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ROUTED REPAIR
# The routed repairs choose the port delays' reference register on extracted wires, as sign-off does.
set routed_constraints_on_parasitics 1
set port_hold_at_loads 1
