source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# ABSTRACT
# Written ahead of extraction, which rewrites the wires in this session. The supply
# terminals hold only the M9 straps, so the M8 straps join them here. The abstract covers
# every occupied layer whole, and only M1 to M7 are kept as obstructions, leaving the
# supply straps free for the top's grid.
if {$corner eq "slow"} {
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
# database of this session is never written, because extraction rewrites its wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# TIMING MODEL
# The SDC leaves out the driving cell of the inputs, which would otherwise be counted
# into every arc from the clock ports.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
