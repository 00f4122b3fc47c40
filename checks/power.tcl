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

# REPORT
set report [need REPORT]
report_power -digits 4 > $report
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
