proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "error: $name is not set"
    exit 1
  }
  if {$name ne "REPORT" && ![file exists $::env($name)]} {
    puts "error: $name $::env($name) does not exist"
    exit 1
  }
  return $::env($name)
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set corner [setting CORNER TT]
set macros {fakeram_256x128 fakeram7_256x32}

# LIBRARIES
set libraries [glob -nocomplain $platform/lib/NLDM/*_{RVT,LVT,SLVT}_${corner}_nldm_2*.lib*]
if {[llength $libraries] == 0} {
  puts "error: no $corner Liberty in $platform/lib/NLDM"
  exit 1
}
foreach library [lsort $libraries] {
  read_liberty $library
}
# The SRAMs ship a typical view only.
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# DESIGN
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  read_def [need DEF]
} else {
  read_verilog [need NETLIST]
  link_design bsc
}
set ::clock_tree_built 1
read_sdc [need SDC]
read_spef [need SPEF]
set_propagated_clock [all_clocks]

# ACTIVITY
set activity [need ACTIVITY]
set scope [setting SCOPE bsc_tb/dut]
if {[string match *.saif $activity]} {
  read_saif -scope $scope $activity
} else {
  read_vcd -scope $scope $activity
}

# A wrong scope or a netlist that differs from the simulated one leaves pins at the
# default activity, which would give a plausible but false power.
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    if {$source eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
}
if {$annotated + $unannotated == 0} {
  puts "error: cannot read the activity annotation summary"
  exit 1
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "FIGURE annotated_pins_pct %.1f" $annotated_pct]
if {$annotated_pct < [setting MIN_ANNOTATED_PCT 95]} {
  puts "error: $scope in $activity gives the activity of only [format %.1f $annotated_pct]% of the pins"
  exit 1
}

# CONDITIONS
# The nominal voltage and temperature are taken from the plain-text views, since the others are
# compressed. Every view must agree.
set conditions {}
foreach library [concat $libraries [lmap macro $macros {file join $platform lib NLDM $macro.lib}]] {
  if {[string match *.gz $library]} {
    continue
  }
  set stream [open $library]
  set text [read $stream]
  close $stream
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]
      || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]} {
    puts "error: $library gives no nominal voltage or temperature"
    exit 1
  }
  lappend conditions [format "%.2f V, %.0f C" $voltage $temperature]
}
set conditions [lsort -unique $conditions]
if {[llength $conditions] != 1} {
  puts "error: the $corner views disagree on their conditions: $conditions"
  exit 1
}

# SRAM BUDGETS
set limits [setting LIMITS signoff/bsc.limits.toml]
set stream [open $limits]
set budgets [dict create]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)\s*$} $line -> macro budget]} {
    dict set budgets $macro $budget
  }
}
close $stream

# GROUPS
# The timer's groups are read as JSON. It writes instance names with escaped brackets, which JSON
# does not allow, so those escapes are dropped first.
package require json
proc power_json {args} {
  sta::redirect_string_begin
  report_power -format json -digits 6 {*}$args
  return [json::json2dict [string map {"\\\[" "\[" "\\\]" "\]"} [sta::redirect_string_end]]]
}
set groups [power_json]
set rows {}
foreach {label group} {"clock tree" Clock registers Sequential logic Combinational} {
  lappend rows $label [dict get $groups $group]
}
set standard {}
foreach key {internal switching leakage total} {
  dict set standard $key [expr {[dict get $groups Sequential $key] + [dict get $groups Combinational $key]
    + [dict get $groups Clock $key]}]
}
lappend rows "standard cells" $standard "SRAMs, estimate" [dict get $groups Macro] block [dict get $groups Total]

# REPORT
set report [need REPORT]
set run [setting RUN [file rootname [file tail $activity]]]
set stream [open $report w]
puts $stream "Power of [[ord::get_db_block] getName] in the $run run"
puts $stream "Corner $corner, [lindex $conditions 0], routed layout with extracted parasitics"
puts $stream [format "Activity from %s, %.1f%% of pins annotated" $activity $annotated_pct]
puts $stream ""
puts $stream [format "%-20s %10s %10s %10s %11s" Group Internal Switching Leakage "Total (mW)"]
puts $stream [string repeat - 65]
foreach {label figures} $rows {
  puts $stream [format "%-20s %10.4f %10.4f %10.4f %11.4f" $label {*}[lmap key {internal switching leakage total} {
    expr {1000 * [dict get $figures $key]}
  }]]
}
puts $stream [string repeat - 65]
puts $stream ""
puts $stream [format "%-44s %-16s %11s %12s" "SRAM, estimate" Master "Total (mW)" "Budget (mW)"]
puts $stream [string repeat - 86]
foreach macro $macros {
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $macro" *]
  if {[llength $instances] == 0} {
    continue
  }
  if {![dict exists $budgets $macro]} {
    puts "error: $limits gives no power budget for $macro"
    exit 1
  }
  foreach figures [power_json -instances $instances] {
    puts $stream [format "%-44s %-16s %11.4f %12.1f" [dict get $figures name] $macro \
      [expr {1000 * [dict get $figures total]}] [dict get $budgets $macro]]
  }
}
puts $stream [string repeat - 86]
puts $stream "The SRAM figures are estimates, because the kit gives the SRAMs a typical Liberty view only."
puts $stream ""
puts $stream "Detail"
close $stream

report_power -digits 4 >> $report
foreach macro $macros {
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $macro" *]
  if {[llength $instances] == 0} {
    continue
  }
  set stream [open $report a]
  puts $stream "Instances of $macro"
  close $stream
  report_power -digits 4 -instances $instances >> $report
}
puts "power report written to $report"
