source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_SDC_DB)

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set inlined $::env(VIEWS_WORK)/${design}_${mode}_inlined.sdc

# PARASITICS
# The ones that the views deliver, at every corner that sign-off times
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $views/${design}_$corner.spef
}

# MODE AS SIGN-OFF READS IT
# With the tree flag set, at_mean_arrival propagates every clock before it measures one.
set ::clock_tree_built 1
read_sdc $inlined

# REFERENCE PINS
set mean_tolerance_ps 1.0
# Asked again once the whole mode is read. A clock whose pick moved while the file was read
# would give ports of one clock different references, which the written file cannot repeat.
set definitions {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4} {
    error "view_sdc: clock $name has no propagated tree to pick a register from"
  }
  set pin [lindex $words 3]
  set label [get_full_name $pin]
  foreach key [array names ::clock_arrival::chosen "$name,*"] {
    if {$key ne "$name,$label"} {
      error "view_sdc: the pick of $name moved from [string range $key [string length $name,] end] to $label"
    }
  }

  # One pin serves both corners, where sign-off picks at each corner in a session of its own, so
  # the pin must sit at the mean arrival of every corner.
  set means [lindex [::clock_arrival::measure $name] 2]
  set arrivals {}
  dict for {corner seconds} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name] {
    set offset [expr {($seconds - [dict get $means $corner]) * 1e12}]
    if {abs($offset) > $mean_tolerance_ps} {
      error "view_sdc: $name reference $label is [format %.2f $offset] ps from the mean arrival at $corner"
    }
    lappend arrivals [format "%.1f ps at %s, %+.2f ps from the mean" [expr {$seconds * 1e12}] $corner $offset]
  }
  lappend definitions "# $name: [join $arrivals {, }]"
  lappend definitions "set mean_arrival($name) \[list -clock $name -reference_pin \[get_pins {$label}\]\]"
  puts "view_sdc: $mode $name -reference_pin $label, [join $arrivals {, }]"
}

# VIEW SDC
set channel [open $inlined]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set written {}
set replaced 0
foreach line $lines {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    lappend written "# REGISTERS AT THE MEAN CLOCK ARRIVAL"
    lappend written "# Every port budget counts from the propagated clock at the register that sign-off"
    lappend written "# measured nearest the mean arrival of its clock; its arrival at each corner is given."
    lappend written "set_propagated_clock \[all_clocks\]"
    lappend written {*}$definitions
    incr replaced
    continue
  }
  regsub -all {\[at_mean_arrival\s+([^\]]+)\]} $line {$mean_arrival(\1)} line
  lappend written $line
}
set text "[join $written "\n"]\n"
if {$replaced != 1 || [regexp {at_mean_arrival|(^|\n)\s*source\s} $text]} {
  error "view_sdc: $inlined does not source the sign-off SDC procedures once, or calls at_mean_arrival where it cannot be replaced"
}
set channel [open $views/${design}_$mode.sdc w]
puts -nonewline $channel $text
close $channel
