# ----------------------------------------------------------------------
# reserved_tracks.tcl
# met4 keep-outs on the chip's reserved tracks
# ----------------------------------------------------------------------

set track_origin   0.46
set reserved_pitch 3.68
set reserved_width 0.30
set face_reach     3.0
set pin_clearance  0.40

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set met4  [[[ord::get_db] getTech] findLayer met4]
set die   [$block getDieArea]
set half  [expr { int(round($reserved_width * $dbu / 2.0)) }]
set clear [expr { int(round($pin_clearance * $dbu)) }]

# ----------------------------------------------------------------------
# Macros and their met4 signal pins
# ----------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}

# Pins are read from the placed instance, so the orientation is already in.
proc met4_signal_pins { inst layer } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] == $layer } {
          lappend pins [list [$mterm getName] [$iterm getBBox]]
        }
      }
    }
  }
  return $pins
}

# ----------------------------------------------------------------------
# Interruptions and keep-outs
# ----------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/reserved_tracks.rpt w]
puts $report [format "%-10s %-10s %-10s %-44s %s" x_um y_lo_um y_hi_um macro pins]

set tracks       0
set obstructions 0
set interrupted  0
set k 0
while { 1 } {
  set centre [expr { int(round(($track_origin + $k * $reserved_pitch) * $dbu)) }]
  incr k
  if { $centre - $half < [$die xMin] } { continue }
  if { $centre + $half > [$die xMax] } { break }
  incr tracks

  set gaps {}
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$box xMax] <= $centre - $half || [$box xMin] >= $centre + $half } {
      continue
    }
    set y_lo  [$box yMin]
    set y_hi  [$box yMax]
    set names {}
    foreach pin [met4_signal_pins $inst $met4] {
      lassign $pin name pin_box
      # A pin beside the track also opens it at the face, since its access
      # stub leaves the macro on met4 closer than the met4 spacing.
      if { [$pin_box xMax] <= $centre - $half - $clear || [$pin_box xMin] >= $centre + $half + $clear } {
        continue
      }
      lappend names $name
      if { [$pin_box yMin] == [$box yMin] } {
        set y_lo [expr { [$box yMin] - int(round($face_reach * $dbu)) }]
      }
      if { [$pin_box yMax] == [$box yMax] } {
        set y_hi [expr { [$box yMax] + int(round($face_reach * $dbu)) }]
      }
    }
    lappend gaps [list $y_lo $y_hi]
    incr interrupted [expr { $y_hi - $y_lo }]
    puts $report [format "%-10.3f %-10.3f %-10.3f %-44s %s" [expr { $centre / double($dbu) }] \
      [expr { $y_lo / double($dbu) }] [expr { $y_hi / double($dbu) }] \
      [string map {\\ ""} [$inst getName]] [join $names " "]]
  }

  set y [$die yMin]
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap y_lo y_hi
    if { $y_lo > $y } {
      odb::dbObstruction_create $block $met4 [expr { $centre - $half }] $y \
        [expr { $centre + $half }] $y_lo
      incr obstructions
    }
    set y [expr { max($y, $y_hi) }]
  }
  if { $y < [$die yMax] } {
    odb::dbObstruction_create $block $met4 [expr { $centre - $half }] $y \
      [expr { $centre + $half }] [$die yMax]
    incr obstructions
  }
}

puts $report [format "reserved tracks %d, keep-outs %d, interrupted length %.3f um" \
  $tracks $obstructions [expr { $interrupted / double($dbu) }]]
close $report
utl::info FLW 9521 [format "reserved met4 tracks: %d, keep-outs %d, interrupted by macros %.3f um" \
  $tracks $obstructions [expr { $interrupted / double($dbu) }]]

# ----------------------------------------------------------------------
# Straps between reserved tracks
# ----------------------------------------------------------------------

set clashes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire getTechLayer] != $met4 || [$wire isVia] } {
        continue
      }
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if { [$box getTechLayer] != $met4 } { continue }
        if { [$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]
             && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax] } {
          incr clashes
        }
      }
    }
  }
}
if { $clashes > 0 } {
  utl::error FLW 9522 "$clashes met4 supply shapes lie on reserved tracks"
}
