# WIRING AS TEXT
# The router's session starts from DEF and the final database is the patched one, so the
# touched nets' wiring travels between them as text, one opcode of the wire decoder a line:
#   net NAME                     the opcodes of NAME follow
#   path LAYER TYPE RULE         a new path (RULE: NDR name or {})
#   jct ID TYPE RULE             a path from junction ID
#   short ID LAYER TYPE RULE     a short from junction ID
#   vwire ID LAYER TYPE RULE     a virtual wire from junction ID
#   pt X Y ID                    a point; ID is its junction id in the wire
#   ptx X Y EXT ID               a point with an extension
#   tvia NAME ID, via NAME ID    a technology via, a block via
#   rect DX1 DY1 DX2 DY2         a patch relative to the last point
#   iterm INSTANCE PIN, bterm NAME
# Wire colours and point properties are not carried. ASAP7 has none, and a point property
# stops the decoder rather than being lost.

proc wire_rule {decoder} {
  if {[odb::dbWireDecoder_peek $decoder] != $::odb::dbWireDecoder_RULE} { return {} }
  odb::dbWireDecoder_next $decoder
  set rule [odb::dbWireDecoder_getRule $decoder]
  return [[$rule getNonDefaultRule] getName]
}

# The decoder gives a patch's offsets only through reference arguments, which Tcl does not
# reach. They are the data of the wire's RECT entry (at the decoder's junction id) and of the
# three OPERAND entries after it: entry codes 14 and 11 of OpenDB's wire encoding, checked
# here (low five bits) so that another encoding stops the ECO instead of bending a patch.
proc wire_rect {wire decoder} {
  set index [odb::dbWireDecoder_getJunctionId $decoder]
  set values {}
  for {set offset 0} {$offset < 4} {incr offset} {
    set code [expr {[$wire getOpcode [expr {$index + $offset}]] & 31}]
    if {$code != ($offset == 0 ? 14 : 11)} {
      utl::error FLW 1187 "metal eco: unexpected wire encoding at a patch of [[$wire getNet] getName]"
    }
    lappend values [$wire getData [expr {$index + $offset}]]
  }
  return $values
}

# The decoder's opcodes by name
set ::wire_opcodes [dict create]
foreach ::wire_opcode {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set ::wire_opcodes [set ::odb::dbWireDecoder_$::wire_opcode] $::wire_opcode
}

proc decode_wire {wire} {
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set ops {}
  set net [[$wire getNet] getName]
  while {1} {
    set code [odb::dbWireDecoder_next $decoder]
    if {![dict exists $::wire_opcodes $code]} { utl::error FLW 1192 "metal eco: wire of $net has opcode $code" }
    set op [dict get $::wire_opcodes $code]
    if {$op eq "END_DECODE"} break
    switch -- $op {
      PATH {
        lappend ops [list path [[odb::dbWireDecoder_getLayer $decoder] getName] \
          [odb::dbWireDecoder_getWireType $decoder] [wire_rule $decoder]]
      }
      JUNCTION {
        lappend ops [list jct [odb::dbWireDecoder_getJunctionValue $decoder] \
          [odb::dbWireDecoder_getWireType $decoder] [wire_rule $decoder]]
      }
      SHORT - VWIRE {
        lappend ops [list [expr {$op eq "SHORT" ? "short" : "vwire"}] \
          [odb::dbWireDecoder_getJunctionValue $decoder] [[odb::dbWireDecoder_getLayer $decoder] getName] \
          [odb::dbWireDecoder_getWireType $decoder] [wire_rule $decoder]]
      }
      POINT {
        if {[odb::dbWireDecoder_getProperty $decoder] != 0} {
          utl::error FLW 1190 "metal eco: wire of $net has a point property"
        }
        lappend ops [list pt {*}[odb::dbWireDecoder_getPoint $decoder] \
          [odb::dbWireDecoder_getJunctionId $decoder]]
      }
      POINT_EXT {
        lappend ops [list ptx {*}[odb::dbWireDecoder_getPoint_ext $decoder] \
          [odb::dbWireDecoder_getJunctionId $decoder]]
      }
      VIA {
        lappend ops [list via [[odb::dbWireDecoder_getVia $decoder] getName] \
          [odb::dbWireDecoder_getJunctionId $decoder]]
      }
      TECH_VIA {
        lappend ops [list tvia [[odb::dbWireDecoder_getTechVia $decoder] getName] \
          [odb::dbWireDecoder_getJunctionId $decoder]]
      }
      RECT { lappend ops [list rect {*}[wire_rect $wire $decoder]] }
      ITERM {
        set iterm [odb::dbWireDecoder_getITerm $decoder]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM { lappend ops [list bterm [[odb::dbWireDecoder_getBTerm $decoder] getName]] }
      RULE { utl::error FLW 1191 "metal eco: wire of $net has a rule outside a path" }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $ops
}

proc ops_length {ops} {
  set length 0
  set points [dict create]
  set last ""
  foreach op $ops {
    switch -- [lindex $op 0] {
      path { set last "" }
      jct - short - vwire { set last [dict get $points [lindex $op 1]] }
      pt - ptx {
        set xy [lrange $op 1 2]
        if {$last ne ""} {
          set length [expr {$length + abs([lindex $xy 0] - [lindex $last 0]) + abs([lindex $xy 1] - [lindex $last 1])}]
        }
        set last $xy
        dict set points [lindex $op end] $xy
      }
      via - tvia { dict set points [lindex $op end] $last }
    }
  }
  return $length
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  return [ops_length [decode_wire $wire]]
}

proc write_wires {path nets} {
  set channel [open $path w]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    puts $channel [list net [$net getName]]
    foreach op [decode_wire $wire] { puts $channel $op }
  }
  close $channel
}

# dict: net name -> opcodes
proc read_wires {path} {
  if {![file exists $path]} { utl::error FLW 1193 "metal eco: routed wiring $path is missing" }
  set channel [open $path]
  set wires [dict create]
  set name ""
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    if {[lindex $line 0] eq "net"} {
      set name [lindex $line 1]
      if {[dict exists $wires $name]} { utl::error FLW 1194 "metal eco: $path has $name twice" }
      dict set wires $name {}
      continue
    }
    if {$name eq ""} { utl::error FLW 1195 "metal eco: $path starts without a net line" }
    dict lappend wires $name $line
  }
  close $channel
  return $wires
}

proc layer_rule {block rule layer} {
  if {$rule eq ""} { return "" }
  set ndr [$block findNonDefaultRule $rule]
  if {$ndr eq "NULL"} { utl::error FLW 1196 "metal eco: no non-default rule $rule in the database" }
  set layer_rule [$ndr getLayerRule $layer]
  if {$layer_rule eq "NULL"} { utl::error FLW 1197 "metal eco: rule $rule has nothing on [$layer getName]" }
  return $layer_rule
}

proc encode_wire {block net ops} {
  set tech [[$block getDataBase] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  odb::dbWireEncoder_begin $encoder $wire
  # junction ids of the routed wire -> ids of the new one
  set ids [dict create]
  set layer NULL
  foreach op $ops {
    set args [lrange $op 1 end]
    switch -- [lindex $op 0] {
      path {
        lassign $args layer_name type rule
        set layer [$tech findLayer $layer_name]
        if {$rule eq ""} {
          odb::dbWireEncoder_newPath $encoder $layer $type
        } else {
          odb::dbWireEncoder_newPath $encoder $layer $type [layer_rule $block $rule $layer]
        }
      }
      jct {
        lassign $args id type rule
        if {$rule eq ""} {
          odb::dbWireEncoder_newPath $encoder [dict get $ids $id] $type
        } else {
          utl::error FLW 1198 "metal eco: a junction path with a non-default rule on [$net getName]"
        }
      }
      short - vwire {
        lassign $args id layer_name type rule
        set layer [$tech findLayer $layer_name]
        set command [expr {[lindex $op 0] eq "short" ? "newPathShort" : "newPathVirtualWire"}]
        if {$rule eq ""} {
          odb::dbWireEncoder_$command $encoder [dict get $ids $id] $layer $type
        } else {
          odb::dbWireEncoder_$command $encoder [dict get $ids $id] $layer $type [layer_rule $block $rule $layer]
        }
      }
      pt {
        lassign $args x y id
        dict set ids $id [odb::dbWireEncoder_addPoint $encoder $x $y]
      }
      ptx {
        lassign $args x y ext id
        dict set ids $id [odb::dbWireEncoder_addPoint $encoder $x $y $ext]
      }
      tvia {
        lassign $args name id
        set via [$tech findVia $name]
        if {$via eq "NULL"} { utl::error FLW 1199 "metal eco: no technology via $name" }
        dict set ids $id [odb::dbWireEncoder_addTechVia $encoder $via]
      }
      via {
        lassign $args name id
        set via [$block findVia $name]
        if {$via eq "NULL"} { utl::error FLW 1189 "metal eco: no block via $name in the database" }
        dict set ids $id [odb::dbWireEncoder_addVia $encoder $via]
      }
      rect { odb::dbWireEncoder_addRect $encoder {*}$args }
      iterm {
        lassign $args inst_name pin
        odb::dbWireEncoder_addITerm $encoder [[$block findInst $inst_name] findITerm $pin]
      }
      bterm { odb::dbWireEncoder_addBTerm $encoder [$block findBTerm [lindex $args 0]] }
      default { utl::error FLW 1188 "metal eco: unknown wiring line '$op' of [$net getName]" }
    }
  }
  odb::dbWireEncoder_end $encoder
  odb::delete_dbWireEncoder $encoder
  return $wire
}

# THE TOUCHED-NET LIST
# One net a line: name, wire length of the input in um, pins before and after the change
# (Tcl lists). Lines that start with '#' are comments.
proc read_touched {path} {
  if {![file exists $path]} { utl::error FLW 1150 "metal eco: the touched-net list $path is missing" }
  set channel [open $path]
  set nets {}
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend nets [lindex [split $line "\t"] 0]
  }
  close $channel
  return $nets
}

# Neighbours released by the DRC rounds of the merged database (flow/metal_eco.tcl), one name a
# line; none before the first round
proc read_released {path} {
  if {![file exists $path]} { return {} }
  set channel [open $path]
  set nets {}
  foreach line [split [read $channel] "\n"] {
    if {$line ne "" && $line ni $nets} { lappend nets $line }
  }
  close $channel
  return $nets
}
