source flow/settings.tcl
source flow/helpers.tcl
file mkdir $results_dir

# DESIGN
read_lefs
read_libraries slow
read_verilog $netlist
link_design $top
read_constraints $sdc_file
restrict_cells

# OUTLINE
# The core holds the synthesized cells and the SRAMs at the target utilization, as a 3:2 rectangle.
# Flops are counted at the area of the scan flops that replace them below, about a tenth of the
# cell area, so the placed design starts near the target.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set psum_rams {}
set weight_rams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> kind flavor]} {
        set master [[ord::get_db] findMaster "[dict get $scan_masters $kind]_ASAP7_75t_$flavor"]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
            error "no lane index in the macro name [$inst getName]"
        }
        switch [$master getName] {
            fakeram_256x128 { lappend psum_rams [list $lane $inst] }
            fakeram7_256x32 { lappend weight_rams [list $lane $inst] }
            default { error "unexpected macro [$inst getName] of [$master getName]" }
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set lanes [llength $psum_rams]
if {$lanes < 3 || $lanes > 5 || [llength $weight_rams] != $lanes} {
    error "found $lanes partial-sum and [llength $weight_rams] weight SRAMs, expected one of each for 3 to 5 lanes"
}
set psum_rams [lsort -integer -index 0 $psum_rams]
set weight_rams [lsort -integer -index 0 $weight_rams]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [snap_up [expr {sqrt($core_area * $core_aspect)}] $core_step]
set core_height [snap_up [expr {$core_width / $core_aspect}] $core_step]
if {[info exists fixed_core]} {
    lassign $fixed_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline: lanes %d, cells with scan flops %.1f um2, SRAMs %.1f um2" $lanes $cell_area $macro_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2), utilization %.1f%%" \
    $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
# Partial-sum SRAMs stand along the north edge in pairs that face a channel of two lanes: the even
# lane's SRAM is mirrored so its pins face east, the odd lane's faces west. An odd last lane gets a
# channel of its own, half as wide. Each weight SRAM sits under its partial-sum SRAM on the channel
# side, or in the south end of the channel when the core is too short to stack them.
set psum_master [[lindex $psum_rams 0 1] getMaster]
set weight_master [[lindex $weight_rams 0 1] getMaster]
set psum_width [expr {double([$psum_master getWidth]) / $dbu}]
set psum_height [expr {double([$psum_master getHeight]) / $dbu}]
set weight_width [expr {double([$weight_master getWidth]) / $dbu}]
set site_width 0.054

set core_x0 $core_margin
set core_y0 $core_margin
set core_y1 [expr {$core_margin + $core_height}]
set pairs [expr {($lanes + 1) / 2}]
set free_width [expr {$core_width - $west_column - $east_column - $lanes * $psum_width - ($pairs - 1) * $pair_gap}]
set channel_width [expr {$free_width / ($lanes / 2.0)}]
set stacked [expr {$core_height >= $weights_in_channel_below}]
puts [format "macros: %d channels of %.2f um, weight SRAMs %s" $pairs $channel_width \
    [expr {$stacked ? "under the partial-sum SRAMs" : "in the channels"}]]

proc place_ram {inst x y orientation {round ceil}} {
    if {$round ne "exact"} {
        set sites [tcl::mathfunc::$round [expr {($x - $::core_x0) / $::site_width}]]
        set x [expr {$::core_x0 + $sites * $::site_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return $x
}

set x [expr {$core_x0 + $west_column}]
set psum_y [expr {$core_y1 - $psum_height}]
foreach psum $psum_rams weight $weight_rams {
    lassign $psum lane psum_inst
    lassign $weight weight_lane weight_inst
    if {$weight_lane != $lane} {
        error "lane $lane has no weight SRAM of its own"
    }
    if {$lane % 2 == 0} {
        # Pairs stand back to back, and SRAMs that do not abut exactly break the M4 spacing rule.
        set x [place_ram $psum_inst $x $psum_y MY [expr {$lane > 0 && $pair_gap == 0 ? "exact" : "ceil"}]]
        set pin_edge [expr {$x + $psum_width}]
        if {$stacked} {
            place_ram $weight_inst [expr {$pin_edge - $weight_width}] $core_y0 MY floor
        } else {
            place_ram $weight_inst $pin_edge $core_y0 MY
        }
        set share [expr {$lane == $lanes - 1 ? 0.5 : 1.0}]
        set x [expr {$pin_edge + $share * $channel_width}]
    } else {
        set x [place_ram $psum_inst $x $psum_y R0]
        if {$stacked} {
            place_ram $weight_inst $x $core_y0 R0
        } else {
            place_ram $weight_inst [expr {$x - $weight_width}] $core_y0 R0 floor
        }
        set x [expr {$x + $psum_width + $pair_gap}]
    }
}
check_macros

# TAPS
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Every row piece must have a tap within reach of each end, short pieces beside macros included.
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}
set reach [expr {round($tap_reach * $dbu)}]
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set taps {}
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend taps $x
            }
        }
    }
    set previous [expr {[$box xMin] - $reach}]
    foreach tap [concat [lsort -integer $taps] [expr {[$box xMax] + $reach}]] {
        if {$tap - $previous > 2 * $reach} {
            incr short_rows
            puts "row [$row getName] has no tap from [expr {$previous / double($dbu)}] to [expr {$tap / double($dbu)}] um"
        }
        set previous $tap
    }
}
if {$short_rows} {
    error "$short_rows rows lack taps"
}

# SCAN FLOPS
# Each plain flop is rebuilt as the SDFH of the same drive and threshold under its own name. Both
# store D and give QN, so the function is unchanged. SE goes to scan_en now, SI is joined when the
# chains are stitched.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master -> kind flavor]} continue
    set scan_master [[ord::get_db] findMaster "[dict get $scan_masters $kind]_ASAP7_75t_$flavor"]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan: $swapped flops swapped, $plain plain flops left"

# With config_scan_on_test_enable set, the cfg_clk flops take the test enable (scan_mode and scan_en,
# the net that the clock gates take) on SE, so that in operation no clk input reaches them.
if {[info exists config_scan_on_test_enable] && $config_scan_on_test_enable} {
    set test_enable ""
    foreach net [$block getNets] {
        set inputs {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match AND2* [[$driver getMaster] getName]]} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        if {[lsort $inputs] eq {scan_en scan_mode}} {
            lappend test_enable $net
        }
    }
    if {[llength $test_enable] != 1} {
        error "[llength $test_enable] nets are the AND of scan_en and scan_mode, not one"
    }
    # The timer names instances without the escapes of the database.
    set config_flops [dict create]
    foreach cell [all_registers -clock [get_clocks cfg_clk] -cells] {
        dict set config_flops [get_full_name $cell] 1
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![dict exists $config_flops [string map {\\ {}} [$inst getName]]]} continue
        if {[$inst findITerm SE] eq "NULL"} continue
        [$inst findITerm SE] disconnect
        [$inst findITerm SE] connect [lindex $test_enable 0]
        incr moved
    }
    if {!$moved} {
        error "no cfg_clk scan flop found for the test enable"
    }
    puts "scan: $moved cfg_clk flops take SE from [[lindex $test_enable 0] getName]"
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 break the cut spacing rule, so the pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# The core M5 straps run over the SRAMs and drop onto their M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
check_supplies

# PINS
proc ports {pattern} {
    lmap port [get_ports $pattern] {get_name $port}
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_io_pin_constraint -pin_names [ports ing_smp_*] -region left:*
set_io_pin_constraint -pin_names [ports ing_sec_*] -region left:*
set_io_pin_constraint -pin_names [ports egr_*] -region right:*
set_io_pin_constraint -pin_names [concat [ports reg_*] cfg_clk cfg_rst_n] \
    -region top:$core_x0-[expr {$core_x0 + $north_pin_span}]
set scan_order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [concat clk rst_n scan_en scan_mode $scan_order] -region bottom:*
if {[info exists pin_file]} {
    # Each pin takes the layer and box that the pin table gives, and every signal pin must have one.
    source $pin_file
    set tech [ord::get_db_tech]
    set placed 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        incr placed
        if {![dict exists $reference_pins [$bterm getName]]} {
            error "pin [$bterm getName] is not in $pin_file"
        }
        lassign [dict get $reference_pins [$bterm getName]] layer x0 y0 x1 y1
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus PLACED
    }
    if {$placed != [dict size $reference_pins]} {
        error "$placed signal pins, but $pin_file holds [dict size $reference_pins]"
    }
    puts "pins: $placed signal pins from $pin_file"
} else {
    place_pins \
        -hor_layers $pin_layers_horizontal \
        -ver_layers $pin_layers_vertical \
        -min_distance $pin_spacing_tracks -min_distance_in_tracks \
        -group_pins [ports ing_smp_*] \
        -group_pins [ports ing_sec_*] \
        -group_pins [ports egr_*] \
        -group_pins [concat [ports reg_*] cfg_clk cfg_rst_n] \
        -group_pins $scan_order
}

# CHECKS
check_macros
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 1_floorplan
