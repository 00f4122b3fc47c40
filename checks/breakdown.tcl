proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "error: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file exists $path]} {
    puts "error: $name $path does not exist"
    exit 1
  }
  return $path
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
read_def [need_file DEF]
set ::clock_tree_built 1
read_sdc [need_file SDC]
read_spef [need_file SPEF]
set_propagated_clock [all_clocks]

# ACTIVITY
set activity [need_file ACTIVITY]
read_saif -scope [setting SCOPE bsc_tb/dut] $activity

# Pins left at the default activity give a plausible but false power, as in the power reports.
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
  puts "error: $activity gives the activity of only [format %.1f $annotated_pct]% of the pins"
  exit 1
}

# GROUPS
package require json
sta::redirect_string_begin
report_power -format json -digits 8
set groups [json::json2dict [sta::redirect_string_end]]
set stream [open [need GROUP_TABLE] w]
puts $stream "# activity $activity"
puts $stream [format "# annotated_pins_pct %.2f" $annotated_pct]
puts $stream [join {group internal switching leakage total} "\t"]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  puts $stream [join [concat $group [lmap key {internal switching leakage total} {dict get $groups $group $key}]] "\t"]
}
close $stream

# MASTERS
# A master counts as sequential when its view has a register clock pin or an internal state pin,
# which takes in flops and clock gates alike.
set stream [open [need MASTER_TABLE] w]
set master_groups [dict create]
puts $stream [join {master area_um2 memory sequential outputs} "\t"]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set outputs [lmap mterm [$master getMTerms] {
      if {[$mterm getIoType] ni {OUTPUT INOUT} || [$mterm getSigType] in {POWER GROUND}} continue
      $mterm getName
    }]
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set memory 0
    set sequential 0
    if {$cell ne ""} {
      set memory [get_property $cell is_memory]
      foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port direction] eq "internal" || [get_property $port is_register_clock]} {
          set sequential 1
        }
      }
      dict set master_groups $name [expr {$memory ? "Macro" : $sequential ? "Sequential" : "Combinational"}]
    }
    puts $stream [join [list $name [format %.6f $area] $memory $sequential [join $outputs ,]] "\t"]
  }
}
close $stream

# INSTANCES
# The timer puts a cell into the clock group when every output pin is on the clock network, so a
# cell without outputs lands there too. Fill, tap and decap cells have no timing view and no power.
set scene [sta::cmd_scene]
set stream [open [need INSTANCE_TABLE] w]
puts $stream [join {instance master group internal switching leakage total} "\t"]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ ""} [get_full_name $inst]]
  set master [get_property $inst ref_name]
  if {![dict exists $master_groups $master]} {
    puts $stream [join [list $name $master none 0 0 0 0] "\t"]
    continue
  }
  set clock 1
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && ![sta::is_clock $pin]} {
      set clock 0
    }
  }
  $pins finish
  set group [dict get $master_groups $master]
  if {$clock && $group ne "Macro"} {
    set group Clock
  }
  puts $stream [join [concat $name $master $group [sta::instance_power $inst $scene]] "\t"]
}
close $stream
puts "per-instance power written to [need INSTANCE_TABLE]"
