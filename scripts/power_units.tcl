proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set database [setting UNITS_DB build/flow/results/asap7/fedaia_dpd/base/6_final.odb]
set output [setting UNITS_OUT build/checks/power/units.tsv]
set spef [setting UNITS_SPEF build/signoff/full/parasitics/SS.spef]
set ports [setting UNITS_PORTS build/signoff/full/power/ports.sdc]
set kit [setting UNITS_KIT build/kit/asap7]

proc fail {message} {
  puts "power_units: FAIL $message"
  exit 1
}

foreach file [list $database $spef $ports $kit/lib/NLDM] {
  if {![file exists $file]} { fail "$file is missing" }
}

# UNITS BY NAME
# The first match wins, so a block stays above the unit around it.
set patterns {
  clkbuf_*                      {clock tree}
  clkload*                      {clock tree}
  spare_*                       spares
  u_actuator.u_index.*          index
  u_actuator.*                  actuator
  u_table_banks.*               {table banks}
  u_scheduler.*                 scheduler
  u_table_builder.*             {table builder}
  u_ram_arbiter.*               {coefficient port}
  u_coef.*                      {coefficient port}
  u_learning.u_capture.*        capture
  u_learning.u_fb_fifo.*        capture
  u_learning.u_cap_ref.*        capture
  u_learning.u_cap_fb.*         capture
  u_learning.gen_lane*          lanes
  u_learning.u_lanes_gate.*     lanes
  u_learning.u_basis.*          {basis generator}
  u_learning.u_basis_gate.*     {basis generator}
  u_learning.u_sweep.*          {normal equations}
  u_learning.u_neq.*            {normal equations}
  u_learning.u_solver.u_rsqrt.* {reciprocal square root}
  u_learning.u_solver.*         solver
  u_learning.u_blend.*          blend
  u_learning.*                  {learning control}
  u_regs.*                      {registers and APB}
  u_apb.*                       {registers and APB}
  u_rst_*                       {reset synchronizers}
}
proc unit_of_name {name} {
  foreach {pattern unit} $::patterns {
    if {[string match $pattern $name]} { return $unit }
  }
  return ""
}

read_db $database
set block [ord::get_db_block]

# NAMED CELLS
# Names lose the database's escapes, so that they match the sign-off instance table.
set count [dict create name 0 {clock net} 0 backward 0 forward 0 unattributed 0 physical 0]
set queue {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set plain($inst) $name
  if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
    set unit($inst) physical
    set rule($inst) physical
    continue
  }
  set found [unit_of_name $name]
  set how name
  if {$found eq ""} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set found {clock tree}
        set how {clock net}
      }
    }
  }
  if {$found eq ""} continue
  # A macro is a row of its own, but its inputs are walked for the unit of its name.
  set walk($inst) $found
  set unit($inst) [expr {[$master isBlock] ? "SRAMs" : $found}]
  set rule($inst) $how
  lappend queue $inst
}
set queue [lsort -command {apply {{a b} { string compare $::plain($a) $::plain($b) }}} $queue]

# BACKWARD WALK
# Clock pins are not walked, or the tree would be shared out among the units of its registers.
for {set i 0} {$i < [llength $queue]} {incr i} {
  set inst [lindex $queue $i]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[[$driver getMTerm] getIoType] ne "OUTPUT"} continue
      set source [$driver getInst]
      if {[info exists unit($source)]} continue
      set walk($source) $walk($inst)
      set unit($source) $walk($inst)
      set rule($source) backward
      lappend queue $source
    }
  }
}

# FORWARD WALK
set front $queue
for {set i 0} {$i < [llength $front]} {incr i} {
  set inst [lindex $front $i]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] ne "INPUT"} continue
      set sink [$load getInst]
      if {[info exists unit($sink)]} continue
      set walk($sink) $walk($inst)
      set unit($sink) $walk($inst)
      set rule($sink) forward
      lappend front $sink
    }
  }
}

# CLOCK PIN SLEWS
# No clock is defined, so that every slew comes from the tree and none from an ideal clock.
source $kit/liberty_suppressions.tcl
foreach library [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*]] {
  read_liberty $library
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF
source $ports
set_cmd_units -time ps

set names {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      dict set names [[$iterm getMTerm] getName] 1
    }
  }
}
set measured 0
foreach name [dict keys $names] {
  foreach pin [get_pins -hierarchical */$name] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} continue
    set inst [$iterm getInst]
    set clock_pin($inst) $name
    set rise($inst) [format %.2f [get_property $pin slew_max_rise]]
    set fall($inst) [format %.2f [get_property $pin slew_max_fall]]
    incr measured
  }
}

# TABLE
file mkdir [file dirname $output]
set stream [open $output w]
puts $stream "instance\tmaster\tunit\towner\trule\tclock_pin\trise_slew_ps\tfall_slew_ps"
foreach inst [$block getInsts] {
  if {![info exists unit($inst)]} {
    set unit($inst) unattributed
    set rule($inst) unattributed
  }
  set owner [expr {[info exists walk($inst)] ? $walk($inst) : $unit($inst)}]
  dict incr count $rule($inst)
  set clock [expr {[info exists clock_pin($inst)] ? "$clock_pin($inst)\t$rise($inst)\t$fall($inst)" : "-\t-\t-"}]
  puts $stream "$plain($inst)\t[[$inst getMaster] getName]\t$unit($inst)\t$owner\t$rule($inst)\t$clock"
}
close $stream
dict for {name cells} $count { puts "power_units: $cells cells by rule $name" }
puts "power_units: $measured clock pin slews, table in $output"
