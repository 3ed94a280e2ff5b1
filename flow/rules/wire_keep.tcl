# ----------------------------------------------------------------------
# wire_keep.tcl
# Routed wires held through detailed routing
# ----------------------------------------------------------------------

# detailed_route rips up and reroutes every regular net, even one whose
# wires are FIXED or dont_touch. A held net is made special, with a copy
# of every wire and via as special wiring, which the router keeps as fixed
# shapes of that net and does not route.
#
# The router removes the regular wire of a special net when it writes its
# result. Hold therefore detaches the regular wire from the net, and
# release attaches the same wire again, so its encoding comes back
# unchanged. The record of every path and shape is kept apart from the
# wire, and compare checks the released wire against it.
#
# Call sequence around one detailed_route:
#   wire_keep_hold $nets
#   detailed_route ...
#   wire_keep_release
#   wire_keep_compare

namespace eval wire_keep {
  variable records [dict create]
  variable held 0
  variable property wire_keep_held
}

# Path record
# Junction references are stored as the ordinal of the point or via they
# start from, so that a record does not depend on the wire's encoding.
proc wire_keep_path { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set path {}
  set ordinals [dict create]
  set ordinal 0
  set rects ""
  set rect_index 0
  while { 1 } {
    set code [$decoder next]
    switch -- $code {
      0 {
        lappend path [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        lappend path [list junction [wire_keep_ordinal $ordinals [$decoder getJunctionValue]] \
          [$decoder getWireType]]
      }
      2 {
        lappend path [list short [wire_keep_ordinal $ordinals [$decoder getJunctionValue]] \
          [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      3 {
        lappend path [list virtual [wire_keep_ordinal $ordinals [$decoder getJunctionValue]] \
          [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 {
        lassign [$decoder getPoint] x y
        lappend path [list point $x $y]
        dict set ordinals [$decoder getJunctionId] $ordinal
        incr ordinal
      }
      5 {
        lassign [$decoder getPoint_ext] x y extension
        lappend path [list point $x $y $extension]
        dict set ordinals [$decoder getJunctionId] $ordinal
        incr ordinal
      }
      6 {
        lappend path [list via [[$decoder getVia] getName]]
        dict set ordinals [$decoder getJunctionId] $ordinal
        incr ordinal
      }
      7 {
        lappend path [list tech_via [[$decoder getTechVia] getName]]
        dict set ordinals [$decoder getJunctionId] $ordinal
        incr ordinal
      }
      8 {
        if { $rects eq "" } {
          set rects [wire_keep_rects $wire]
        }
        lappend path [list rect {*}[lindex $rects $rect_index]]
        incr rect_index
      }
      9 {
        lappend path [list iterm [[$decoder getITerm] getName]]
      }
      10 {
        lappend path [list bterm [[$decoder getBTerm] getName]]
      }
      11 {
        set rule [$decoder getRule]
        lappend path [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
      12 {
        break
      }
      default {
        utl::error FLW 9666 "wire decoder returned unknown code $code on net [[$wire getNet] getName]"
      }
    }
  }
  return $path
}

# The decoder's getRect takes reference arguments, which the Tcl binding
# cannot pass, so the rectangles are read from the raw encoding instead:
# opcode 14 with the first offset, then three operands.
proc wire_keep_rects { wire } {
  set rects {}
  set count [$wire length]
  for { set index 0 } { $index < $count } { incr index } {
    if { ([$wire getOpcode $index] & 0x1f) == 14 } {
      set rect {}
      for { set offset 0 } { $offset < 4 } { incr offset } {
        lappend rect [$wire getData [expr { $index + $offset }]]
      }
      lappend rects $rect
      incr index 3
    }
  }
  return $rects
}

proc wire_keep_ordinal { ordinals junction } {
  if { ![dict exists $ordinals $junction] } {
    utl::error FLW 9667 "wire junction $junction refers to no earlier point or via"
  }
  return [dict get $ordinals $junction]
}

# Shape record
proc wire_keep_shapes { wire } {
  set items [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  set shapes {}
  $items begin $wire
  while { [$items getNextPath $path] } {
    while { [$items getNextShape $item] } {
      set shape [$item cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set point [$item cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc wire_keep_shape_names { shapes } {
  set names {}
  foreach shape $shapes {
    lappend names [lreplace $shape 1 1 [[lindex $shape 1] getName]]
  }
  return $names
}

# Guide record
proc wire_keep_guides { net } {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

# Stored pin access
# Pin access stored before nets were made special, or released again,
# leaves access points on pins that the router then skips, and the router
# crashed while writing its own back (SIGSEGV in dbITerm::setAccessPoint).
# The stored pin access is cleared, so that the router finds it afresh.
proc wire_keep_clear_access { block } {
  set masters [dict create]
  set last -1
  foreach inst [$block getInsts] {
    set last [expr { max($last, [$inst getPinAccessIdx]) }]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for { name master } $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for { set index 0 } { $index <= $last } { incr index } {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# Hold
proc wire_keep_hold { nets } {
  variable ::wire_keep::records
  variable ::wire_keep::held
  variable ::wire_keep::property
  if { $held } {
    utl::error FLW 9669 "nets are held already, release them first"
  }
  if { [llength $nets] == 0 } {
    utl::error FLW 9668 "no nets given to hold"
  }
  set block [ord::get_db_block]
  set shape_count 0

  # checks before any net changes
  set names [dict create]
  foreach net $nets {
    set name [$net getName]
    if { [dict exists $names $name] || [odb::dbIntProperty_find $net $property] != "NULL" } {
      utl::error FLW 9669 "net $name is held already"
    }
    dict set names $name 1
    if { [$net getWire] == "NULL" } {
      utl::error FLW 9670 "net $name has no routed wire to hold"
    }
    if { [$net isSpecial] || [llength [$net getSWires]] > 0 } {
      utl::error FLW 9671 "net $name is special or has special wiring already"
    }
  }

  # The record of an earlier round is replaced.
  set records [dict create]
  set held 1
  foreach net $nets {
    set wire [$net getWire]
    set shapes [wire_keep_shapes $wire]
    dict set records [$net getName] [dict create \
      net    $net \
      wire   $wire \
      path   [wire_keep_path $wire] \
      shapes [wire_keep_shape_names $shapes] \
      guides [wire_keep_guides $net]]

    # special copy
    # The shapes already carry the wire end extensions. The router extends
    # a special box of shape type NONE by half its width at each end, and
    # takes a box of any other type as drawn, so the boxes are COREWIRE.
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if { [lindex $shape 0] eq "via" } {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape kind layer x_low y_low x_high y_high
        odb::dbSBox_create $swire $layer $x_low $y_low $x_high $y_high COREWIRE
      }
    }

    # The router stops on the guides of a special net (DRT-0218).
    $net clearGuides
    $wire detach
    $net setSpecial
    odb::dbIntProperty_create $net $property [llength $shapes]
    incr shape_count [llength $shapes]
  }

  wire_keep_clear_access $block
  utl::info FLW 9672 "held [llength $nets] nets with $shape_count shapes"
  return [llength $nets]
}

# Release
proc wire_keep_release { } {
  variable ::wire_keep::records
  variable ::wire_keep::held
  variable ::wire_keep::property
  set block [ord::get_db_block]
  if { !$held || [dict size $records] == 0 } {
    utl::error FLW 9673 "no held nets recorded, nothing to release"
  }

  # Every net marked held must have a record, or its wire is lost.
  foreach net [$block getNets] {
    if { [odb::dbIntProperty_find $net $property] != "NULL"
         && ![dict exists $records [$net getName]] } {
      utl::error FLW 9674 "net [$net getName] is marked held but has no record"
    }
  }

  set replaced 0
  dict for { name record } $records {
    set net [$block findNet $name]
    if { $net == "NULL" || $net ne [dict get $record net] } {
      utl::error FLW 9674 "held net $name is gone from the block"
    }
    set held [odb::dbIntProperty_find $net $property]
    if { $held == "NULL" } {
      utl::error FLW 9674 "held net $name has lost its mark"
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial

    # attach destroys any wire the router left on the net
    if { [$net getWire] != "NULL" } {
      incr replaced
    }
    [dict get $record wire] attach $net

    foreach guide [dict get $record guides] {
      lassign $guide layer via_layer x_low y_low x_high y_high congested jumper term
      set made [odb::dbGuide_create $net $layer $via_layer \
        [odb::new_Rect $x_low $y_low $x_high $y_high] $congested]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $term
    }
    odb::dbProperty_destroy $held
  }

  set held 0
  wire_keep_clear_access $block
  if { $replaced > 0 } {
    utl::warn FLW 9664 "router wires on $replaced held nets replaced by the saved wires"
  }
  utl::info FLW 9663 "released [dict size $records] nets"
  return [dict size $records]
}

# Compare
proc wire_keep_compare { } {
  variable ::wire_keep::records
  variable ::wire_keep::held
  set block [ord::get_db_block]
  if { [dict size $records] == 0 } {
    utl::error FLW 9665 "no wire record to compare with"
  }
  if { $held } {
    utl::error FLW 9665 "held nets are not released yet, nothing to compare"
  }
  set differ 0
  set missing 0
  set shown 0
  dict for { name record } $records {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getWire] == "NULL" } {
      incr missing
      if { $shown < 10 } {
        utl::warn FLW 9662 "held net $name has no wire"
        incr shown
      }
      continue
    }
    set wire [$net getWire]
    set path [wire_keep_path $wire]
    set shapes [wire_keep_shape_names [wire_keep_shapes $wire]]
    set reason {}
    if { [$net isSpecial] || [llength [$net getSWires]] > 0 } {
      set reason "is still special"
    } elseif { $path ne [dict get $record path] } {
      set reason "path differs: [wire_keep_first_difference [dict get $record path] $path]"
    } elseif { $shapes ne [dict get $record shapes] } {
      set reason "shapes differ: [wire_keep_first_difference [dict get $record shapes] $shapes]"
    }
    if { $reason ne {} } {
      incr differ
      if { $shown < 10 } {
        utl::warn FLW 9662 "held net $name $reason"
        incr shown
      }
    }
  }
  set equal [expr { [dict size $records] - $differ - $missing }]
  utl::info FLW 9661 "wire compare: $equal of [dict size $records] held nets equal, $differ differ, $missing without wire"
  if { $differ > 0 || $missing > 0 } {
    utl::error FLW 9665 "$differ held nets differ from their record and $missing have no wire"
  }
  return $differ
}

proc wire_keep_first_difference { saved current } {
  set count [expr { max([llength $saved], [llength $current]) }]
  for { set index 0 } { $index < $count } { incr index } {
    if { [lindex $saved $index] ne [lindex $current $index] } {
      return "item $index saved {[lindex $saved $index]} now {[lindex $current $index]}"
    }
  }
  return "none"
}

# Rebuild from a record
# Replaces the net's wire with one encoded from a path record, as made by
# wire_keep_path. Used for repair and for testing compare.
proc wire_keep_encode { net path } {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  set count [llength $path]

  for { set index 0 } { $index < $count } { incr index } {
    set item [lindex $path $index]
    set kind [lindex $item 0]

    # a rule item belongs to the path item before it
    set rule NULL
    if { $kind in {path junction short virtual} } {
      set next [lindex $path [expr { $index + 1 }]]
      if { [lindex $next 0] eq "rule" } {
        set rule [wire_keep_find_rule $block $tech [lindex $next 1] [lindex $next 2]]
        incr index
      }
    }

    switch -- $kind {
      path {
        lassign $item kind layer type
        set layer [$tech findLayer $layer]
        if { $rule == "NULL" } {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      junction {
        lassign $item kind ordinal type
        if { $rule == "NULL" } {
          $encoder newPath [lindex $junctions $ordinal] $type
        } else {
          $encoder newPath [lindex $junctions $ordinal] $type $rule
        }
      }
      short - virtual {
        lassign $item kind ordinal layer type
        set command [expr { $kind eq "short" ? "newPathShort" : "newPathVirtualWire" }]
        set arguments [list [lindex $junctions $ordinal] [$tech findLayer $layer] $type]
        if { $rule != "NULL" } {
          lappend arguments $rule
        }
        $encoder $command {*}$arguments
      }
      point {
        lappend junctions [$encoder addPoint {*}[lrange $item 1 end]]
      }
      via {
        lappend junctions [$encoder addVia [$block findVia [lindex $item 1]]]
      }
      tech_via {
        lappend junctions [$encoder addTechVia [$tech findVia [lindex $item 1]]]
      }
      rect {
        $encoder addRect {*}[lrange $item 1 end]
      }
      iterm {
        $encoder addITerm [$block findITerm [lindex $item 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $item 1]]
      }
      default {
        utl::error FLW 9660 "path item $item of net [$net getName] cannot be encoded"
      }
    }
  }
  $encoder end
  return $wire
}

proc wire_keep_find_rule { block tech rule_name layer_name } {
  set rule [$block findNonDefaultRule $rule_name]
  if { $rule == "NULL" } {
    set rule [$tech findNonDefaultRule $rule_name]
  }
  if { $rule == "NULL" } {
    utl::error FLW 9660 "no non-default rule $rule_name"
  }
  set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
  if { $layer_rule == "NULL" } {
    utl::error FLW 9660 "rule $rule_name has no layer rule on $layer_name"
  }
  return $layer_rule
}
