set results build/flow/results/asap7/fedaia_dpd/base
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set database [setting REVISION_DB ""]
if {$database eq ""} {
  foreach stage {6_final 3_place} {
    if {[file exists $results/$stage.odb]} {
      set database $results/$stage.odb
      break
    }
  }
}
set plan_file [setting FLOW_PLAN flow/plan.tcl]
set rtl_file rtl/dpd_regs.sv
set high_master TIEHIx1_ASAP7_75t_L
set low_master TIELOx1_ASAP7_75t_L

set failures 0
proc fail {message} {
  incr ::failures
  puts "revision: FAIL $message"
}

if {$database eq ""} {
  puts "revision: FAIL no 6_final.odb or 3_place.odb in $results"
  exit 1
}
foreach file [list $database $plan_file $rtl_file] {
  if {![file exists $file]} {
    puts "revision: FAIL $file is missing"
    exit 1
  }
}

# DOCUMENTED VALUE
# REVISION (0x31, 8'h31 or 49) overrides the value of the dpd_revision instance in the RTL.
set text [setting REVISION ""]
if {$text ne ""} {
  set source "REVISION"
  if {[regexp -nocase {^(?:0x|8'h)([0-9a-f]{1,2})$} $text -> digits]} {
    scan $digits %x expected
  } elseif {[regexp {^\d{1,3}$} $text]} {
    scan $text %d expected
  } else {
    puts "revision: FAIL REVISION=$text is not a byte"
    exit 1
  }
} else {
  set source $rtl_file
  set stream [open $rtl_file]
  set rtl [read $stream]
  close $stream
  set pattern {dpd_revision\s*#\s*\(\s*\.VALUE\s*\(\s*8'h([0-9a-fA-F]{1,2})\s*\)\s*\)}
  if {[regexp -all $pattern $rtl] != 1} {
    puts "revision: FAIL no single dpd_revision #(.VALUE(8'hNN)) instance in $rtl_file"
    exit 1
  }
  regexp $pattern $rtl -> digits
  scan $digits %x expected
}
if {$expected > 255} {
  puts "revision: FAIL REVISION=$text is not a byte"
  exit 1
}
puts [format "revision: expected 0x%02X from %s" $expected $source]

# CELLS
source $plan_file
puts "revision: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $plan_revision_cells $name]} continue
  if {![regexp {gen_bit\\?\[(\d+)\\?\]\.u_(high|low)$} $name -> bit side] || $bit > 7} {
    fail "$name is not a revision cell gen_bit\[0..7\].u_high or .u_low"
    continue
  }
  if {[dict exists $cells $bit $side]} { fail "bit $bit has two u_$side cells" }
  dict set cells $bit $side $inst
}

# Input pins and output ports on an output pin's net
proc loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} { incr count }
  }
  return $count
}

# BITS
# The bit's net is on the cell of its documented value, with loads, and the other cell's
# output is open. Both cells are fixed (FIXED, FIRM or LOCKED), dont_touch and abut in one
# row, so that a metal change can move the net.
set read_bits {}
for {set bit 0} {$bit < 8} {incr bit} {
  set value [expr {($expected >> $bit) & 1}]
  set problems {}
  set outputs [dict create]
  foreach side {high low} master [list $high_master $low_master] pin {H L} {
    if {![dict exists $cells $bit $side]} {
      lappend problems "no u_$side"
      continue
    }
    set inst [dict get $cells $bit $side]
    if {[[$inst getMaster] getName] ne $master} { lappend problems "u_$side is [[$inst getMaster] getName], not $master" }
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} { lappend problems "u_$side is [$inst getPlacementStatus]" }
    if {![$inst isDoNotTouch]} { lappend problems "u_$side is not dont_touch" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend problems "u_$side has no pin $pin"
      continue
    }
    dict set outputs $side $iterm
  }

  # value read back from the connections
  set read x
  if {[dict size $outputs] == 2} {
    set high_loads [loads [dict get $outputs high]]
    set low_loads [loads [dict get $outputs low]]
    if {$high_loads && !$low_loads} { set read 1 }
    if {$low_loads && !$high_loads} { set read 0 }
  }
  set read_bits [linsert $read_bits 0 $read]

  set on [expr {$value ? "high" : "low"}]
  set off [expr {$value ? "low" : "high"}]
  set net_text ""
  if {[dict exists $outputs $on]} {
    set iterm [dict get $outputs $on]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "u_$on/[[$iterm getMTerm] getName] is open"
    } elseif {![loads $iterm]} {
      lappend problems "net [$net getName] on u_$on has no load"
    } else {
      set count [loads $iterm]
      set net_text "net [$net getName], [expr {$count == 1 ? {1 load} : "$count loads"}]"
    }
  }
  if {[dict exists $outputs $off]} {
    set iterm [dict get $outputs $off]
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend problems "u_$off/[[$iterm getMTerm] getName] is on net [$net getName], not open"
    }
  }

  set place_text ""
  if {[dict exists $cells $bit high] && [dict exists $cells $bit low]} {
    set high_box [[dict get $cells $bit high] getBBox]
    set low_box [[dict get $cells $bit low] getBBox]
    set same_row [expr {[$high_box yMin] == [$low_box yMin] && [$high_box yMax] == [$low_box yMax]}]
    set touching [expr {[$high_box xMax] == [$low_box xMin] || [$low_box xMax] == [$high_box xMin]}]
    set place_text [format "at (%.3f, %.3f)" [expr {double([$high_box xMin]) / $dbu}] [expr {double([$high_box yMin]) / $dbu}]]
    if {!$same_row || !$touching} {
      lappend problems [format "u_high at (%.3f, %.3f) and u_low at (%.3f, %.3f) do not abut in one row" \
        [expr {double([$high_box xMin]) / $dbu}] [expr {double([$high_box yMin]) / $dbu}] \
        [expr {double([$low_box xMin]) / $dbu}] [expr {double([$low_box yMin]) / $dbu}]]
    }
  }

  if {[llength $problems]} {
    fail "bit $bit should be $value, reads $read: [join $problems {, }]"
  } else {
    puts "revision: ok   bit $bit = $value on u_$on ($net_text), u_$off open, pair abutting $place_text"
  }
}

# READ VALUE
set read_text [join $read_bits ""]
if {[string first x $read_text] < 0} {
  set read_text [format "0x%02X" [expr "0b$read_text"]]
} else {
  set read_text "8'b$read_text"
}
puts [format "revision: read %s, expected 0x%02X" $read_text $expected]

if {$failures} {
  puts "revision: [expr {$failures == 1 ? "1 failure" : "$failures failures"}]"
  exit 1
}
puts "revision: passed"
