# SRAM PINS AT ONE CORNER
# For each SRAM of the block: its clock arrival, the mean clock arrival of the registers of its
# clock that launch into it and of those that capture from it (flow/sram_clocks.tcl), the
# worst setup and hold slack at its inputs and of the paths from its outputs, and the hold
# buffers in front of its inputs (cells named hold* in series ahead of an input pin). One
# corner a session, with the functional constraints and the given parasitics.
#
#   SRAM_DB=6_final.odb SRAM_SPEF=CORNER.spef CORNER=slow|fast \
#     openroad -exit -threads 2 scripts/sram_pins.tcl
proc setting {name {default ""}} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
proc fail {message} {
  puts "sram_pins: FAIL $message"
  exit 1
}

set kit build/kit/asap7
set database [setting SRAM_DB]
set spef [setting SRAM_SPEF]
set corner [setting CORNER slow]
foreach file [list $database $spef] {
  if {$file eq "" || ![file isfile $file]} { fail "input '$file' is missing (SRAM_DB, SRAM_SPEF)" }
}
if {![dict exists {slow SS fast FF} $corner]} { fail "CORNER is slow or fast, not '$corner'" }
set stem [dict get {slow SS fast FF} $corner]

source scripts/one_corner.tcl
# The timing graph is built before any pin's arrival is read
report_worst_slack -max
source flow/sram_clocks.tcl

proc worst {pins property} {
  set value ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$value eq "" || $slack < $value} { set value $slack }
  }
  return $value
}

set block [ord::get_db_block]
set srams 0
set total_hold 0
dict for {name entry} [sram_register_arrivals] {
  lassign $entry clock launch launches capture captures
  set inputs [lsearch -all -inline -not -exact [lmap pin [get_pins $name/* -filter "direction==input"] { get_full_name $pin }] $name/clk]
  set inputs [get_pins $inputs]
  set outputs [get_pins $name/* -filter "direction==output"]
  set buffers {}
  foreach pin $inputs {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match hold* [$driver getName]]} break
      lappend buffers [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
  }
  set buffers [lsort -unique $buffers]
  incr total_hold [llength $buffers]
  set values [list [worst $inputs slack_max] [worst $inputs slack_min] [worst $outputs slack_max] [worst $outputs slack_min]]
  if {"" in $values} { fail "$name: no slack at its pins at $corner" }
  puts [format "sram_pins: %s %s clock %.1f ps, launch %.1f ps (%d), capture %.1f ps (%d), inputs setup %.1f hold %.1f ps, outputs setup %.1f hold %.1f ps, %d hold buffers at inputs" \
    $corner $name $clock $launch $launches $capture $captures {*}$values [llength $buffers]]
  incr srams
}
if {$srams != 10} { fail "$srams SRAMs found, not 10" }
puts "sram_pins: $corner, $srams SRAMs, $total_hold hold buffers at their inputs"
