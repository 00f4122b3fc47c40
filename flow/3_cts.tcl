source flow/settings.tcl
source flow/helpers.tcl

# DESIGN
read_libraries {slow fast}
read_db $results_dir/2_place.odb
read_constraints $sdc_file
set_parasitics
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops. Their
# clock pins are taken off before the tree is built and hung on the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# Each SRAM takes the leaf net of its own clock that is driven nearest to its clock pin, following
# buffers only so the polarity stays.
proc leaf_nets {net} {
    set leaves {}
    set driven 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$output getNet]]
                    set driven 1
                }
            }
        }
    }
    if {!$driven} {
        lappend leaves $net
    }
    return $leaves
}
foreach entry $sram_clocks {
    lassign $entry inst net_name
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf [leaf_nets [$block findNet $net_name]] {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        set best [$block findNet $net_name]
    }
    $pin connect $best
    puts [format "clock: %s on %s, driver %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# The wrapper's ICGx1 drives the 25 fF clock pin of its SRAM far over the slew limit, and the tree
# builder does not size a gate that it saw without loads.
foreach entry $sram_clocks {
    foreach iterm [[[[lindex $entry 0] findITerm clk] getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
            replace_cell [$driver getName] $sram_clock_gate
        }
    }
}

# RESET REMOVAL
# In shift the tester drives rst_n and cfg_rst_n straight into the reset synchronizers, whose clock
# comes through the tree, and their removal check is timed only in that mode. A short delay line in
# front of the clear pins covers it at every corner, out of the 889 ps that the assertion may take.
# The cells are kept from repair, which would otherwise take them out as needless buffers. Their
# nets get names of their own, because a netlist reader rejects a net and a cell of one name.
set clear_pins [dict create]
foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        set clear [$inst findITerm RESETN]
        dict lappend clear_pins [[$clear getNet] getName] $clear
    }
}
set line 0
dict for {net_name pins} $clear_pins {
    set net [$block findNet $net_name]
    set position [[[lindex $pins 0] getInst] getLocation]
    set stage 0
    foreach cell $reset_delay_cells {
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "reset_delay_${line}_$stage"]
        $delay setLocation {*}$position
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $net
        set net [odb::dbNet_create $block "reset_delay_net_${line}_$stage"]
        [$delay findITerm Y] connect $net
        incr stage
    }
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    foreach stage_number [lsearch -all $reset_delay_cells *] {
        [$block findInst "reset_delay_${line}_$stage_number"] setDoNotTouch 1
        [$block findNet "reset_delay_net_${line}_$stage_number"] setDoNotTouch 1
    }
    incr line
}
global_connect

# CLOCK GATE BALANCE
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_gates -placement

# Port delays follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
restrict_cells
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $results_dir/3_cts.skew.rpt
report_clock_latency -digits 1 >> $results_dir/3_cts.skew.rpt

# TIMING REPAIR
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# CHECKS
estimate_parasitics -placement
check_macros
check_supplies
check_constrained $results_dir/3_cts.unconstrained.rpt
report_stage 3_cts
save_stage 3_cts
