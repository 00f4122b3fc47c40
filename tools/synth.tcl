# SETTINGS
array set setting {
    lanes ""
    threads 8
    files rtl/files.f
    sdc constraints/bsc_func.sdc
    out build/synth
    dont_use ""
}
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> name value] || ![info exists setting($name)]} {
        error "unknown setting '$word', expected one of: [array names setting]"
    }
    set setting($name) $value
}
set out $setting(out)
file mkdir $out
set_thread_count $setting(threads)

# LIBRARIES
# LVT is read first, so it gives the flip-flops and sets the units.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty -cache $out/liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $library_dir/fakeram_256x128.lib $library_dir/fakeram7_256x32.lib

# CELL CHOICE
# The fractional drives are barred as in the platform and the layout flow, so that synthesis and
# timing repair draw on the same cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# Scan flops are swapped in after the floorplan, so synthesis maps to their plain twins only. DFFHQx4
# has no scan twin, and the flops all come from LVT.
set_dont_use {SDF* DFFHQx4_* DFFL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
if {$setting(dont_use) ne ""} {
    set_dont_use [split $setting(dont_use) ,]
}

# REGISTERS
# Registers keep their names and stored polarity, so equivalence and sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n cfg_rst_n}

# DESIGN
set file_list [open $setting(files)]
set sources {}
foreach line [split [read $file_list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line] && ![string match //* $line]} {
        lappend sources $line
    }
}
close $file_list
if {$setting(lanes) ne ""} {
    read_rtl -top bsc -parameter LANES=$setting(lanes) {*}$sources
} else {
    read_rtl -top bsc {*}$sources
}
read_sdc -read_dir /opt/signoff $setting(sdc)

# Port budgets count from the mean clock arrival at the registers, so the clock tree adds nothing
# at the ports. Without this the tree's estimated depth is taken off every output budget.
set_layout_estimate -figures {latency 0}

# An always-enabled clock gate would otherwise be swept. Registers are skipped, because they
# have no cell to name yet.
foreach cell [all_registers -cells] {
    set register($cell) 1
}
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {![info exists register($cell)] && [string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -effort high -stages $out/stages
write_netlist $out/bsc.v
write_reference -findings $out/reference.findings $out/reference.v

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks > $out/worst_path.txt
report_cell_usage -flat > $out/cell_usage.txt
write_register_record -flat $out/registers.tsv

# Logic cells leave out buffers and ties. Sign-off also leaves out inverters, which the QN-only
# flops need in large numbers, so both counts are written.
array set count {cells 0 logic 0 logic_without_inverters 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 slvt 0 macros 0}
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
        incr count(macros)
        continue
    }
    incr count(cells)
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_SL $master]} {
        incr count(slvt)
    }
    if {[regexp {^(BUF|HB)} $master]} {
        incr count(buffers)
    } elseif {[string match TIE* $master]} {
        incr count(ties)
    } elseif {[regexp {^(INV|CKINV)} $master]} {
        incr count(inverters)
        incr count(logic)
    } else {
        incr count(logic_without_inverters)
        incr count(logic)
    }
    if {[string match DFF* $master]} {
        incr count(flops)
    } elseif {[string match ICG* $master]} {
        incr count(clock_gates)
    }
}
set summary [open $out/summary.txt w]
puts $summary "lanes $setting(lanes)"
foreach name {cells logic logic_without_inverters flops clock_gates buffers inverters ties macros} {
    puts $summary "$name $count($name)"
}
puts $summary [format "slvt_percent %.1f" [expr {100.0 * $count(slvt) / max(1, $count(cells))}]]
puts $summary [format "cell_area_um2 %.1f" $area]
close $summary
set summary [open $out/summary.txt]
puts [read -nonewline $summary]
close $summary
