source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set part $::env(VIEWS_PART)

# ABSTRACT
# Written ahead of extraction, which rewrites the wires in this session. The supply
# terminals hold only the M9 straps, so the M8 straps join them here. The abstract covers
# every occupied layer whole, and only M1 to M7 are kept as obstructions, leaving the
# supply straps free for the top's grid.
if {$part eq "parasitics" && $corner eq "slow"} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set section ""
  set keep 1
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
    if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} { set section ""; set keep 1 }
    if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
    }
    if {$keep} { lappend kept $line }
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same values. The
# database of this session is never written, because extraction rewrites its wires. The
# view SDC is written from these parasitics before the timing model reads it, so the model
# comes from a session of its own.
if {$part eq "parasitics"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${design}_$corner.spef
  exit
}
read_spef $views/${design}_$corner.spef

# TIMING MODEL
# The SDC leaves out the driving cell of the inputs, which would otherwise be counted
# into every arc from the clock ports.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# write_timing_model sets the SDC's derates aside and sizes each clock-to-output table
# on the output driver alone, without the net that it drives inside the block. Its model
# gives the arcs and the pins, and every value in it is measured again below from the
# derated flat timing, then written in by scripts/timing_model.py.
set work $::env(VIEWS_WORK)
write_timing_model -library_name ${design}_$corner $work/${design}_${corner}_raw.lib

# ARCS OF THE RAW MODEL
set channel [open $work/${design}_${corner}_raw.lib]
# The load index of each output follows its driver's Liberty, so outputs driven by other
# cells have other indexes, and the sweep below takes every load of every delay table.
set arcs {}
set loads {}
set table ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set related "" }
  if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} continue
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> kind] && $related ne ""} {
    dict lappend arcs $pin [list $related $kind]
  }
  if {[regexp {^\s*(\w+)\s*\(} $line -> group] && ![string match index_* $group] && $group ne "values"} {
    set table $group
  }
  if {$table in {cell_rise cell_fall rise_transition fall_transition} &&
      [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
    lappend loads {*}[split [string map {" " ""} $index] ,]
  }
}
close $channel
set loads [lsort -real -unique $loads]

set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] $clock
  }
}

# SETUP AND HOLD
# Each input is timed from the edge of its related clock at the pin, so that neither the
# port budget nor an exception between clocks enters the arc.
set measured [open $work/${design}_${corner}_measured.txt w]
set outputs {}
dict for {pin pin_arcs} $arcs {
  set port [get_ports $pin]
  if {[get_property $port direction] eq "output"} {
    dict set outputs $pin [lsort -unique [lmap arc $pin_arcs { lindex $arc 0 }]]
    continue
  }
  set add {}
  foreach related [lsort -unique [lmap arc $pin_arcs { lindex $arc 0 }]] {
    set clock [dict get $clock_of_port $related]
    set_input_delay 0 -clock $clock {*}$add $port
    set add -add_delay
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_from $port -to $clock -path_delay min_max \
                          -group_path_count 1 -endpoint_path_count 1] {
        set arrival [$path_end data_arrival_time]
        set latency [$path_end target_clk_delay]
        set margin [$path_end margin]
        if {[$path_end min_max] eq "max"} {
          set kind setup_rising
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set kind hold_rising
          set value [expr {$latency - $arrival + $margin}]
        }
        puts $measured "constraint $pin $related $kind $edge [expr {$value * 1e12}]"
      }
    }
  }
}

# CLOCK TO OUTPUT
# Swept over the load index of the raw model. The parasitics are read again at every load,
# because their reduced form keeps the port load that it was first built with.
dict for {pin related_ports} $outputs {
  set add {}
  foreach related $related_ports {
    set_output_delay 0 -clock [dict get $clock_of_port $related] {*}$add [get_ports $pin]
    set add -add_delay
  }
}
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $views/${design}_$corner.spef
  dict for {pin related_ports} $outputs {
    set port [get_ports $pin]
    foreach related $related_ports {
      foreach edge {rise fall} {
        foreach path_end [find_timing_paths -from [dict get $clock_of_port $related] -${edge}_to $port \
                            -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
          set side [$path_end min_max]
          set arrival [expr {[$path_end data_arrival_time] * 1e12}]
          puts $measured "delay $pin $related $side $edge $load $arrival [get_property $port slew_${side}_$edge]"
        }
      }
    }
  }
}
close $measured
