source flow/settings.tcl
source flow/helpers.tcl

# DESIGN
# Release 1.1's finished layout, timed at the slow corner with wires estimated from placement, so that
# the options below are compared on the same footing.
set base_dir $::env(BASE_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_libraries {slow}
read_db $base_dir/6_finish.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_parasitics
set block [ord::get_db_block]
set edits {}
set new_nets {}
set taken [dict create]

# QUERIES
proc inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc sequential {inst} {
    regexp {^(DFF|SDF|ICG|fakeram)} [[$inst getMaster] getName]
}

# Sequential cells that a net reaches through logic.
proc endpoints {net} {
    set found {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[sequential $inst]} {
                lappend found [$inst getName]/[[$iterm getMTerm] getName]
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
        }
    }
    lsort -unique $found
}

# SPARES
# A spare is free while every input is still on its cluster's tie net.
proc free_spares {kind} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_*_$kind [$inst getName]]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]])} {
                set free 0
            }
        }
        if {$free} {
            lappend spares $inst
        }
    }
    return $spares
}

# The spare nearest a point, or with the least sum of distances to the nearest pin of each of some
# nets, so that the wires that those nets gain stay short.
proc take_spare {kind point {nets {}}} {
    lassign $point x y
    set best NULL
    set best_distance 0
    foreach inst [free_spares $kind] {
        if {[dict exists $::taken [$inst getName]]} continue
        lassign [center $inst] sx sy
        if {[llength $nets]} {
            set distance [tcl::mathop::+ {*}[lmap net $nets {nearest_pin_distance $net [list $sx $sy]}]]
        } else {
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        }
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no free spare $kind"
    }
    $best setDoNotTouch 0
    dict set ::taken [$best getName] 1
    lappend ::spares_used [list [$best getName] $kind [center $best] $point $best_distance]
    return $best
}

# EDITS
# Each connection is one database command, and each is also written to the edit list, from which
# the wires are edited.
proc new_net {name} {
    lappend ::new_nets $name
    lappend ::edits "net $name"
    odb::dbNet_create [ord::get_db_block] $name
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::edits "move [$inst getName]/$pin $old_name [$net getName]"
}

# Every input of a used spare leaves its tie net, and its output takes a new net.
proc use_spare {kind point inputs output} {
    wire_spare [take_spare $kind $point] $inputs $output
}

proc wire_spare {spare inputs output} {
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $inputs [[$iterm getMTerm] getName]]} {
            error "no net for [$spare getName]/[[$iterm getMTerm] getName]"
        }
    }
    dict for {pin net} $inputs {
        move_pin $spare $pin $net
    }
    set net [new_net $output]
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            move_pin $spare [[$iterm getMTerm] getName] $net
        }
    }
    return $net
}

proc port_slacks {} {
    set slacks {}
    foreach port $::recovered_ports {
        set path [find_timing_paths -to [get_ports $port] -path_delay max]
        lappend slacks [format %.1f [get_property $path slack]]
    }
    return $slacks
}

# REGISTER BLOCK
# The counters' clear is written as do_write & address. Each lane's count logic is held to zero by
# one net, the keep net, that the next-state gates of bits 0 and 1 and of nearly every other bit take.
# Bits 0 and 1 then gain the events of the cycle in which the count is read.
set lanes 4
for {set lane 0} {$lane < $lanes} {incr lane} {
    set uses [dict create]
    for {set bit 0} {$bit < 16} {incr bit} {
        set flop [inst "u_regs.g_sat\[$lane\].count\[$bit\]\$_SDFF_PP0_"]
        foreach net [lsort -unique [lmap net [inputs [driver [pin_net $flop D]]] {$net getName}]] {
            if {$bit < 2 || [dict exists $uses $net]} {
                dict incr uses $net
            }
        }
    }
    set keep_name ""
    dict for {name count} $uses {
        if {$count >= 12 && ($keep_name eq "" || $count > [dict get $uses $keep_name])} {
            set keep_name $name
        }
    }
    if {$keep_name eq ""} {
        error "lane $lane: no net holds most count bits"
    }
    set keep($lane) [$block findNet $keep_name]
    set events($lane) [list [pin_net [inst "u_regs.sat_events\[[expr {2 * $lane}]\]\$_SDFF_PP0_"] QN] \
        [pin_net [inst "u_regs.sat_events\[[expr {2 * $lane + 1}]\]\$_SDFF_PP0_"] QN]]
    puts "lane $lane: keep $keep_name on [dict get $uses $keep_name] bits, events [lmap net $events($lane) {$net getName}]"
}

# The write strobe enters the clear logic of every lane through one pin fed from hold_write's
# inverted output. Fed from the true value instead, that logic clears on a read.
set hold_write_n [pin_net [inst "u_regs.hold_write\$_DFF_P_"] QN]
set strobe_pins {}
foreach iterm [$hold_write_n getITerms] {
    if {![$iterm isInputSignal] || [sequential [$iterm getInst]]} continue
    set reached [endpoints [pin_net [$iterm getInst] [lindex [lmap output [[$iterm getInst] getITerms] {expr {[$output isOutputSignal] ? [[$output getMTerm] getName] : [continue]}}] 0]]]
    set counters [lsearch -all -inline -regexp $reached {^u_regs\.g_sat\\?\[}]
    if {[llength $counters] && [llength $counters] == [llength $reached]} {
        lappend strobe_pins $iterm
    }
}
if {[llength $strobe_pins] != 1} {
    error "found [llength $strobe_pins] strobe pins that reach only the counters"
}
set strobe_pin [lindex $strobe_pins 0]
set strobe_gate [$strobe_pin getInst]
puts "strobe: [$strobe_gate getName]/[[$strobe_pin getMTerm] getName] on [$hold_write_n getName]"

# CORE RESET
# Release 1.1 hung its new loads on the core reset's bypass net, far from its root. Each option below
# takes them off that net with the wire that serves them.
set recovered_ports {egr_valid ing_smp_ready ing_sec_ready}
set bypass [pin_net [inst u_core_reset.u_bypass] Y]
set base_cells [dict create]
set stream [open $base_dir/eco_base_cells.txt]
foreach line [split [string trim [read $stream]] \n] {
    dict set base_cells [lindex $line 0] 1
}
close $stream
set moved_loads {}
foreach iterm [$bypass getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $base_cells [[$iterm getInst] getName]]} {
        lappend moved_loads $iterm
    }
}
puts "core reset: [llength $moved_loads] loads of release 1.1 on [$bypass getName]"

set stream [open $results_dir/metal_cut_pins.txt w]
foreach iterm [$bypass getITerms] {
    set box [$iterm getBBox]
    puts $stream "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
set cut_output [exec python3 flow/metal_wires.py cut $base_dir/6_final.def [$bypass getName] \
    $results_dir/metal_cut_pins.txt {*}[lmap iterm $moved_loads {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}] \
    --tech-lef $tech_lef]
puts $cut_output
regexp {cut (\d+) (\d+)} $cut_output -> root_x root_y

# Nets that a net reaches through inverters and buffers, true (0) or inverted (1)
proc buffered_nets {net inverted wanted depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(INV|BUF|HB)} $master]} continue
        set output [pin_net $inst Y]
        set next [expr {[string match INV* $master] ? !$inverted : $inverted}]
        if {$next == $wanted} {
            lappend found $output
        }
        if {$depth > 1} {
            lappend found {*}[buffered_nets $output $next $wanted [expr {$depth - 1}]]
        }
    }
    return $found
}

proc nearest_pin_distance {net point} {
    lassign $point x y
    set best -1
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

set load_point [mean_point [lmap iterm $moved_loads {$iterm getInst}]]
set candidates [lsort -command {apply {{a b} {
    expr {[nearest_pin_distance $a $::load_point] < [nearest_pin_distance $b $::load_point] ? -1 : 1}
}}} [lsort -unique [buffered_nets $bypass 0 0 4]]]

# TIMER TRIAL
# The port paths with each option, the worst slack of the whole design and the least slack of the
# moved loads. The options: every load behind the spare buffer nearest the stub's root, the same with
# the loads of least slack behind a second buffer of their own there, or every load on one of the two
# nearest existing nets of the reset's polarity.
proc trial {name targets} {
    foreach iterm $::moved_loads target $targets {
        $iterm disconnect
        $iterm connect $target
    }
    estimate_parasitics -placement
    set result [list $name [port_slacks] [format %.1f [sta::worst_slack -max]] [format %.1f [sta::worst_slack -min]] \
        [format %.1f [load_slack]]]
    foreach iterm $::moved_loads {
        $iterm disconnect
        $iterm connect $::bypass
    }
    return $result
}

proc load_slack {} {
    tcl::mathfunc::min {*}[lmap iterm $::moved_loads {get_property [sta::find_pin [pin_name $iterm]] slack_max}]
}

# The loads within 100 ps of the least slack on the bypass net lead to the counters' reset. Behind the
# buffer that drives the whole stub they see its slow edge, so the second buffer serves them alone.
estimate_parasitics -placement
set least [load_slack]
set first_loads {}
foreach iterm $moved_loads {
    if {[get_property [sta::find_pin [pin_name $iterm]] slack_max] < $least + 100.0} {
        lappend first_loads $iterm
    }
}
puts "core reset: loads of least slack [lmap iterm $first_loads {pin_name $iterm}]"
set results [list [list "release 1.1" [port_slacks] [format %.1f [sta::worst_slack -max]] [format %.1f [sta::worst_slack -min]] \
    [format %.1f $least]]]

set trial_nets {}
set buffers {}
foreach name {metal_reset_trial metal_reset_trial_first} {
    set buffer [take_spare buf [list $root_x $root_y]]
    set net [odb::dbNet_create $block $name]
    dict set buffer_ties [$buffer getName] [pin_net $buffer A]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $bypass
    [$buffer findITerm Y] connect $net
    lappend buffers $buffer
    lappend trial_nets $net
}
lassign $trial_nets trial_net trial_first
lappend results [trial "spare buffer [[lindex $buffers 0] getName]" [lmap iterm $moved_loads {set trial_net}]]
lappend results [trial "spare buffers [lmap buffer $buffers {$buffer getName}]" \
    [lmap iterm $moved_loads {expr {$iterm in $first_loads ? $trial_first : $trial_net}}]]
foreach net [lrange $candidates 0 1] {
    lappend results [trial "existing net [$net getName]" [lmap iterm $moved_loads {set net}]]
}
foreach result $results {
    lassign $result name ports setup hold loads
    puts [format "reset option: %-48s ports %s  worst setup %s ps, hold %s ps, moved loads %s ps" $name $ports $setup $hold $loads]
}
foreach buffer $buffers net $trial_nets {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [dict get $buffer_ties [$buffer getName]]
    [$buffer findITerm Y] disconnect
    odb::dbNet_destroy $net
    $buffer setDoNotTouch 1
}
set ::spares_used {}
set ::taken [dict create]

# The option with the best of the three ports' least slack is taken. Within 1 ps of it, the one that
# leaves the moved loads the most slack is taken.
set best ""
foreach result [lrange $results 1 end] {
    set least [tcl::mathfunc::min {*}[lindex $result 1]]
    if {$best eq "" || $least > $best_slack + 1.0
        || ($least > $best_slack - 1.0 && [lindex $result 4] > [lindex $best 4])} {
        set best $result
        set best_slack $least
    }
}
file delete $results_dir/metal_1_edit.ports.rpt
foreach port $recovered_ports {
    report_checks -to [get_ports $port] -path_delay max -fields {slew cap fanout} -digits 1 >> $results_dir/metal_1_edit.ports.rpt
}
puts "reset option taken: [lindex $best 0]"
if {[info exists ::env(METAL_RESET)]} {
    switch $::env(METAL_RESET) {
        none { set best [list none] }
        buffer { set best [lindex $results 1] }
        existing { set best [lindex $results end] }
    }
    puts "reset option forced: [lindex $best 0]"
}

# RESET EDIT
# With two buffers the whole stub leaves the bypass net first, and then the loads of least slack
# leave the stub with the part of its wire that serves only them.
set loads [join [lmap iterm $moved_loads {pin_name $iterm}]]
set reset_nets {}
if {[lindex $best 0] eq "none"} {
    set reset $bypass
} elseif {[string match "spare buffer*" [lindex $best 0]]} {
    set reset [new_net metal_core_reset]
    lappend edits "split [$bypass getName] metal_core_reset $loads"
    foreach iterm $moved_loads {
        $iterm disconnect
        $iterm connect $reset
    }
    set buffer [take_spare buf [list $root_x $root_y]]
    move_pin $buffer A $bypass
    move_pin $buffer Y $reset
    if {[string match "spare buffers*" [lindex $best 0]]} {
        set reset_first [new_net metal_core_reset_first]
        lappend edits "split metal_core_reset metal_core_reset_first [join [lmap iterm $first_loads {pin_name $iterm}]]"
        foreach iterm $first_loads {
            $iterm disconnect
            $iterm connect $reset_first
        }
        set buffer [take_spare buf [list $root_x $root_y]]
        move_pin $buffer A $bypass
        move_pin $buffer Y $reset_first
        lappend reset_nets $reset_first
    }
} else {
    set reset [$block findNet [lindex [lindex $best 0] end]]
    lappend edits "split [$bypass getName] [$reset getName] $loads"
    foreach iterm $moved_loads {
        $iterm disconnect
        $iterm connect $reset
    }
}
lappend reset_nets $reset

# READ STROBE
set hold_write [use_spare inv [center $strobe_gate] [dict create A $hold_write_n] metal_hold_write]
move_pin $strobe_gate [[$strobe_pin getMTerm] getName] $hold_write

# COUNT LOGIC
# A read loads bits 0 and 1 through their flops' scan inputs. The scan enable becomes scan_en or the
# read with the reset released, and while scan_en is low the scan input takes the sum or the carry of
# the cycle's two events. The next-state gates of every bit stay as release 1.1 has them, with the keep
# net low on a read, so that the longest paths of the counters gain no gate.
set inverted_resets [lsort -unique [buffered_nets $bypass 0 1 5]]
set true_resets [lsort -unique [concat $reset_nets [buffered_nets $bypass 0 0 5]]]
estimate_parasitics -placement

proc nearest_net {nets point} {
    set ::point $point
    lindex [lsort -command {apply {{a b} {
        expr {[nearest_pin_distance $a $::point] < [nearest_pin_distance $b $::point] ? -1 : 1}
    }}} $nets] 0
}

proc net_slack {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [sta::find_pin [pin_name $iterm]] slack_max]
        }
    }
    error "[$net getName] has no driver"
}

# A 2:1 multiplexer: the nearest AO22, or an AOI22 with the inverter of its cluster.
proc use_mux {point inputs output} {
    lassign $point x y
    set best {}
    set best_distance 0
    foreach kind {mux2 aoi22} {
        foreach inst [free_spares $kind] {
            if {[dict exists $::taken [$inst getName]]} continue
            set cells [list $inst]
            if {$kind eq "aoi22"} {
                set inverter [[ord::get_db_block] findInst [regsub "aoi22\$" [$inst getName] inv]]
                if {$inverter eq "NULL" || [dict exists $::taken [$inverter getName]] || $inverter ni [free_spares inv]} continue
                lappend cells $inverter
            }
            lassign [center $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {![llength $best] || $distance < $best_distance} {
                set best $cells
                set best_distance $distance
            }
        }
    }
    if {![llength $best]} {
        error "no free spare for a multiplexer"
    }
    foreach inst $best {
        $inst setDoNotTouch 0
        dict set ::taken [$inst getName] 1
        lappend ::spares_used [list [$inst getName] [lindex [split [$inst getName] _] end] [center $inst] $point $best_distance]
    }
    lassign $best gate inverter
    if {$inverter eq ""} {
        return [wire_spare $gate $inputs $output]
    }
    return [wire_spare $inverter [dict create A [wire_spare $gate $inputs ${output}_n]] $output]
}

for {set lane 0} {$lane < $lanes} {incr lane} {
    set bits($lane) [list [inst "u_regs.g_sat\[$lane\].count\[0\]\$_SDFF_PP0_"] [inst "u_regs.g_sat\[$lane\].count\[1\]\$_SDFF_PP0_"]]
}

# Scan enable
# In operation scan_en is timed like any input, and its tree ends at the scan enables late in the
# cycle. The new gates take it from the nets of the tree within five stages of the port nearest the
# counters, both true and inverted. A net driven by a cell of drive 1 or 2 is passed over, because
# new loads there slow the scan enables of the configuration registers behind it, a path that the
# hand-off timing model does not show.
proc strong_nets {nets} {
    lmap net $nets {
        set weak 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {x(1|2)(f|p|_)} [[[$iterm getInst] getMaster] getName]]} {
                set weak 1
            }
        }
        if {$weak} continue
        set net
    }
}
set scan_port [$block findNet scan_en]
set lane_point [mean_point [concat {*}[lmap lane [array names bits] {set bits($lane)}]]]
set shift [nearest_net [strong_nets [lsort -unique [buffered_nets $scan_port 0 0 5]]] $lane_point]
set shift_n [nearest_net [strong_nets [lsort -unique [buffered_nets $scan_port 0 1 5]]] $lane_point]
puts "scan enable: [$shift getName] and [$shift_n getName] inverted"

# Event taps
# The event registers and the counters' own bits start the counters' longest paths, and the nearest
# spares lie about 10 um from them, so every wire that such a net gains costs that path. An event is
# read from a buffer that already hangs on it where one does, and otherwise directly, by gates taken
# nearest the adder that the events feed, where their wires run towards the spares. The lane whose
# adder lies nearest a spare takes its spares first. A lane that reads
# both events directly takes the carry as NOR2 and the sum as AOI22 of the carry and both events, so
# that the two gates share one cluster and each event gains one wire.
proc event_copy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(HB|BUF)} [[[$iterm getInst] getMaster] getName]]} {
            return [pin_net [$iterm getInst] Y]
        }
    }
    return $net
}

set order {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set copies($lane) [lmap net $events($lane) {event_copy $net}]
    set direct($lane) [lmap net $events($lane) copy $copies($lane) {expr {$net eq $copy ? $net : [continue]}}]
    set cost 1000000000
    foreach iterm [[lindex $events($lane) 0] getITerms] {
        if {[string match FA* [[[$iterm getInst] getMaster] getName]]} {
            set adder($lane) [center [$iterm getInst]]
        }
    }
    if {[llength $direct($lane)]} {
        lassign $adder($lane) x y
        set cost [tcl::mathfunc::min {*}[lmap inst [free_spares xor2] {
            lassign [center $inst] sx sy
            expr {abs($sx - $x) + abs($sy - $y)}}]]
    }
    lappend order [list $lane $cost]
}
# The gates that read an event directly are taken first, and then those that read only copies.
foreach pass {direct copies} {
    foreach entry [lsort -integer -index 1 $order] {
        set lane [lindex $entry 0]
        set lane_point [mean_point $bits($lane)]
        lassign $copies($lane) first second
        if {$first eq [lindex $events($lane) 0]} {
            lassign [list $second $first] first second
        }
        set count [llength $direct($lane)]
        if {$pass eq "direct" && $count == 2} {
            set gate [take_spare nor2 $adder($lane)]
            set carry($lane) [wire_spare $gate [dict create A $first B $second] metal_sat${lane}_both]
            set gate [take_spare aoi22 $adder($lane)]
            set inputs [dict create A1 $carry($lane) A2 $carry($lane) B1 $first B2 $second]
            set sum($lane) [wire_spare $gate $inputs metal_sat${lane}_sum]
        } elseif {$count < 2 && ($pass eq "direct") == ($count == 1)} {
            set gate [take_spare xor2 [expr {$count ? $adder($lane) : $lane_point}]]
            set sum($lane) [wire_spare $gate [dict create A $first B $second] metal_sat${lane}_sum]
        }
        if {$pass eq "copies" && $count < 2} {
            set gate [take_spare nor2 $lane_point]
            set carry($lane) [wire_spare $gate [dict create A $first B $sum($lane)] metal_sat${lane}_both]
            puts "events: lane $lane reads [lmap net $copies($lane) {$net getName}], $count directly"
        }
    }
}

# Where a lane reads both events directly, the gates that take them as a pair, the count clock
# gate's enable among them, take instead the absence of both from a NOR2 of the sum and the carry.
# The event nets then lose those loads and the wire that leads to them, which pays for the taps. The
# enable's latest input is the keep net, which arrives well after the new NOR2. A lane that reads
# one event directly keeps its pairs, since its sum comes later from a hold buffer's copy.
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {[llength $direct($lane)] < 2} continue
    lassign $events($lane) first second
    set pairs {}
    foreach iterm [$first getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [sequential $inst] || [regexp {^(FA|HB|BUF)} [[$inst getMaster] getName]]
            || [dict exists $::taken [$inst getName]]} continue
        if {$second in [inputs $inst]} {
            lappend pairs $inst
        }
    }
    if {![llength $pairs]} continue
    set gate [take_spare nor2 [mean_point $pairs]]
    set none [wire_spare $gate [dict create A $sum($lane) B $carry($lane)] metal_sat${lane}_none]
    foreach inst $pairs {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] in [list $first $second]} {
                move_pin $inst [[$iterm getMTerm] getName] $none
            }
        }
    }
    puts "events: lane $lane gives [llength $pairs] gates the absence of both events"
}

# The adder's carry input has the least capacitance and the fastest arc to the carry, so where a lane
# reads both events directly it takes the event of less slack, and the net that it held moves to
# that event's pin. The adder's three inputs are alike in function.
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {[llength $direct($lane)] < 2} continue
    set adder_cell ""
    foreach iterm [[lindex $events($lane) 0] getITerms] {
        if {[string match FA* [[[$iterm getInst] getMaster] getName]]} {
            set adder_cell [$iterm getInst]
        }
    }
    set carry_in [pin_net $adder_cell CI]
    if {$carry_in in $events($lane)} continue
    set worst [lindex [lsort -command {apply {{a b} {
        expr {[net_slack $a] < [net_slack $b] ? -1 : 1}
    }}} $events($lane)] 0]
    foreach iterm [$adder_cell getITerms] {
        if {[$iterm getNet] eq $worst} {
            set pin [[$iterm getMTerm] getName]
        }
    }
    move_pin $adder_cell CI $worst
    move_pin $adder_cell $pin $carry_in
    puts "events: lane $lane moves [$worst getName] to [$adder_cell getName]/CI and [$carry_in getName] to $pin"
}

# Scan inputs
# The scan input of a counter bit is often another bit's output, so the least slack takes the
# nearest multiplexer.
set scan_bits {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach flop $bits($lane) added [list $sum($lane) $carry($lane)] bit {0 1} {
        lappend scan_bits [list $flop $added $lane $bit [net_slack [pin_net $flop SI]]]
    }
}
foreach entry [lsort -real -index 4 $scan_bits] {
    lassign $entry flop added lane bit
    set inputs [dict create A1 $shift A2 [pin_net $flop SI] B1 $shift_n B2 $added]
    move_pin $flop SI [use_mux [center $flop] $inputs metal_sat${lane}_scan$bit]
}

# Read select
# Where an inverter drives the keep net, its input, the inverse of keep, is earlier than keep by that
# heavily loaded inverter, so the read is taken from it.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_point [mean_point $bits($lane)]
    set keep_driver [driver $keep($lane)]
    if {[string match INV* [[$keep_driver getMaster] getName]]} {
        set reset_high [nearest_net $true_resets [center $keep_driver]]
        set take_n [use_spare nand2 [center $keep_driver] [dict create A [pin_net $keep_driver A] B $reset_high] metal_sat${lane}_take_n]
        set select [use_spare nand2 $lane_point [dict create A $take_n B $shift_n] metal_sat${lane}_select]
    } else {
        set gate [take_spare oai22 $lane_point [list $keep($lane)]]
        set reset_low [nearest_net $inverted_resets [center $gate]]
        set select [wire_spare $gate [dict create A1 $shift_n A2 $shift_n B1 $keep($lane) B2 $reset_low] metal_sat${lane}_select]
    }
    foreach flop $bits($lane) {
        move_pin $flop SE $select
    }
}

# RECORD
set stream [open $results_dir/metal_edits.txt w]
puts $stream [join $edits \n]
close $stream
set edited [dict create]
foreach edit $edits {
    foreach word [lrange $edit 1 end] {
        if {[$block findNet $word] ne "NULL"} {
            dict set edited $word 1
        }
    }
}
set stream [open $results_dir/metal_pins.txt w]
foreach name [dict keys $edited] {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        puts $stream "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $stream
set stream [open $results_dir/metal_spares.txt w]
set units [$block getDbUnitsPerMicron]
foreach entry $spares_used {
    lassign $entry name kind place point distance
    puts $stream [format "used %s %s %.2f %.2f %.2f" $name $kind [expr {[lindex $place 0] / double($units)}] \
        [expr {[lindex $place 1] / double($units)}] [expr {$distance / double($units)}]]
}
foreach kind {inv buf nand2 nor2 aoi22 oai22 xor2 mux2 flop} {
    puts $stream "left $kind [llength [free_spares $kind]]"
}
close $stream
puts "edits: [llength $edits], nets edited [dict size $edited], spares used [llength $spares_used]"
write_verilog $results_dir/metal_1_edit.v

estimate_parasitics -placement
puts "after the edit: ports [port_slacks], worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results_dir/metal_1_edit.rpt

# ROUTING ORDER
# The edited nets with under 10 ps of setup slack here are routed first in the scratch session, so
# that they take the short ways and the other new pieces, tie nets mostly, give way around them.
# The other data nets on their worst paths are guarded there: new pieces keep a track away from them,
# because a new neighbour's coupling costs those paths a few ps.
set first {}
foreach name [lsort [dict keys $edited]] {
    if {![catch {net_slack [$block findNet $name]} slack] && $slack ne "INF" && $slack < 10.0} {
        lappend first $name
        puts "routed first: $name, slack [format %.1f $slack] ps"
    }
}
set guarded [dict create]
foreach name $first {
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach end [find_timing_paths -through [sta::find_pin [pin_name $iterm]] -path_delay max] {
            foreach point [[$end path] pins] {
                set net [$block findNet [get_full_name [get_nets -quiet -of_objects $point]]]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $edited [$net getName]]} {
                    dict set guarded [$net getName] 1
                }
            }
        }
    }
}
puts "guarded in the route: [lsort [dict keys $guarded]]"
set stream [open $results_dir/metal_first_nets.txt w]
puts $stream [join $first \n]
close $stream
set stream [open $results_dir/metal_guarded_nets.txt w]
puts $stream [join [lsort [dict keys $guarded]] \n]
close $stream
