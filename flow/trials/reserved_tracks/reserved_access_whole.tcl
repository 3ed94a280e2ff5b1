# ----------------------------------------------------------------------
# reserved_access_whole.tcl
# Face openings closed over the whole track width, trial
# ----------------------------------------------------------------------

# Trial form of flow/rules/reserved_access.tcl: the keep-out covers the
# whole width of the track from TRIAL_START um past the face (0 and 1.2
# were tried) to the end of the opening, in place of the slice along the
# far edge. Run with route_check_whole.tcl. Both forms left met4 spacing
# markers between the keep-out and the stubs and vias of pins beside the
# track (runs record, Section 8.14). This file was written again from the
# flow's form after the trials ran; it chooses the same openings, 120 on
# the post-route result of release14, as the trial runs did.

# The floorplan (reserved_tracks.tcl) leaves a reserved met4 track open
# for 3.0 um past a macro face wherever a met4 signal pin of the macro lies
# on the track or within 0.40 um of it, since the access stub of such a pin
# leaves the macro on met4 closer than the spacing. The router then uses
# the opening freely: in run release14 it crossed seven openings whose
# pins lie beside the track with met4 jogs. A jog that crosses a track
# cannot pass a keep-out on any part of it, so each opening whose pins lie
# beside the track, all on one side, gets a temporary keep-out slice along
# the track's far edge while the nets with met4 on the track there are
# routed again. A pin on the track keeps its opening. The keep-outs go once
# the route is done.

# Call sequence around one detailed_route with no net held:
#   set closed [reserved_access_close $block]
#   detailed_route ...
#   reserved_access_open $block $closed

namespace eval reserved_access {
  # The floorplan's reserved tracks
  variable origin 0.46
  variable pitch  3.68
  variable width  0.30
  variable reach  3.0
  variable clear  0.40
  # A pin beside the track lies closer to it than the met4 spacing
  # (0.3 um), and so do its stub and via, which the router takes up to
  # 2 um past the face, so a keep-out over the whole track there breaks
  # the spacing to them. The keep-out is a slice along the far edge of the
  # track, as wide as the gap less the margin, and no narrower than least.
  variable margin 0.005
  variable least  0.02
}

# Boxes of met4 signal pins of a placed macro, with their names
proc reserved_access_pins { inst met4 } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] == $met4 } {
          lappend pins [list [$inst getName]/[$mterm getName] [$iterm getBBox]]
          break
        }
      }
    }
  }
  return $pins
}

# Keep-outs on the openings that no pin needs, and the wires of the nets
# with met4 on them removed. Returns the keep-outs made.
proc reserved_access_close { block } {
  set dbu   [$block getDbUnitsPerMicron]
  set met4  [[[ord::get_db] getTech] findLayer met4]
  set die   [$block getDieArea]
  set half  [expr { int(round($reserved_access::width * $dbu / 2.0)) }]
  set clear [expr { int(round($reserved_access::clear * $dbu)) }]
  set reach [expr { int(round($reserved_access::reach * $dbu)) }]
  set margin [expr { int(round($reserved_access::margin * $dbu)) }]
  set least  [expr { int(round($reserved_access::least * $dbu)) }]

  # Openings whose pins all lie beside the track, on one side
  set boxes  {}
  set tracks {}
  set kept   0
  set narrow 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    set outline [$inst getBBox]
    set pins [reserved_access_pins $inst $met4]
    set k 0
    while { 1 } {
      set centre [expr { int(round(($reserved_access::origin + $k * $reserved_access::pitch) * $dbu)) }]
      incr k
      if { $centre + $half > [$die xMax] } {
        break
      }
      if { $centre - $half < [$die xMin] || [$outline xMax] <= $centre - $half || [$outline xMin] >= $centre + $half } {
        continue
      }
      foreach face {south north} {
        set west {}
        set east {}
        set on   0
        foreach pin $pins {
          lassign $pin name box
          if { $face eq "south" && [$box yMin] != [$outline yMin] } {
            continue
          }
          if { $face eq "north" && [$box yMax] != [$outline yMax] } {
            continue
          }
          if { [$box xMax] <= $centre - $half - $clear || [$box xMin] >= $centre + $half + $clear } {
            continue
          }
          if { [$box xMax] <= $centre - $half } {
            lappend west [expr { $centre - $half - [$box xMax] }]
          } elseif { [$box xMin] >= $centre + $half } {
            lappend east [expr { [$box xMin] - $centre - $half }]
          } else {
            incr on
          }
        }
        if { [llength $west] + [llength $east] + $on == 0 } {
          continue
        }
        if { $on > 0 || ([llength $west] > 0 && [llength $east] > 0) } {
          incr kept
          continue
        }
        # Trial: the whole width of the track, from start past the face
        set start [expr { int(round($::env(TRIAL_START) * $dbu)) }]
        set xl [expr { $centre - $half }]
        set xh [expr { $centre + $half }]
        if { $face eq "south" } {
          set yl [expr { [$outline yMin] - $reach }]
          set yh [expr { [$outline yMin] - $start }]
        } else {
          set yl [expr { [$outline yMax] + $start }]
          set yh [expr { [$outline yMax] + $reach }]
        }
        lappend boxes [list $xl $yl $xh $yh]
        lappend tracks [list [expr { $centre - $half }] $yl [expr { $centre + $half }] $yh]
      }
    }
  }

  # Nets with met4 on those openings
  set items [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    set hit 0
    $items begin [$net getWire]
    while { !$hit && [$items getNextPath $path] } {
      while { [$items getNextShape $item] } {
        set shape [$item cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          if { [$via getBottomLayer] != $met4 && [$via getTopLayer] != $met4 } {
            continue
          }
        } elseif { [$shape getTechLayer] != $met4 } {
          continue
        }
        foreach box $tracks {
          lassign $box xl yl xh yh
          if { [$shape xMax] > $xl && [$shape xMin] < $xh && [$shape yMax] > $yl && [$shape yMin] < $yh } {
            set hit 1
            break
          }
        }
        if { $hit } {
          break
        }
      }
    }
    if { $hit } {
      lappend nets $net
    }
  }

  set closed {}
  foreach box $boxes {
    lappend closed [odb::dbObstruction_create $block $met4 {*}$box]
  }
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 9760 [format "reserved track openings: %d kept for pins on the track or on both sides, %d kept for pins closer than %.3f um, %d closed while %d nets with met4 on the track there are routed again: %s" \
    $kept $narrow [expr { ($least + $margin) / double($dbu) }] [llength $boxes] [llength $nets] [lmap net $nets { $net getName }]]
  return $closed
}

# The keep-outs go; a routed shape on one of them stops the flow.
proc reserved_access_open { block closed } {
  set met4  [[[ord::get_db] getTech] findLayer met4]
  set boxes {}
  foreach obstruction $closed {
    set box [$obstruction getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
  set items [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  set left {}
  foreach net [$block getNets] {
    if { [$net getWire] == "NULL" } {
      continue
    }
    $items begin [$net getWire]
    while { [$items getNextPath $path] } {
      while { [$items getNextShape $item] } {
        set shape [$item cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          if { [$via getBottomLayer] != $met4 && [$via getTopLayer] != $met4 } {
            continue
          }
        } elseif { [$shape getTechLayer] != $met4 } {
          continue
        }
        foreach box $boxes {
          lassign $box xl yl xh yh
          if { [$shape xMax] > $xl && [$shape xMin] < $xh && [$shape yMax] > $yl && [$shape yMin] < $yh } {
            lappend left [$net getName]
          }
        }
      }
    }
  }
  if { [llength $left] > 0 } {
    utl::error FLW 9761 "[llength $left] routed met4 shapes on closed reserved track openings: [lsort -unique $left]"
  }
  utl::info FLW 9761 "reserved track openings: [llength $boxes] keep-outs removed, no routed shape on them"
}
