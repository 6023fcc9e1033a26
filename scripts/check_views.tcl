# VIEW SDC
# In sta rather than openroad: the delivered netlist and parasitics with the kit's Liberty,
# and one mode's delivered SDC, whose errors are caught so that the ports left without a
# delay are listed too.
if {$::env(CHECK_PART) eq "sdc"} {
  set views $::env(VIEWS_DIR)
  set design $::env(DESIGN_NAME)
  set mode $::env(VIEW_MODE)
  set work $::env(VIEWS_WORK)/sdc_$mode
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
  read_verilog $views/$design.v
  link_design $design
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $views/${design}_$corner.spef
  }

  set installation [expr {[file exists $::env(SIGNOFF_HOME)/sdc.tcl] ? "present" : "absent"}]
  puts "check_views: sdc $mode sign-off installation $installation"
  puts "check_views: sdc $mode read begins"
  if {[catch {read_sdc $views/${design}_$mode.sdc} message]} {
    puts "check_views: sdc $mode error [lindex [split $message "\n"] 0]"
  }
  puts "check_views: sdc $mode read ends"

  write_sdc -no_timestamp $work/as_read.sdc
  set channel [open $work/ports.txt w]
  foreach port [get_ports *] {
    puts $channel "[get_property $port direction] [get_full_name $port]"
  }
  close $channel
  exit
}

source $::env(SCRIPTS_DIR)/util.tcl
if {$::env(CHECK_PART) eq "timing"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# TERMINALS
# Every terminal's shapes in microns, and for a supply the straps on M8 and M9 as well
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open $::env(VIEWS_WORK)/terminals.txt w]
set die [$block getDieArea]
puts $channel "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
proc shape_line {kind name layer box} {
  set microns {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend microns [expr {$value / double($::units)}]
  }
  return "$kind $name [$layer getName] $microns"
}
foreach bterm [$block getBTerms] {
  puts $channel "terminal [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel [shape_line pin [$bterm getName] [$box getTechLayer] $box]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
        puts $channel [shape_line strap [$bterm getName] [$box getTechLayer] $box]
      }
    }
  }
}
close $channel
if {$::env(CHECK_PART) eq "abstract"} {
  puts "check_views: terminals written to $::env(VIEWS_WORK)/terminals.txt"
  exit
}

# FLAT TIMING
# The model's own SDC and parasitics. Each port's delay is set to 0 against the clock
# that the model relates it to, so that no crossing exception between clocks applies.
set work $::env(VIEWS_WORK)/flat_$corner
file delete -force $work
file mkdir $work
read_spef $views/${design}_$corner.spef
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}

set channel [open $::env(VIEWS_WORK)/related_$corner.txt]
set index 0
set listing [open $work/reports.txt w]
while {[gets $channel line] >= 0} {
  lassign $line direction port related
  set object [get_ports $port]
  if {$related eq "-"} {
    set clocks [all_clocks]
  } else {
    set clocks [get_clocks [dict get $clock_of_port $related]]
  }
  set add {}
  foreach clock $clocks {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock {*}$add $object
    } else {
      set_output_delay 0 -clock $clock {*}$add $object
    }
    set add -add_delay
  }

  # One report for each data edge at the port, as the model keeps rise and fall apart
  foreach edge {rise fall} {
    incr index
    if {$direction eq "input"} {
      report_checks -${edge}_from $object -to $clocks -path_delay min_max -group_path_count 1 \
        -endpoint_path_count 1 -format json > $work/$index.json
    } else {
      report_checks -from $clocks -${edge}_to $object -path_delay min_max -group_path_count 1 \
        -endpoint_path_count 1 -format json > $work/$index.json
    }
    puts $listing "$index $direction $port $related $edge"
  }
}
close $channel
close $listing
puts "check_views: flat timing at $corner written to $work"
