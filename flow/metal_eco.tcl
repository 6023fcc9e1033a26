source $::env(DESIGN_DIR)/metal_eco_wires.tcl
set phase $::env(ECO_PHASE)
set work $::env(ECO_WORK)
set started [clock milliseconds]

proc eco_info {id message} { utl::info FLW $id $message }
proc eco_warn {id message} { utl::warn FLW $id $message }
proc eco_fail {id message} { utl::error FLW $id $message }

proc elapsed {} { return [expr {([clock milliseconds] - $::started) / 1000.0}] }

# NAMES
# The database keeps the brackets of bus names escaped (gen_bit\[3\]); a description may
# write them plain. Names are compared without their backslashes, and a name that stays
# ambiguous that way is refused.
proc plain {name} { return [string map {\\ {}} $name] }

proc find_by_name {kind name} {
  set block [ord::get_db_block]
  set find [expr {$kind eq "inst" ? "findInst" : "findNet"}]
  foreach candidate [list $name [regsub -all {([][])} [plain $name] {\\\1}] [plain $name]] {
    set object [$block $find $candidate]
    if {$object ne "NULL"} { return $object }
  }
  # the slow way, once per kind: every name without backslashes
  if {![info exists ::plain_names($kind)]} {
    set names [dict create]
    set objects [expr {$kind eq "inst" ? [$block getInsts] : [$block getNets]}]
    foreach object $objects { dict lappend names [plain [$object getName]] $object }
    set ::plain_names($kind) $names
  }
  set names $::plain_names($kind)
  set key [plain $name]
  if {![dict exists $names $key]} { return NULL }
  set found [dict get $names $key]
  if {[llength $found] > 1} { return AMBIGUOUS }
  return [lindex $found 0]
}

# CELL CLASSES
# Spare cells are spare_NN_KIND or spare_NN_KINDi; revision cells are the tie pairs
# u_regs.u_revision.gen_bit[N].u_high (TIEHI) and .u_low (TIELO). A cell without a signal
# pin (filler, decap, tap) is physical only. Every other cell is functional.
set spare_pattern {^spare_[0-9]{2}_(tielo|tiehi|inv|nand|nor|aoi|oai|mux|xor|xnor|buf|bufx|flop)[0-9]*$}
set revision_pattern {^u_regs[./]u_revision[./]gen_bit\[[0-9]+\][./]u_(high|low)$}

proc cell_class {inst} {
  set name [plain [$inst getName]]
  if {[regexp $::spare_pattern $name]} { return spare }
  if {[regexp $::revision_pattern $name]} { return revision }
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
  }
  if {!$signal || [[$inst getMaster] isFiller]} { return physical }
  return functional
}

proc is_eco_cell {inst} { return [expr {[cell_class $inst] in {spare revision}}] }

# PINS AND DRIVERS
# A net is driven by an output (or inout) pin of a cell or by an input port.
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [pin_name $iterm] }
  foreach bterm [$net getBTerms] { lappend pins "port [$bterm getName]" }
  return [lsort $pins]
}

proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} { lappend drivers $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers $bterm }
  }
  return $drivers
}

proc net_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr count }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  return $count
}

proc driver_name {driver} {
  if {[string match *dbBTerm* $driver]} { return "port [$driver getName]" }
  return [pin_name $driver]
}

proc driven_by_eco_cell {net} {
  set drivers [net_drivers $net]
  if {[llength $drivers] != 1 || [string match *dbBTerm* [lindex $drivers 0]]} { return 0 }
  return [is_eco_cell [[lindex $drivers 0] getInst]]
}

# PLACEMENT
# Every instance with its master, location, orientation and placement status.
proc placement {block} {
  set rows {}
  foreach inst [$block getInsts] {
    lappend rows [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $rows]
}

# DRC
# OpenROAD's checker over a box in DBU. Each marker is its type, layer, box in um and nets.
proc net_extent {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[$net getWire] ne "NULL"} {
    foreach op [decode_wire [$net getWire]] {
      if {[lindex $op 0] in {pt ptx}} {
        lappend xs [lindex $op 1]
        lappend ys [lindex $op 2]
      }
    }
  }
  return [list $xs $ys]
}

proc check_box {nets margin} {
  set xs {}
  set ys {}
  foreach net $nets {
    lassign [net_extent $net] net_xs net_ys
    lappend xs {*}$net_xs
    lappend ys {*}$net_ys
  }
  set die [[ord::get_db_block] getDieArea]
  return [list [expr {max([tcl::mathfunc::min {*}$xs] - $margin, [$die xMin])}] \
    [expr {max([tcl::mathfunc::min {*}$ys] - $margin, [$die yMin])}] \
    [expr {min([tcl::mathfunc::max {*}$xs] + $margin, [$die xMax])}] \
    [expr {min([tcl::mathfunc::max {*}$ys] + $margin, [$die yMax])}]]
}

proc check_markers {box path} {
  file delete -force $path
  drt::check_drc -box $box -output_file $path
  if {![file exists $path]} { eco_fail 1157 "metal eco: the DRC check wrote no report $path" }
  set markers {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      $line -> x1 y1 x2 y2 layer]} continue
    set nets [lsort [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]]
    lappend markers [list $type $layer $x1 $y1 $x2 $y2 $nets]
  }
  close $channel
  return $markers
}

# Whether a box overlaps any of a list of boxes (DBU)
proc over_pin {box pins} {
  lassign $box x1 y1 x2 y2
  foreach pin $pins {
    lassign $pin px1 py1 px2 py2
    if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} { return 1 }
  }
  return 0
}

proc write_lines {path lines} {
  set channel [open $path w]
  foreach line $lines { puts $channel $line }
  close $channel
}

if {$phase eq "apply"} {
  # ==========================================================================================
  # APPLY
  # ==========================================================================================
  set input $::env(ECO_INPUT)
  set description $::env(ECO_FILE)
  set check_only [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY) == 1}]
  foreach path [list $input $description] {
    if {![file exists $path]} { eco_fail 1101 "metal eco: $path is missing" }
  }
  read_db $input
  set block [ord::get_db_block]
  set before_placement [placement $block]

  # DESCRIPTION FORMAT
  # A text file, one step a line; '#' starts a comment (at the start of a line or after a
  # blank); names are those of the database, brackets plain or escaped.
  #   net NAME                  a new net
  #   cut INSTANCE PIN          the pin leaves its net; allowed on spare and revision cells,
  #                             and on an output of a functional cell whose net a spare or
  #                             revision cell then drives
  #   connect INSTANCE PIN NET  a pin of a spare or revision cell goes onto NET, leaving its
  #                             tie or former net first
  #   move INSTANCE PIN NET     an input pin of a functional cell goes onto NET, which a spare
  #                             or revision cell must drive after the change
  # NET is a net of the database, one that a 'net' line above has made, or @INSTANCE/PIN, the
  # net on that pin in the input database. The last form names a net by a cell of synthesis
  # when the net itself is named by a repair buffer, whose number can change from one build
  # to the next. Any other keyword,
  # and any step that would add, remove, move or resize a cell, is refused, and so are
  # unknown instances, pins and nets. After the change no net may have two drivers, no net
  # with loads may be undriven, no input of a spare or revision cell may be left open, and
  # the instances with their masters, locations, orientations and status must be those of
  # the input. A refused description writes nothing.
  set problems {}
  proc problem {where message} { lappend ::problems "$where: $message" }

  set cell_keywords {add insert create place unplace remove delete resize size swap replace
    rotate flip orient buffer unbuffer clone split merge master}
  set steps {}
  set new_nets {}
  set channel [open $description]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    set where "[file tail [file dirname $description]]/[file tail $description]:$number"
    regsub {(^|\s)#.*$} $line {} text
    set words [regexp -all -inline {\S+} $text]
    if {[llength $words] == 0} continue
    set keyword [string tolower [lindex $words 0]]
    set count [llength $words]
    if {$keyword in $cell_keywords} {
      problem $where "'[lindex $words 0]' would add, remove, move or resize a cell; a metal-only change only rewires pins"
      continue
    }
    switch -- $keyword {
      net {
        if {$count != 2} { problem $where "'net' takes one name: net NAME"; continue }
        set name [lindex $words 1]
        if {[find_by_name net $name] ne "NULL" || [plain $name] in $new_nets} {
          problem $where "net $name exists already"
          continue
        }
        lappend new_nets [plain $name]
        lappend steps [list $where net $name]
      }
      cut - connect - move {
        set wanted [expr {$keyword eq "cut" ? 3 : 4}]
        if {$keyword eq "move" && $count == 4 && [string is double -strict [lindex $words 2]] &&
          [string is double -strict [lindex $words 3]]} {
          problem $where "'move' with a location would move a cell; a metal-only change only rewires pins"
          continue
        }
        if {$count != $wanted} {
          if {$keyword eq "move"} {
            problem $where "'move' takes an instance, an input pin and a net (a move of a cell is refused)"
          } else {
            problem $where "'$keyword' takes [expr {$wanted - 1}] arguments"
          }
          continue
        }
        lappend steps [list $where {*}$words]
      }
      default { problem $where "unknown step '[lindex $words 0]'" }
    }
  }
  close $channel
  if {[llength $steps] == 0 && [llength $problems] == 0} {
    problem [file tail $description] "the description has no step"
  }

  # NAMES, CLASSES AND DIRECTIONS
  # Each step is looked up against the database as it stands before the change; a net that a
  # 'net' line makes counts as existing from that line on.
  set declared {}
  set resolved {}
  foreach step $steps {
    lassign $step where keyword
    if {$keyword eq "net"} {
      lappend declared [plain [lindex $step 2]]
      lappend resolved $step
      continue
    }
    lassign $step where keyword inst_name pin_name net_name
    set inst [find_by_name inst $inst_name]
    if {$inst eq "NULL"} { problem $where "unknown instance $inst_name"; continue }
    if {$inst eq "AMBIGUOUS"} { problem $where "instance name $inst_name is ambiguous"; continue }
    set class [cell_class $inst]
    if {$class eq "physical"} {
      problem $where "$inst_name is a physical-only cell ([[$inst getMaster] getName]) and has no signal pin"
      continue
    }
    if {$keyword eq "connect" && $class eq "functional"} {
      problem $where [join [list "'connect' names a cell outside the spares: $inst_name" \
        "([[$inst getMaster] getName]) is neither a spare nor a revision cell; a functional input" \
        "takes 'move', a functional output only 'cut'"]]
      continue
    }
    if {$keyword eq "move" && $class ne "functional"} {
      problem $where "'move' is for functional cells; $inst_name is a $class cell and takes 'connect'"
      continue
    }
    if {$class eq "revision"} {
      set master [[$inst getMaster] getName]
      set high [string match *u_high [plain $inst_name]]
      if {($high && ![string match TIEHI* $master]) || (!$high && ![string match TIELO* $master])} {
        problem $where "revision cell $inst_name is a $master, not the tie cell of its name"
        continue
      }
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      problem $where "[[$inst getMaster] getName] ($inst_name) has no pin $pin_name"
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      problem $where "$inst_name/$pin_name is a supply pin"
      continue
    }
    set direction [$mterm getIoType]
    if {$keyword eq "move" && $direction ne "INPUT"} {
      problem $where "'move' takes an input pin; $inst_name/$pin_name is an $direction"
      continue
    }
    if {$keyword eq "cut" && $class eq "functional" && $direction ne "OUTPUT"} {
      problem $where [join [list "'cut' on a functional cell takes an output pin; $inst_name/$pin_name" \
        "is an $direction (its net can only change by 'move')"]]
      continue
    }
    if {$keyword eq "cut" && [$iterm getNet] eq "NULL"} {
      problem $where "$inst_name/$pin_name is on no net, there is nothing to cut"
      continue
    }
    set net NULL
    if {$keyword ne "cut"} {
      if {[plain $net_name] in $declared} {
        set net [list new [plain $net_name]]
      } elseif {[string index $net_name 0] eq "@"} {
        set slash [string last / $net_name]
        set pin_inst [find_by_name inst [string range $net_name 1 [expr {$slash - 1}]]]
        set pin_iterm [expr {$slash < 2 || $pin_inst in {NULL AMBIGUOUS} ? "NULL" :
          [$pin_inst findITerm [string range $net_name [expr {$slash + 1}] end]]}]
        set net [expr {$pin_iterm eq "NULL" ? "NULL" : [$pin_iterm getNet]}]
        if {$net eq "NULL"} { problem $where "no net on pin [string range $net_name 1 end]"; continue }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
          problem $where "$net_name is a supply net"
          continue
        }
      } else {
        set net [find_by_name net $net_name]
        if {$net eq "NULL"} { problem $where "unknown net $net_name (a new net needs a 'net' line above)"; continue }
        if {$net eq "AMBIGUOUS"} { problem $where "net name $net_name is ambiguous"; continue }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
          problem $where "$net_name is a supply net"
          continue
        }
      }
    }
    lappend resolved [list $where $keyword $inst $iterm $net $class $direction]
  }

  proc refuse {} {
    foreach message [lsort -dictionary -unique $::problems] { eco_warn 1102 "metal eco: $message" }
    eco_fail 1103 [join [list "metal eco: description [file normalize $::description] refused," \
      "[llength $::problems] problem(s); nothing was written"]]
  }
  if {[llength $problems]} { refuse }

  # DRC OF THE INPUT
  # The checker finds markers that the flow's sign-off does not, some of them on nets that the
  # description touches. The input is checked first, around every net that a step reaches,
  # so that the merged database is judged by its new markers only.
  if {!$check_only} {
    set reached_nets {}
    foreach step $resolved {
      if {[lindex $step 1] eq "net"} continue
      lassign $step where keyword inst iterm target
      foreach net [list [$iterm getNet] $target] {
        if {[string match *dbNet* $net] && $net ni $reached_nets} { lappend reached_nets $net }
      }
    }
    set input_box [check_box $reached_nets [expr {5 * [$block getDbUnitsPerMicron]}]]
    file mkdir $work
    set drc_started [elapsed]
    set input_markers [check_markers $input_box $work/drc_input.rpt]
    set drc_seconds [expr {[elapsed] - $drc_started}]
    write_lines $work/drc_input.txt [list "box $input_box" {*}[lmap marker $input_markers { list marker {*}$marker }]]
    eco_info 1110 [format "metal eco: DRC of the input: %d markers in (%s) DBU" [llength $input_markers] $input_box]
  }

  # APPLY
  # Dont-touch marks (spare gates and their tie nets carry them) are lifted for the change
  # and set again afterwards. The pins of every net that a step reaches are kept, so that
  # the touched nets are those whose pin set changed.
  set created [dict create]
  set reached [dict create]
  set marks {}
  proc reach {net} {
    global reached
    if {$net eq "NULL" || [dict exists $reached $net]} return
    dict set reached $net [net_pins $net]
  }
  proc lift {object} {
    global marks
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend marks $object
      $object setDoNotTouch 0
    }
  }
  set counts [dict create net 0 cut 0 connect 0 move 0]
  set moved_to {}
  set cut_from {}
  foreach step $resolved {
    lassign $step where keyword
    dict incr counts $keyword
    if {$keyword eq "net"} {
      set name [lindex $step 2]
      set net [odb::dbNet_create $block $name]
      if {$net eq "NULL"} { eco_fail 1104 "metal eco: $where: net $name could not be made" }
      $net setSigType SIGNAL
      dict set created [plain $name] $net
      dict set reached $net {}
      continue
    }
    lassign $step where keyword inst iterm target class direction
    if {[lindex $target 0] eq "new"} { set target [dict get $created [lindex $target 1]] }
    set old [$iterm getNet]
    reach $old
    reach $target
    lift $inst
    lift $old
    lift $target
    if {$keyword eq "cut"} {
      $iterm disconnect
      if {$class eq "functional"} { lappend cut_from [list $where $old [pin_name $iterm]] }
      continue
    }
    if {$old eq $target} {
      eco_warn 1105 "metal eco: $where: [pin_name $iterm] is on [$target getName] already"
      continue
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $target
    if {$keyword eq "move"} { lappend moved_to [list $where $target [pin_name $iterm]] }
  }
  foreach object $marks { $object setDoNotTouch 1 }

  # CHECKS OF THE RESULT
  set touched {}
  dict for {net pins} $reached {
    if {[net_pins $net] ne $pins} { lappend touched $net }
  }
  foreach net $touched {
    set drivers [net_drivers $net]
    if {[llength $drivers] > 1} {
      problem [$net getName] "net has [llength $drivers] drivers after the change: [lmap d $drivers {driver_name $d}]"
    }
    if {[llength $drivers] == 0 && [net_load_count $net] > 0} {
      problem [$net getName] "net is left undriven with [net_load_count $net] load(s)"
    }
  }
  dict for {name net} $created {
    if {[llength [net_pins $net]] == 0} { problem $name "the new net is made but no pin goes onto it" }
  }
  foreach entry $moved_to {
    lassign $entry where net pin
    if {![driven_by_eco_cell $net]} {
      problem $where "$pin moves onto [$net getName], which no spare or revision cell drives after the change"
    }
  }
  foreach entry $cut_from {
    lassign $entry where net pin
    if {![driven_by_eco_cell $net]} {
      problem $where "$pin leaves [$net getName], which no spare or revision cell drives after the change"
    }
  }
  foreach step $resolved {
    if {[lindex $step 1] eq "net"} continue
    set inst [lindex $step 2]
    if {![is_eco_cell $inst]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {[$iterm getNet] eq "NULL"} {
        problem [lindex $step 0] "[pin_name $iterm] is an input of a [cell_class $inst] cell and is left open"
      }
    }
  }
  if {[placement $block] ne $before_placement} {
    problem [file tail $description] "the instances, masters, locations, orientations or status differ from the input"
  }
  if {[llength $touched] == 0} {
    problem [file tail $description] "the description changes no net"
  }
  if {[llength $problems]} { refuse }

  set touched [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched]
  eco_info 1106 [format "metal eco: description accepted: %d steps (%d net, %d cut, %d connect, %d move), %d touched nets" \
    [llength $resolved] [dict get $counts net] [dict get $counts cut] [dict get $counts connect] \
    [dict get $counts move] [llength $touched]]
  foreach net $touched {
    eco_info 1107 [format "metal eco: touched %s: %d pins before, %d after" [$net getName] \
      [llength [dict get $reached $net]] [llength [net_pins $net]]]
  }
  if {$check_only} {
    eco_info 1108 "metal eco: check only, nothing written"
    exit 0
  }

  # OUTPUTS
  # The touched nets lose their wiring and guides; the patched DEF keeps the routing
  # obstructions for the router. The DEF of the input is written as the final report of
  # ORFS writes its own, without routing obstructions, so that the two compare line by line.
  file mkdir $work
  set lines [list "# net\tinput_um\tpins_before\tpins_after"]
  set dbu [$block getDbUnitsPerMicron]
  foreach net $touched {
    lappend lines [join [list [$net getName] [format %.3f [expr {double([wire_length $net]) / $dbu}]] \
      [dict get $reached $net] [net_pins $net]] "\t"]
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $net clearGuides
  }
  write_db $work/patched.odb
  write_def $work/patched.def
  write_lines $work/touched_nets.txt $lines

  set reference [odb::dbDatabase_create]
  odb::read_db $reference $input
  set reference_block [[$reference getChip] getBlock]
  foreach obstruction [$reference_block getObstructions] { odb::dbObstruction_destroy $obstruction }
  odb::write_def $reference_block $work/input.def
  write_lines $work/figures_apply.txt [list \
    "steps [llength $resolved]" "new_nets [dict get $counts net]" "cuts [dict get $counts cut]" \
    "connects [dict get $counts connect]" "moves [dict get $counts move]" "touched [llength $touched]" \
    "instances [llength $before_placement]" "drc_input_markers [llength $input_markers]" \
    "drc_seconds $drc_seconds" "seconds [elapsed]"]
  eco_info 1109 [format "metal eco: patched database and %d touched nets written to %s in %.1f s" \
    [llength $touched] $work [elapsed]]

} elseif {$phase eq "merge"} {
  # ==========================================================================================
  # MERGE
  # ==========================================================================================
  # The routed wiring comes as one decoder opcode a line (flow/metal_eco_route.tcl) and is
  # encoded again here, on the patched database, which never passed through DEF. Each
  # encoded wire is decoded once more and must give back the same opcodes.
  read_db $work/patched.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set touched [read_touched $work/touched_nets.txt]
  set released [read_released $work/released_nets.txt]
  set wires [read_wires $work/wires.txt]
  set lengths {}
  # A neighbour released by an earlier round (below) was routed again with the touched nets,
  # so its wiring in the patched database gives way to the router's.
  foreach name $released {
    set net [$block findNet $name]
    if {$net eq "NULL"} { eco_fail 1160 "metal eco: released net $name is not in the patched database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
  }
  foreach name [concat $touched $released] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { eco_fail 1151 "metal eco: touched net $name is not in the patched database" }
    if {[$net getWire] ne "NULL"} { eco_fail 1152 "metal eco: touched net $name still has wiring in the patched database" }
    if {[dict exists $wires $name]} {
      set ops [dict get $wires $name]
      encode_wire $block $net $ops
      set again [decode_wire [$net getWire]]
      if {$again ne $ops} { eco_fail 1153 "metal eco: the wiring of $name does not encode back to the routed one" }
      dict unset wires $name
    } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
      set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
      eco_fail 1154 "metal eco: touched net $name has $pins pins and no routed wiring"
    }
    lappend lengths "[$net getName]\t[format %.3f [expr {double([wire_length $net]) / $dbu}]]"
  }
  if {[dict size $wires]} { eco_fail 1155 "metal eco: wiring routed for nets that were not touched: [dict keys $wires]" }
  write_db $::env(ECO_FILL_ODB)
  write_lines $work/touched_lengths.txt $lengths
  set merge_seconds [elapsed]
  eco_info 1156 [format "metal eco: wiring of %d touched and %d released nets merged into %s in %.1f s" \
    [llength $touched] [llength $released] $::env(ECO_FILL_ODB) $merge_seconds]

  # DRC OF THE MERGED DATABASE
  # The router held the untouched nets as special wiring and does not apply every spacing
  # rule against it (corner spacing on M2), so the merged database, all nets regular, is
  # checked again over the input's box and the touched nets widened by 5 um. A marker that
  # the input has too (type, layer, box and nets) is the input's. A new marker on a touched
  # net gets a routing obstruction for the next round, its box widened by the layer's pitch
  # so that the rerouted wire keeps clear of the spacing rule. Where that box on M1 or M2
  # overlaps a pin of a net being routed, the obstruction would lie on the pin's own access
  # (in the build of b1d1008 it left two shorts there), so the marker's other nets are
  # released instead: they lose their wiring and are routed again with the touched nets, and
  # the router, which applies every spacing rule between regular nets, clears the marker from
  # either side. A clock or supply neighbour is never released; its marker keeps the
  # obstruction. The released nets are listed in the report apart from the touched ones.
  set round $::env(ECO_ROUND)
  set rounds $::env(ECO_DRC_ROUNDS)
  set input_markers {}
  set channel [open $work/drc_input.txt]
  foreach line [split [read $channel] "\n"] {
    switch -- [lindex $line 0] {
      box { set input_box [lrange $line 1 end] }
      marker { lappend input_markers [lrange $line 1 end] }
    }
  }
  close $channel
  set touched_box [check_box [lmap name $touched { $block findNet $name }] [expr {5 * $dbu}]]
  set box [list [expr {min([lindex $input_box 0], [lindex $touched_box 0])}] \
    [expr {min([lindex $input_box 1], [lindex $touched_box 1])}] \
    [expr {max([lindex $input_box 2], [lindex $touched_box 2])}] \
    [expr {max([lindex $input_box 3], [lindex $touched_box 3])}]]
  set drc_started [elapsed]
  set found [check_markers $box $work/drc_$round.rpt]
  set drc_seconds [expr {[elapsed] - $drc_started}]

  set touched_plain [lmap name [concat $touched $released] { plain $name }]
  # Pin boxes of the nets that the router lays anew, where their access vias land
  set routed_pins {}
  foreach name [concat $touched $released] {
    foreach iterm [[$block findNet $name] getITerms] {
      set pin_box [$iterm getBBox]
      lappend routed_pins [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    }
  }
  set markers {}
  set counts [dict create input 0 touched 0 untouched 0]
  set obstructions {}
  set newly_released {}
  foreach marker $found {
    lassign $marker type layer_name x1 y1 x2 y2 nets
    set class untouched
    if {$marker in $input_markers} {
      set class input
    } else {
      foreach name $nets {
        if {[plain $name] in $touched_plain} { set class touched }
      }
    }
    dict incr counts $class
    lappend markers [join [list $round $class $type $layer_name $x1 $y1 $x2 $y2 $nets] "\t"]
    if {$class ne "touched"} continue
    set pitch [[[[ord::get_db] getTech] findLayer $layer_name] getPitch]
    set obstruction [list $layer_name {*}[lmap value [list $x1 $y1 $x2 $y2] sign {-1 -1 1 1} {
      expr {round($value * $dbu) + $sign * $pitch}
    }]]
    set releasable {}
    if {$layer_name in {M1 M2} && [over_pin [lrange $obstruction 1 end] $routed_pins]} {
      foreach name $nets {
        if {[plain $name] in $touched_plain} continue
        set net [find_by_name net $name]
        if {$net ni {NULL AMBIGUOUS} && ![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}} {
          lappend releasable [$net getName]
        }
      }
    }
    if {[llength $releasable]} {
      foreach name $releasable {
        if {$name ni $newly_released} { lappend newly_released $name }
      }
    } else {
      lappend obstructions $obstruction
    }
  }
  set channel [open $work/markers.txt a]
  foreach line $markers { puts $channel $line }
  close $channel
  set channel [open $work/obstructions.txt a]
  foreach obstruction $obstructions { puts $channel $obstruction }
  close $channel
  set channel [open $work/released_nets.txt a]
  foreach name $newly_released { puts $channel $name }
  close $channel
  set channel [open $work/drc_rounds.txt a]
  puts $channel [join [list $round [dict get $counts touched] [dict get $counts untouched] [dict get $counts input] \
    [format %.1f $drc_seconds] {*}[lmap value $box { expr {double($value) / $dbu} }]] "\t"]
  close $channel
  write_lines $work/figures_merge.txt [list "seconds $merge_seconds" "drc_round $round" \
    "drc_seconds $drc_seconds" "drc_touched_markers [dict get $counts touched]" \
    "drc_untouched_markers [dict get $counts untouched]" "drc_input_markers [dict get $counts input]" \
    "drc_released_nets [llength $newly_released]" "drc_obstructions [llength $obstructions]"]
  eco_info 1158 [format "metal eco: DRC round %d of %d: %d new markers on touched nets, %d new among untouched nets alone, %d of the input, %.1f s" \
    $round $rounds [dict get $counts touched] [dict get $counts untouched] [dict get $counts input] $drc_seconds]
  eco_info 1161 [format "metal eco: DRC round %d: %d neighbours released for the next round (%s), %d obstructions" \
    $round [llength $newly_released] [lrange $newly_released 0 9] [llength $obstructions]]
  if {[dict get $counts touched] && $round >= $rounds} {
    eco_fail 1159 "metal eco: [dict get $counts touched] DRC markers on touched nets remain after $rounds rounds ($work/drc_$round.rpt)"
  }
} else {
  eco_fail 1100 "metal eco: ECO_PHASE is '$phase', not apply or merge"
}
