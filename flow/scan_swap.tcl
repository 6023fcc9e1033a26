# SCAN FLOPS
# Each DFFHQN flop is replaced by its SDFH twin (same drive, same Vt), with SE on scan_en
# and SI on its own QN until the chains are stitched after global placement. The first
# stages of synchronizers keep their plain flops and stay out of the chains.
source $::env(FLOW_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { utl::error FLW 910 "scan: no scan_en net" }

proc is_register {master} { return [regexp {^(DFF|SDF)} [$master getName]] }
proc is_repeater {master} { return [regexp {^(BUF|INV|HB)} [$master getName]] }

proc clock_names {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} { return {} }
  return [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
}

# The register or port whose output reaches this input through repeaters only
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[is_register [$inst getMaster]]} { return [list register $inst] }
    if {![is_repeater [$inst getMaster]]} { return {} }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# FIRST STAGES
# By name, and as a cross-check any flop fed straight from a register of another clock.
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  foreach pattern $plan_scan_exclude {
    if {[string match $pattern $name]} { dict set first_stages $name "name" }
  }
  lassign [source_of [$inst findITerm D]] kind origin
  if {$kind eq "register" && [clock_names $origin] ne [clock_names $inst]} {
    if {![dict exists $first_stages $name]} {
      utl::warn FLW 911 "scan: $name is fed from [$origin getName] in another clock and is left out"
    }
    dict set first_stages $name "crossing"
  }
}

# SWAP
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set name [$inst getName]
  if {[dict exists $first_stages $name]} continue
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if {$twin eq "NULL"} { utl::error FLW 912 "scan: no SDFHx${drive}_ASAP7_75t_$vt for $name" }

  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} { utl::error FLW 914 "scan: $name drives nothing" }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SI] connect $output
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQ} [[$inst getMaster] getName]]} { incr plain }
}
utl::info FLW 913 "scan: $swapped flops swapped, [dict size $first_stages] synchronizer first stages kept, $plain plain flops left"
