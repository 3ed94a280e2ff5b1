# ----------------------------------------------------------------------
# utilization.tcl
# Core utilization of cells and macros
# ----------------------------------------------------------------------

# Target range of the floorplan, in percent
set lowest  40.0
set highest 56.0

# Counted as the placer counts it: standard cells and macros over the core.
# Taps, fillers, decaps and antenna diodes are left out of the cells.
set skipped {tapvpwrvgnd|__fill_|__decap_|__fakediode}

proc stop { text } {
  puts "utilization: $text"
  puts "utilization: FAIL, not judged"
  exit 1
}

set has_odb [expr { [info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne "" }]
set has_def [expr { [info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne "" }]
if { $has_odb == $has_def } {
  stop "set exactly one of CHECK_ODB and CHECK_DEF"
}
set design [expr { $has_odb ? $::env(CHECK_ODB) : $::env(CHECK_DEF) }]
if { ![file isfile $design] } {
  stop "missing input $design"
}
if { $has_odb } {
  read_db $design
} else {
  if { ![info exists ::env(CHECK_LEFS)] || $::env(CHECK_LEFS) eq "" } {
    stop "CHECK_LEFS is not set for the DEF"
  }
  foreach lef $::env(CHECK_LEFS) {
    if { ![file isfile $lef] } {
      stop "missing input $lef"
    }
    read_lef $lef
  }
  read_def $design
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr { ([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / $dbu / $dbu }]
if { $core_area <= 0 } {
  stop "the core of $design has no area"
}

# ----------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    incr macros
  } elseif { [$master getType] == "CORE" && ![regexp $skipped [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  } else {
    continue
  }
  if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER} } {
    incr unplaced
  }
}
if { $cells == 0 } {
  stop "no standard cell in $design"
}

set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set free_area   [expr { $core_area - $macro_area }]
set cell_share  [expr { $free_area > 0 ? 100.0 * $cell_area / $free_area : 0.0 }]
set verdict [expr { $utilization >= $lowest && $utilization <= $highest && $unplaced == 0 ? "PASS" : "FAIL" }]

puts [format "utilization: core         %.1f x %.1f um, %.4f mm2" \
  [expr { ([$core xMax] - [$core xMin]) / double($dbu) }] \
  [expr { ([$core yMax] - [$core yMin]) / double($dbu) }] [expr { $core_area / 1e6 }]]
puts [format "utilization: cells        %d, %.4f mm2" $cells [expr { $cell_area / 1e6 }]]
puts [format "utilization: macros       %d, %.4f mm2" $macros [expr { $macro_area / 1e6 }]]
puts [format "utilization: unplaced     %d" $unplaced]
puts [format "utilization: cells over the core less the macros %.1f%% (not judged)" $cell_share]
puts [format "utilization: %s %.1f%% of cells and macros over the core, target %.0f to %.0f%%, %s" \
  $verdict $utilization $lowest $highest [file tail $design]]
if { $verdict ne "PASS" } {
  exit 1
}
