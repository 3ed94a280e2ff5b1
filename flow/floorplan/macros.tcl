# ----------------------------------------------------------------------
# macros.tcl
# SRAM rows, offsets on reserved tracks, channel blockages
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

set sram_master    sky130_sram_1kbyte_1rw1r_32x256_8
set south_channel  110.0
set north_channel  170.0
set west_margin    230.0
set bank_gap        70.0

# Reserved met4 tracks of the chip, from the die origin
set track_origin    0.46
set reserved_pitch  3.68
set reserved_width  0.30
set pin_clearance   0.40

# A top macro edge 0.8 um above a multiple of 6.9 um routed clean on this
# SRAM, other phases overflowed at the face, so both rows are snapped to it.
set face_grid   6.9
set face_phase  0.8

# slot name, instance pattern, row, column, orientation
set slots {
  stage1_bank0 {u_ring[./]u_stage1_bank0[./]u_sram}                south 0 R0
  stage1_bank1 {u_ring[./]u_stage1_bank1[./]u_sram}                south 1 R0
  stage1_bank2 {u_ring[./]u_stage1_bank2[./]u_sram}                south 2 R0
  table_b      {u_control[./]u_stats[./]u_table_b[./]u_sram}       south 3 R0
  stage2_bank0 {u_ring[./]u_stage2_bank0[./]u_sram}                north 0 MX
  stage2_bank1 {u_ring[./]u_stage2_bank1[./]u_sram}                north 1 MX
  stage2_bank2 {u_ring[./]u_stage2_bank2[./]u_sram}                north 2 MX
  table_a      {u_control[./]u_stats[./]u_table_a[./]u_sram}       north 3 MX
}

# ----------------------------------------------------------------------
# Find macros
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set met4  [$tech findLayer met4]

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $sram_master } {
    lappend srams $inst
  }
}
if { [llength $srams] != 8 } {
  utl::error FLW 9501 "expected 8 instances of $sram_master, found [llength $srams]"
}

proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

set placement {}
foreach {slot pattern row column orient} $slots {
  set found {}
  foreach inst $srams {
    if { [regexp "^${pattern}\$" [plain_name $inst]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 9502 "slot $slot matches [llength $found] macros"
  }
  lappend placement [list $slot [lindex $found 0] $row $column $orient]
}

# ----------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------

set master      [[lindex $srams 0] getMaster]
set sram_width  [expr { [$master getWidth] / double($dbu) }]
set sram_height [expr { [$master getHeight] / double($dbu) }]

set core     [$block getCoreArea]
set core_lx  [expr { [$core xMin] / double($dbu) }]
set core_ly  [expr { [$core yMin] / double($dbu) }]
set core_ux  [expr { [$core xMax] / double($dbu) }]
set core_uy  [expr { [$core yMax] / double($dbu) }]

proc snap_top { top grid phase } {
  return [expr { floor(($top - $phase) / $grid + 0.5) * $grid + $phase }]
}

set south_top [expr { $core_ly + $south_channel + $sram_height }]
set north_top [expr { $core_uy - $north_channel }]
set south_y   [expr { [snap_top $south_top $face_grid $face_phase] - $sram_height }]
set north_y   [expr { [snap_top $north_top $face_grid $face_phase] - $sram_height }]
set middle    [expr { $north_y - $south_y - $sram_height }]
set east      [expr { $core_ux - $core_lx - $west_margin - 4 * $sram_width - 3 * $bank_gap }]
if { $middle < 300.0 || $east < 14.0 } {
  utl::error FLW 9503 [format "core too small for the macro rows: channel A %.1f um, east margin %.1f um" \
    $middle $east]
}
utl::info FLW 9504 [format "channels: S %.2f, A %.2f, B %.2f um, east margin %.2f um" \
  [expr { $south_y - $core_ly }] $middle [expr { $core_uy - $north_y - $sram_height }] $east]

# ----------------------------------------------------------------------
# Offset search
# ----------------------------------------------------------------------

# met4 signal pin spans of the master in x, relative to its origin
set pin_spans {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] == $met4 } {
        lappend pin_spans [list [$mterm getName] \
          [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
      }
    }
  }
}

# Count the pins whose met4 shape overlaps a reserved track's keep-out or
# lies closer to it than the clearance, since each opens the track at the face.
proc reserved_pin_count { origin_x pin_spans origin pitch width } {
  set half  [expr { $width / 2.0 }]
  set count 0
  foreach span $pin_spans {
    lassign $span name lo hi
    set lo [expr { $origin_x + $lo }]
    set hi [expr { $origin_x + $hi }]
    set first [expr { int(floor(($lo - $origin - $half) / $pitch)) }]
    for { set k $first } { $k <= $first + 1 } { incr k } {
      set centre [expr { $origin + $k * $pitch }]
      if { $hi > $centre - $half && $lo < $centre + $half } {
        incr count
        break
      }
    }
  }
  return $count
}

# R0 and MX keep x, so one search serves both rows
set site_width [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]
set steps [expr { int(round($reserved_pitch / $site_width)) }]

set report [open $::env(REPORTS_DIR)/macro_offsets.rpt w]
puts $report [format "%-14s %-40s %-4s %10s %10s %7s %5s" slot instance orient x_um y_um dx_um pins]

foreach entry $placement {
  lassign $entry slot inst row column orient
  set slot_x [expr { $core_lx + $west_margin + $column * ($sram_width + $bank_gap) }]
  set slot_x [expr { ceil(($slot_x - $core_lx) / $site_width - 1e-6) * $site_width + $core_lx }]
  set best_dx 0.0
  set best_count -1
  for { set step 0 } { $step < $steps } { incr step } {
    set dx [expr { $step * $site_width }]
    set count [reserved_pin_count [expr { $slot_x + $dx }] $pin_spans \
      $track_origin $reserved_pitch [expr { $reserved_width + 2.0 * $pin_clearance }]]
    if { $best_count < 0 || $count < $best_count } {
      set best_count $count
      set best_dx $dx
    }
  }
  set x [expr { $slot_x + $best_dx }]
  set y [expr { $row == "south" ? $south_y : $north_y }]

  # place_macro takes the lower left of the placed outline for every orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  puts $report [format "%-14s %-40s %-4s %10.3f %10.3f %7.2f %5d" \
    $slot [plain_name $inst] $orient $x $y $best_dx $best_count]
}
close $report

# ----------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------

# Soft blockages keep global placement out of the gaps between banks, where
# it otherwise packs logic and global routing overflows at the mouths.
# Repair and legalization may still put buffers there.
foreach row {south north} {
  set y_lo [expr { $row == "south" ? $south_y : $north_y }]
  set y_hi [expr { $y_lo + $sram_height }]
  for { set column 0 } { $column < 3 } { incr column } {
    set left  {}
    set right {}
    foreach entry $placement {
      lassign $entry slot inst entry_row entry_column
      if { $entry_row != $row } { continue }
      if { $entry_column == $column } { set left $inst }
      if { $entry_column == $column + 1 } { set right $inst }
    }
    set x_lo [[$left getBBox] xMax]
    set x_hi [[$right getBBox] xMin]
    set blockage [odb::dbBlockage_create $block $x_lo [expr { int(round($y_lo * $dbu)) }] \
      $x_hi [expr { int(round($y_hi * $dbu)) }]]
    $blockage setSoft
  }
}

