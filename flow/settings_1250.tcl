# PATHS
set sdc_file constraints/bsc_1250_func.sdc
set mode_constraints {func constraints/bsc_1250_func.sdc shift constraints/bsc_1250_shift.sdc}

# FLOORPLAN
# The grade is a drop-in for release 1.0's abstract, so the core is not sized from the cell area. Its
# pins are placed where release 1.0's routed layout has them (flow/pins_from_def.py).
set fixed_core {203.04 136.08}
set pin_file [file join $results_dir pins.tcl]

# SPARES
# The clusters of release 1.1, placed after global placement.
set spare_clusters 66

# PLACEMENT
# At 800 ps the east ports cannot carry a hold delay cell as their buffer.
set port_buffer_dont_use {HB*}
