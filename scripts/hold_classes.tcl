proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc fail {message} {
  puts "hold_classes: FAIL $message"
  exit 1
}

set database_file [setting HOLD_DB]
set base_file [setting HOLD_BASE]
if {$database_file eq ""} { fail "HOLD_DB is not set" }
foreach file [list $database_file $base_file] {
  if {$file ne "" && ![file isfile $file]} { fail "$file is missing" }
}

# BASE NAMES
# The earlier stage is read into a database of its own, so that read_db keeps the later one.
set base_names [dict create]
if {$base_file ne ""} {
  set base_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $base_db $base_file} message]} { fail "$base_file does not load: $message" }
  foreach inst [[[$base_db getChip] getBlock] getInsts] {
    if {[string match hold* [$inst getName]]} { dict set base_names [$inst getName] 1 }
  }
  odb::dbDatabase_destroy $base_db
}

if {[catch {read_db $database_file} message]} { fail "$database_file does not load: $message" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD BUFFERS
set holds {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { lappend holds $inst }
}
if {![llength $holds]} { fail "no hold buffer in $database_file" }

proc is_hold {inst} { return [string match hold* [$inst getName]] }

proc signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Loads past the chain, as {kind name}, kind one of macro, scan, pin or port
proc hold_ends {inst} {
  if {[dict exists $::ends [$inst getName]]} { return [dict get $::ends [$inst getName]] }
  set found {}
  set net [signal_net $inst 1]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_hold $load]} {
        lappend found {*}[hold_ends $load]
      } elseif {[[$load getMaster] isBlock]} {
        lappend found [list macro [$load getName]/$pin]
      } elseif {$pin eq "SI"} {
        lappend found [list scan [$load getName]/$pin]
      } else {
        lappend found [list pin [$load getName]/$pin]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
  }
  dict set ::ends [$inst getName] $found
  return $found
}

proc has_input_port {net} {
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { return 1 }
  }
  return 0
}

# The net that the chain leaves from and the cell that drives it, "" for a port or nothing
proc hold_start {inst} {
  while 1 {
    set net [signal_net $inst 0]
    if {$net eq "NULL"} { return [list NULL ""] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_hold $driver]} { return [list $net $driver] }
    set inst $driver
  }
}

# CLASSES
set labels {
  "SRAM inputs"
  "from input ports"
  "scan inputs (SI only)"
  "scan input and functional loads"
  "functional (D and logic)"
}
set ends [dict create]
set counts [dict create]
foreach label $labels {
  dict set counts $label {after 0 global 0}
}

foreach inst $holds {
  set kinds [lsort -unique [lmap end [hold_ends $inst] { lindex $end 0 }]]
  lassign [hold_start $inst] net driver
  set from_port [has_input_port $net]
  # A port buffer may have hold buffers of its own in front, so its input is traced back too.
  if {!$from_port && $driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set from_port [has_input_port [lindex [hold_start $driver] 0]]
  }
  if {"macro" in $kinds} {
    set label "SRAM inputs"
  } elseif {$from_port} {
    set label "from input ports"
  } elseif {$kinds eq "scan"} {
    set label "scan inputs (SI only)"
  } elseif {"scan" in $kinds} {
    set label "scan input and functional loads"
  } else {
    set label "functional (D and logic)"
  }
  set stage [expr {[dict exists $base_names [$inst getName]] ? "after" : "global"}]
  dict set counts $label $stage [expr {[dict get $counts $label $stage] + 1}]
}

# CLASS TABLE
set staged [expr {$base_file ne ""}]
puts "hold_classes: database $database_file"
if {$staged} { puts "hold_classes: base $base_file" }
set width [tcl::mathfunc::max {*}[lmap label $labels { string length $label }]]
if {$staged} {
  set columns {"After tree" "Global routing" "Total"}
} else {
  set columns {"Buffers"}
}
set rule [join [concat [list [string repeat = $width]] [lmap column $columns { string repeat = [string length $column] }]] "  "]
set format [join [concat [list "%-${width}s"] [lmap column $columns { format "%%%ds" [string length $column] }]] "  "]

puts "hold_classes: $rule"
puts "hold_classes: [format $format Class {*}$columns]"
puts "hold_classes: $rule"
set after_total 0
set global_total 0
foreach label $labels {
  set after [dict get $counts $label after]
  set global [dict get $counts $label global]
  incr after_total $after
  incr global_total $global
  if {$staged} {
    puts "hold_classes: [format $format $label $after $global [expr {$after + $global}]]"
  } else {
    puts "hold_classes: [format $format $label $global]"
  }
}
if {$staged} {
  puts "hold_classes: [format $format Total $after_total $global_total [expr {$after_total + $global_total}]]"
} else {
  puts "hold_classes: [format $format Total $global_total]"
}
puts "hold_classes: $rule"

# SCAN CHAINS
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
}

# SI pins and output ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend flops $load
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [signal_net $load 1]
      }
    }
  }
  return [list $flops $ports]
}

set chain_wire 0.0
set port_wire 0.0
set flop_links 0
set leaf_changes 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} { fail "no port scan_in\[$chain\]" }
  set tail "scan_out\[$chain\]"
  set net [$port getNet]
  set previous ""
  set position [center [$port getBBox]]
  set wire 0.0
  set hops 0.0
  set flops 0
  set changes 0
  set visited [dict create]
  while 1 {
    lassign [scan_loads $net] loads ports
    if {[llength $loads] == 1 && $tail ni $ports} {
      set flop [lindex $loads 0]
      if {[dict exists $visited [$flop getName]]} { fail "chain $chain loops at [$flop getName]" }
      dict set visited [$flop getName] 1
      set here [center [$flop getBBox]]
      if {$previous eq ""} {
        set hops [expr {$hops + [distance $position $here]}]
      } else {
        set wire [expr {$wire + [distance $position $here]}]
        set leaf [[$flop findITerm CLK] getNet]
        if {$leaf ne [[$previous findITerm CLK] getNet]} { incr changes }
      }
      incr flops
      set previous $flop
      set position $here
      set net [[$flop findITerm QN] getNet]
      continue
    }
    if {![llength $loads] && $tail in $ports && $previous ne ""} {
      set hops [expr {$hops + [distance $position [center [[$block findBTerm $tail] getBBox]]]}]
      break
    }
    set where [expr {$previous eq "" ? "scan_in\[$chain\]" : [$previous getName]}]
    fail "chain $chain is lost after $where ([llength $loads] SI loads, ports {$ports})"
  }
  puts [format "hold_classes: scan chain %d: %d flops, %.1f um between flops, %.1f um with ports, %d leaf changes" \
    $chain $flops $wire [expr {$wire + $hops}] $changes]
  set chain_wire [expr {$chain_wire + $wire}]
  set port_wire [expr {$port_wire + $hops}]
  incr flop_links [expr {$flops - 1}]
  incr leaf_changes $changes
}

puts [format "hold_classes: scan wire %.2f mm between flops, %.2f mm with port hops" \
  [expr {$chain_wire / 1000}] [expr {($chain_wire + $port_wire) / 1000}]]
puts "hold_classes: leaf changes $leaf_changes of $flop_links flop-to-flop links"
