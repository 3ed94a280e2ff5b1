# ----------------------------------------------------------------------
# compliance.tcl
# Reserved tracks, clock layers and padding of a routed layout
# ----------------------------------------------------------------------

# Reserved met4 tracks of the chip
set track_origin   0.46
set reserved_pitch 3.68
set reserved_width 0.30

# A shape on a reserved track within this of a macro face is counted apart,
# to name its cause. It is counted all the same.
set face_zone      5.0

# Shapes of a clock trunk net below met3 (or on met5) count as pin access
# when they lie inside the box of one of the net's own pins grown by this.
set access_reach   2.0
set clock_layers   {met3 met4}
set listed_max     50

proc stop { text } {
  puts "compliance: $text"
  puts "compliance: FAIL, the inputs could not be read"
  if { [info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" } {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set handle [open $::env(CHECK_REPORT) w]
    puts $handle "Compliance not judged\n\n$text\n\nResult FAIL"
    close $handle
  }
  exit 1
}

proc um { value } {
  global dbu
  return [format %.3f [expr { $value / double($dbu) }]]
}

proc box_text { xl yl xh yh } {
  return "([um $xl] [um $yl]) ([um $xh] [um $yh])"
}

proc plain { name } {
  return [string map {\\ ""} $name]
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

foreach name {CHECK_LIBS CHECK_TRACKS CHECK_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set has_odb [expr { [info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne "" }]
set has_def [expr { [info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne "" }]
if { $has_odb == $has_def } {
  stop "set exactly one of CHECK_ODB and CHECK_DEF"
}
set design [expr { $has_odb ? $::env(CHECK_ODB) : $::env(CHECK_DEF) }]
set inputs [concat [list $design $::env(CHECK_TRACKS)] $::env(CHECK_LIBS)]
if { $has_def } {
  if { ![info exists ::env(CHECK_LEFS)] || $::env(CHECK_LEFS) eq "" } {
    stop "CHECK_LEFS is not set for the DEF"
  }
  set inputs [concat $inputs $::env(CHECK_LEFS)]
}
foreach path $inputs {
  if { ![file isfile $path] } {
    stop "missing input $path"
  }
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if { $has_odb } {
  read_db $design
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $design
}

set block [ord::get_db_block]
if { $block == "NULL" } {
  stop "no block in $design"
}
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set met4 [$tech findLayer met4]
if { $met4 == "NULL" } {
  stop "the technology has no met4"
}

# ----------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------

set half  [expr { int(round($reserved_width * $dbu / 2.0)) }]
set pitch [expr { int(round($reserved_pitch * $dbu)) }]
set first [expr { int(round($track_origin * $dbu)) }]
set zone  [expr { int(round($face_zone * $dbu)) }]

set centres {}
for { set centre $first } { $centre + $half <= [$die xMax] } { incr centre $pitch } {
  if { $centre - $half >= [$die xMin] } {
    lappend centres $centre
  }
}
if { [llength $centres] == 0 } {
  stop "no reserved track crosses the die"
}
set is_track {}
foreach centre $centres {
  dict set is_track $centre 1
}

# ----------------------------------------------------------------------
# Macro outlines on the tracks
# ----------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    dict set macros [plain [$inst getName]] $inst
  }
}

# Per track: {y_lo y_hi macro} of every macro that crosses it
set outlines {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  foreach centre $centres {
    if { [$box xMax] > $centre - $half && [$box xMin] < $centre + $half } {
      dict lappend outlines $centre [list [$box yMin] [$box yMax] $name]
    }
  }
}

# Length covered by a list of {lo hi} spans, overlaps counted once
proc covered_length { spans } {
  set total 0
  set top   {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span lo hi
    if { $top eq {} || $lo >= $top } {
      incr total [expr { $hi - $lo }]
      set top $hi
    } elseif { $hi > $top } {
      incr total [expr { $hi - $top }]
      set top $hi
    }
  }
  return $total
}

set interrupted 0
dict for {centre spans} $outlines {
  incr interrupted [covered_length $spans]
}

# ----------------------------------------------------------------------
# Interruption list
# ----------------------------------------------------------------------

set handle [open $::env(CHECK_TRACKS)]
set rows   [split [read $handle] \n]
close $handle

set gaps        {}
set listed      {}
set summary     {}
set bad_rows    {}
set extended    0
set extension   0
set header_seen 0
set number      0
foreach row $rows {
  incr number
  if { [string trim $row] eq "" || [string index [string trim $row] 0] eq "#" } {
    continue
  }
  set fields [regexp -all -inline {\S+} $row]
  if { !$header_seen } {
    if { [lrange $fields 0 4] ne {x_um y_lo_um y_hi_um macro pins} || [llength $fields] != 5 } {
      stop "$::env(CHECK_TRACKS) line $number is not the header: $row"
    }
    set header_seen 1
    continue
  }
  if { [regexp {^reserved tracks (\d+), keep-outs (\d+), interrupted length ([0-9.]+) um$} \
          [string trim $row] -> count_tracks count_keepouts count_length] } {
    if { $summary ne {} } {
      stop "$::env(CHECK_TRACKS) line $number is a second summary"
    }
    set summary [list $count_tracks $count_keepouts $count_length]
    continue
  }
  if { $summary ne {} } {
    stop "$::env(CHECK_TRACKS) line $number follows the summary: $row"
  }
  lassign $fields x_um lo_um hi_um name
  set pins [lrange $fields 4 end]
  if { [llength $fields] < 4 || ![string is double -strict $x_um]
       || ![string is double -strict $lo_um] || ![string is double -strict $hi_um] } {
    stop "$::env(CHECK_TRACKS) line $number is not an interruption: $row"
  }
  set centre [expr { int(round($x_um * $dbu)) }]
  set lo     [expr { int(round($lo_um * $dbu)) }]
  set hi     [expr { int(round($hi_um * $dbu)) }]

  # A span is the floorplan's opening in the keep-out. It excuses no shape,
  # but it must match the macros, or the report is of another floorplan.
  set problem {}
  if { ![dict exists $is_track $centre] } {
    set problem "x is not a reserved track"
  } elseif { ![dict exists $macros $name] } {
    set problem "no macro $name"
  } else {
    set box [[dict get $macros $name] getBBox]
    set past [expr { max(0, [$box yMin] - $lo) + max(0, $hi - [$box yMax]) }]
    if { [$box xMax] <= $centre - $half || [$box xMin] >= $centre + $half } {
      set problem "$name does not cross the track"
    } elseif { $lo > [$box yMin] || $hi < [$box yMax] } {
      set problem "span does not cover the outline of $name"
    } elseif { $past > 0 && [llength $pins] == 0 } {
      set problem "span reaches past a face with no macro pin at the track"
    } elseif { [dict exists $listed $centre,$name] } {
      set problem "listed twice"
    }
  }
  if { $problem ne {} } {
    lappend bad_rows "line $number: $problem: [string trim $row]"
    continue
  }
  dict set listed $centre,$name [list $centre $lo $hi $name $pins]
  dict lappend gaps $centre [list $lo $hi]
  if { $past > 0 } {
    incr extended
    incr extension $past
  }
}
if { !$header_seen } {
  stop "$::env(CHECK_TRACKS) has no header"
}
if { $summary eq {} } {
  stop "$::env(CHECK_TRACKS) has no summary line"
}
if { [dict size $listed] + [llength $bad_rows] == 0 } {
  stop "$::env(CHECK_TRACKS) lists no interruption"
}

# every crossing of a macro and a track is listed
dict for {centre spans} $outlines {
  foreach span $spans {
    set name [lindex $span 2]
    if { ![dict exists $listed $centre,$name] } {
      lappend bad_rows "no interruption listed for $name at x = [um $centre]"
    }
  }
}

set opened 0
dict for {centre spans} $gaps {
  incr opened [covered_length $spans]
}
lassign $summary count_tracks count_keepouts count_length
if { $count_tracks != [llength $centres] } {
  lappend bad_rows "summary gives $count_tracks tracks, the die has [llength $centres]"
}
if { abs($count_length * $dbu - $opened) > 1 } {
  lappend bad_rows "summary gives $count_length um interrupted, the listed spans add up to [um $opened] um"
}

# ----------------------------------------------------------------------
# Shapes on reserved tracks
# ----------------------------------------------------------------------

# Tracks whose x span a box overlaps
proc reserved_hits { xl xh } {
  global first pitch half is_track
  set hits {}
  set k [expr { int(floor(double($xl - $half - $first) / $pitch)) }]
  for { set centre [expr { $first + $k * $pitch }] } { $centre - $half < $xh } { incr centre $pitch } {
    if { $xh > $centre - $half && $xl < $centre + $half && [dict exists $is_track $centre] } {
      lappend hits $centre
    }
  }
  return $hits
}

# Where a shape lies along its track, as {face|inside|elsewhere text}. A
# face is the south or north edge of a macro that the track crosses.
proc track_place { centre yl yh } {
  global outlines zone
  set nearest {}
  set inside  {}
  if { [dict exists $outlines $centre] } {
    foreach outline [dict get $outlines $centre] {
      lassign $outline lo hi name
      foreach face [list $lo $hi] side {south north} {
        set distance [expr { max(0, $yl - $face, $face - $yh) }]
        if { $distance <= $zone && ($nearest eq {} || $distance < [lindex $nearest 0]) } {
          set nearest [list $distance "$name $side face, [um $distance] um"]
        }
      }
      if { $yl >= $lo && $yh <= $hi } {
        set inside "inside $name"
      }
    }
  }
  if { $nearest ne {} } {
    return [list face [lindex $nearest 1]]
  }
  if { $inside ne {} } {
    return [list inside $inside]
  }
  return {elsewhere elsewhere}
}

# Wire and via shapes of a net: {via|wire layer xl yl xh yh}, where the
# layer of a via is its bottom and top layer joined by a dash
set path_items [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes { net } {
  global path_items path path_shape
  set shapes {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $shapes
  }
  $path_items begin $wire
  while { [$path_items getNextPath $path] } {
    while { [$path_items getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set kind  via
        set layer [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
      } else {
        set kind  wire
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $kind $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Hits as {kind place net layer track box where}
set track_hits {}
proc track_hit { kind net layer xl yl xh yh } {
  global track_hits
  foreach centre [reserved_hits $xl $xh] {
    lassign [track_place $centre $yl $yh] place where
    lappend track_hits [list $kind $place $net $layer [um $centre] [box_text $xl $yl $xh $yh] $where]
  }
}

# Routed wires and vias of every net, supply nets included
set wired_nets 0
foreach net [$block getNets] {
  if { [$net getWire] == "NULL" } {
    continue
  }
  incr wired_nets
  foreach shape [wire_shapes $net] {
    lassign $shape kind layer xl yl xh yh
    if { "met4" in [split $layer -] } {
      track_hit $kind [$net getName] $layer $xl $yl $xh $yh
    }
  }
}

# Special wires and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if { "met4" ni $layers } {
          continue
        }
        set kind  via
        set layer [join $layers -]
      } elseif { [$sbox getTechLayer] != $met4 } {
        continue
      } else {
        set kind  wire
        set layer met4
      }
      track_hit $kind "[$net getName] (special)" $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
    }
  }
}

# Block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] == $met4 } {
        track_hit pin [$bterm getName] met4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

set hit_split {}
foreach key {wire via pin face inside elsewhere} {
  dict set hit_split $key 0
}
foreach hit $track_hits {
  dict incr hit_split [lindex $hit 0]
  dict incr hit_split [lindex $hit 1]
}

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

# Per master: register clock pins, and for every pin the outputs it reaches
# through a combinational arc
set master_info {}
proc master_info { master } {
  global master_info
  set name [$master getName]
  if { [dict exists $master_info $name] } {
    return [dict get $master_info $name]
  }
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if { $lib_cell eq "" } {
    set info [list liberty 0 flop 0 clock_pins {} through {}]
  } else {
    set flop 0
    set clock_pins {}
    set through {}
    foreach arc_set [$lib_cell timing_arc_sets] {
      set role [$arc_set role]
      set from [[$arc_set from] name]
      if { $role eq "Reg Clk to Q" } {
        set flop 1
      }
      if { $role in {"Reg Clk to Q" "Latch En to Q"} } {
        lappend clock_pins $from
      } elseif { $role eq "combinational" } {
        dict lappend through $from [[$arc_set to] name]
      }
    }
    set info [list liberty 1 flop $flop clock_pins [lsort -unique $clock_pins] through $through]
  }
  dict set master_info $name $info
  return $info
}

if { [info exists ::env(CHECK_CLOCK_PORTS)] && $::env(CHECK_CLOCK_PORTS) ne "" } {
  set clock_ports $::env(CHECK_CLOCK_PORTS)
} else {
  set clock_ports {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getNet] != "NULL" && [[$bterm getNet] getSigType] == "CLOCK" } {
      lappend clock_ports [$bterm getName]
    }
  }
}
if { [llength $clock_ports] == 0 } {
  stop "no clock port given or found"
}

set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    stop "clock port $port is missing or unconnected"
  }
  lappend queue [$bterm getNet]
}

# A net is a leaf when every load, antenna diodes and unconnected dummy
# loads aside, is a register or macro clock pin. Every other net of the
# clock network is trunk, nets into clock gates included.
set trunk_nets {}
set leaf_nets  {}
set seen       {}
set unclassed  {}
while { [llength $queue] } {
  set queue [lassign $queue net]
  set key [$net getName]
  if { [dict exists $seen $key] } {
    continue
  }
  dict set seen $key 1
  set sinks 0
  set others 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] ne "INPUT" } {
      incr others
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if { [$master getType] == "BLOCK" } {
      incr sinks
      continue
    }
    if { [$master getType] == "CORE_ANTENNACELL" } {
      continue
    }
    set info [master_info $master]
    if { ![dict get $info liberty] } {
      lappend unclassed "[$master getName] on [$net getName]"
      incr others
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { $pin in [dict get $info clock_pins] } {
      incr sinks
      continue
    }
    set driven {}
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend driven $output
      }
    }
    if { [llength $driven] == 0 } {
      continue
    }
    incr others
    set reached {}
    if { [dict exists $info through $pin] } {
      set reached [dict get $info through $pin]
    }
    foreach output $driven {
      if { [[$output getMTerm] getName] in $reached } {
        lappend queue [$output getNet]
      }
    }
  }
  if { $sinks > 0 && $others == 0 } {
    lappend leaf_nets $net
  } else {
    lappend trunk_nets $net
  }
}

# CLOCK nets that the trace did not reach
set untraced {}
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" && ![dict exists $seen [$net getName]] } {
    lappend untraced [$net getName]
  }
}

proc pin_boxes { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Shapes of a net off the clock layers and away from its pins: count and
# wire length by layer
proc off_layer_shapes { net } {
  global clock_layers access_reach dbu
  set grow  [expr { int(round($access_reach * $dbu)) }]
  set boxes [pin_boxes $net]
  set found {}
  set access 0
  foreach shape [wire_shapes $net] {
    lassign $shape kind layer xl yl xh yh
    set off 0
    foreach name [split $layer -] {
      if { $name ni $clock_layers } {
        set off 1
      }
    }
    if { !$off } {
      continue
    }
    # reach past the nearest pin box
    set distance {}
    foreach box $boxes {
      lassign $box bxl byl bxh byh
      set past [expr { max(0, $bxl - $xl, $xh - $bxh, $byl - $yl, $yh - $byh) }]
      if { $distance eq {} || $past < $distance } {
        set distance $past
      }
    }
    if { $distance ne {} && $distance <= $grow } {
      incr access
    } else {
      set length [expr { $kind eq "wire" ? max($xh - $xl, $yh - $yl) : 0 }]
      lappend found [list $layer $length [um $distance] [box_text $xl $yl $xh $yh]]
    }
  }
  return [list $found $access]
}

set trunk_hits   {}
set trunk_length {}
set trunk_access 0
set unrouted     0
foreach net $trunk_nets {
  if { [$net getWire] == "NULL" } {
    incr unrouted
  }
  lassign [off_layer_shapes $net] found access
  incr trunk_access $access
  foreach hit $found {
    lassign $hit layer length distance text
    lappend trunk_hits [list [$net getName] $layer [um $length] $distance $text]
    dict incr trunk_length $layer $length
  }
}

set leaf_count 0
foreach net $leaf_nets {
  lassign [off_layer_shapes $net] found access
  incr leaf_count [llength $found]
}

# ----------------------------------------------------------------------
# Placement padding
# ----------------------------------------------------------------------

# Padded: flip-flops (a register clock-to-output arc in Liberty) and cells
# with five or more signal pins. Fillers are free space. Every other cell,
# taps and antenna diodes included, is a neighbour. Row ends, macros and
# blockages are not judged.
set row_cells {}
set no_liberty {}
set padded_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { ![string match CORE* $type] || $type == "CORE_SPACER" } {
    continue
  }
  if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER} } {
    continue
  }
  set padded 0
  if { $type == "CORE" } {
    set info [master_info $master]
    if { ![dict get $info liberty] } {
      lappend no_liberty [$master getName]
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    set padded [expr { [dict get $info flop] || $signal_pins >= 5 }]
    incr padded_count $padded
  }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName]]
}
set no_liberty [lsort -unique $no_liberty]

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set padding_hits {}
set pairs 0
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  set previous {}
  foreach cell $cells {
    if { $previous ne {} } {
      lassign $previous left_lo left_hi left_padded left_name
      lassign $cell right_lo right_hi right_padded right_name
      if { $left_padded || $right_padded } {
        incr pairs
        set gap [expr { $right_lo - $left_hi }]
        if { $gap < $site } {
          lappend padding_hits [list $left_name $right_name [um $gap] [um $y]]
        }
      }
    }
    set previous $cell
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report_lines {}
proc out { text } {
  global report_lines
  lappend report_lines $text
}
proc listing { title items } {
  global listed_max
  out ""
  out "$title ([llength $items])"
  foreach item [lrange $items 0 [expr { $listed_max - 1 }]] {
    out "  [join $item "  "]"
  }
  if { [llength $items] > $listed_max } {
    out "  ... [expr { [llength $items] - $listed_max }] more"
  }
}

set count_tracks  [llength $track_hits]
set count_trunk   [llength $trunk_hits]
set count_padding [llength $padding_hits]
set problems $bad_rows
foreach name $untraced {
  lappend problems "CLOCK net $name is not reached from the clock ports"
}
foreach text $unclassed {
  lappend problems "no Liberty for the clock network cell $text"
}
foreach name $no_liberty {
  lappend problems "no Liberty for $name"
}
if { $wired_nets == 0 } {
  lappend problems "no net has routing"
}
if { $wired_nets > 0 && $unrouted > 0 } {
  lappend problems "$unrouted clock trunk nets have no routing"
}
if { [llength $trunk_nets] + [llength $leaf_nets] == 0 } {
  lappend problems "no clock net traced"
}
set count_inputs [llength $problems]

out "Compliance of [$block getName]"
out ""
out "design          [file normalize $design]"
out "interruptions   [file normalize $::env(CHECK_TRACKS)]"
out "libraries       $::env(CHECK_LIBS)"
out ""
out "Definitions"
out "  reserved tracks  x = $track_origin + k * $reserved_pitch um, $reserved_width um wide, inside the die"
out "  track shape      a met4 wire, a via with a met4 layer (by its whole box), a special wire or via with"
out "                   a met4 layer, or a met4 block pin, overlapping a track's x span anywhere on the die;"
out "                   only the macros' own master geometry is not a block shape"
out "  macro face       the south or north edge of a macro outline that the track crosses; a track shape"
out "                   within $face_zone um of one is split out as at a face, and counted like any other"
out "  interrupted      reserved track length inside macro outlines, overlaps counted once"
out "  interruption     a listed keep-out opening on a track over a macro that crosses it, covering its"
out "                   outline and reaching past a face only where a macro met4 pin is listed; it"
out "                   excuses no shape"
out "  clock trunk      every net of the clock network from the ports [join $clock_ports {, }] except leaf"
out "                   nets, whose loads are only register or macro clock pins (antenna diodes and"
out "                   unconnected dummy loads aside)"
out "  pin access       a trunk shape off [join $clock_layers { and }] (wire or via) lying inside the box of one"
out "                   of the net's own pins grown by $access_reach um on every side"
out "  padded cells     flip-flops (Liberty register clock-to-output arc) and cells with five or more"
out "                   signal pins; a neighbour is the next cell in the row other than a filler"
out "                   (CORE SPACER); a gap under one site ([um $site] um) is a miss"
out ""
out "Counts"
out [format "  %-50s %d" "shapes on reserved tracks" $count_tracks]
out [format "  %-50s %d" "clock trunk shapes off met3/met4, not pin access" $count_trunk]
out [format "  %-50s %d" "padded cells missing their padding" $count_padding]
out [format "  %-50s %d" "input problems" $count_inputs]
out ""
out "Figures"
out [format "  %-50s %d" "reserved tracks" [llength $centres]]
out [format "  %-50s %s um" "reserved track interrupted by macros" [um $interrupted]]
out [format "  %-50s %d" "listed interruptions" [dict size $listed]]
out [format "  %-50s %d" "listed spans extended past a face" $extended]
out [format "  %-50s %s um" "listed extension past the faces" [um $extension]]
out [format "  %-50s %d" "routed nets" $wired_nets]
out [format "  %-50s %d trunk, %d leaf" "clock nets traced" [llength $trunk_nets] [llength $leaf_nets]]
out [format "  %-50s %d" "trunk nets without routing" $unrouted]
out [format "  %-50s %d" "trunk pin-access shapes off met3/met4" $trunk_access]
out [format "  %-50s %d (not judged, the rule covers the trunk)" "leaf shapes off met3/met4, not pin access" $leaf_count]
dict for {layer length} $trunk_length {
  out [format "  %-50s %s um" "trunk wire on $layer beyond pin access" [um $length]]
}
out [format "  %-50s %d cells, %d pairs" "padded cells and judged neighbour pairs" $padded_count $pairs]
out ""
out "Shapes on reserved tracks by kind and place"
out [format "  %-50s %d" "wires" [dict get $hit_split wire]]
out [format "  %-50s %d" "vias" [dict get $hit_split via]]
out [format "  %-50s %d" "block pins" [dict get $hit_split pin]]
out [format "  %-50s %d" "at a macro face (within $face_zone um)" [dict get $hit_split face]]
out [format "  %-50s %d" "inside a macro outline" [dict get $hit_split inside]]
out [format "  %-50s %d" "elsewhere" [dict get $hit_split elsewhere]]

listing "Shapes on reserved tracks: kind, net, layer, track x (um), box (um), place" \
  [lmap hit $track_hits { lreplace $hit 1 1 }]
listing "Clock trunk shapes off met3/met4: net, layer, length (um), reach past the nearest pin (um), box (um)" $trunk_hits
listing "Padding misses: west cell, east cell, gap (um), row y (um)" $padding_hits
listing "Input problems" [lmap problem $problems { list $problem }]
out ""
out "Interruptions: x (um), y from (um), y to (um), length (um), macro, met4 pins near the track"
foreach key [lsort -dictionary [dict keys $listed]] {
  lassign [dict get $listed $key] centre lo hi name pins
  out [format "  %-10s %-10s %-10s %-9s %-44s %s" [um $centre] [um $lo] [um $hi] [um [expr { $hi - $lo }]] $name [join $pins " "]]
}

set verdict [expr { $count_tracks + $count_trunk + $count_padding + $count_inputs == 0 ? "PASS" : "FAIL" }]
out ""
out "Result $verdict"

file mkdir [file dirname $::env(CHECK_REPORT)]
set handle [open $::env(CHECK_REPORT) w]
puts $handle [join $report_lines \n]
close $handle

puts [format "compliance: shapes on reserved tracks %d (wires %d, vias %d, pins %d; at macro faces %d, inside macros %d, elsewhere %d)" \
  $count_tracks {*}[lmap key {wire via pin face inside elsewhere} { dict get $hit_split $key }]]
puts "compliance: clock trunk shapes off met3/met4 beyond pin access $count_trunk"
puts "compliance: padded cells missing their padding $count_padding"
puts "compliance: input problems $count_inputs"
puts "compliance: reserved track interrupted by macros [um $interrupted] um"
puts "compliance: listed interruptions [dict size $listed], $extended extended past a face by [um $extension] um"
puts "compliance: clock nets [llength $trunk_nets] trunk, [llength $leaf_nets] leaf"
puts "compliance: report [file normalize $::env(CHECK_REPORT)]"
puts "compliance: $verdict [file tail $design]"
if { $verdict ne "PASS" } {
  exit 1
}
