# ABC's choice computation (&dch in the speed script, dch in the area script) stops on an
# assertion in aigDup.c for this design's netlist. One &syn2 pass ahead of it restructures the
# AIG and avoids the fault, so the stock scripts run from copies with that pass inserted.
proc abc {args} {
  set index [lsearch -exact $args -script]
  if {$index < 0} {
    return [yosys abc {*}$args]
  }

  set stock_script [lindex $args [expr {$index + 1}]]
  set input [open $stock_script r]
  set lines [split [read $input] "\n"]
  close $input

  set patched {}
  set inserted 0
  foreach line $lines {
    set command [string trim $line]
    if {!$inserted && $command eq "&dch"} {
      lappend patched "&syn2"
      set inserted 1
    } elseif {!$inserted && $command eq "dch"} {
      lappend patched "&get -n" "&syn2" "&put"
      set inserted 1
    }
    lappend patched $line
  }
  if {!$inserted} {
    error "flow/synth.tcl: no dch step in $stock_script"
  }

  set script $::env(OBJECTS_DIR)/[file tail $stock_script]
  set output [open $script w]
  puts -nonewline $output [join $patched "\n"]
  close $output

  return [yosys abc {*}[lreplace $args [expr {$index + 1}] [expr {$index + 1}] $script]]
}

# ARRAYS TO FLOPS
# Register arrays are mapped to flops ahead of the coarse script. Left as memories, arrays
# read at fixed indices are widened by opt_mem_widen and their words renamed (acc[1][0]
# comes out as acc[0][21]), so the registers no longer carry the RTL's names.
proc synth {args} {
  if {"-flatten" in $args} {
    memory_collect
    memory_map

    # Bit 21 of the square-root mantissa is written as 1 in every branch but has no reset, so
    # opt_dff folds the flop into a constant on the strength of its undefined power-up value
    # and the RTL's register is left without a partner. A zero init value keeps the flop and
    # is removed again ahead of dfflibmap.
    setattr -set init 22'b0 w:rsqrt_mantissa
  }
  return [yosys synth {*}$args]
}

# FLOP NAMES
# Nets are split and every flop is named after its own bit before mapping, so that the
# netlist's registers can be paired with the RTL's by name.
proc dfflibmap {args} {
  setattr -unset init
  splitnets
  renames -wire t:*DFF*
  return [yosys dfflibmap {*}$args]
}

source $::env(SCRIPTS_DIR)/synth.tcl
