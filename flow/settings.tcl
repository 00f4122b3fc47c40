# PATHS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set results_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/bsc.v"}]
set sdc_file constraints/bsc_func.sdc
set mode_constraints {func constraints/bsc_func.sdc shift constraints/bsc_shift.sdc}
set top bsc

# LIBRARIES
set vt_flavors {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}
set cell_groups {INVBUF SIMPLE AO OA SEQ}
set corner_names {slow SS fast FF typical TT}
set macro_masters {fakeram_256x128 fakeram7_256x32}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DFFASRHQN*}
set hold_cells {HB*xp67_ASAP7_75t_*}

# FLOORPLAN
set target_utilization 0.53
set core_aspect 1.5                  ;# width over height
set core_margin 2.16                 ;# die edge to core, a multiple of the row and M4 pitches
set core_step 2.16                   ;# core sides snap to this
set west_column 28.0
set east_column 25.0
set pair_gap 0.0                     ;# between the backs of neighbouring pairs
set macro_halo 2.0
set weights_in_channel_below 130.0   ;# core height under which the weight SRAMs move into the channels
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set tap_reach 30.0

# PINS
set north_pin_span 60.0              ;# from the west end of the north edge, over the register block
set pin_spacing_tracks 3

# POWER GRID
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0}
set m6_m7_cut_pitch {0.078 0.078}

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# PLACEMENT
set place_density 0.62
set place_seed 1

# REPAIR
set slew_margin 20                   ;# percent kept in hand against the extracted slew
set test_mode_ports scan_mode
set setup_margin 10.0                ;# ps, for the gap between the flow's extraction and sign-off's
set hold_margin 10.0                 ;# ps, for the gap between estimated and extracted wires
set routed_hold_margin 3.0           ;# ps, on the router's extraction, which is near sign-off's

# SCAN
set scan_chains 16
set synchronizer_patterns {*sync*}    ;# flops that never end a chain, besides those found by timing
set scan_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set gate_skew_limit 15.0             ;# ps after the mean arrival at which a clock gate moves up the tree
set sram_clock_gate ICGx4_ASAP7_75t_R
set reset_delay_cells {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# FINISH
set fill_masters {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# SPEED GRADE
# A grade's own settings files, named in order by FLOW_SETTINGS, are read last and override the lines
# above.
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach settings_file $::env(FLOW_SETTINGS) {
        source $settings_file
    }
}
