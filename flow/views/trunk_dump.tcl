# ----------------------------------------------------------------------
# trunk_dump.tcl
# Clock trunk wire shapes by layer as text
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. trunk trunk_lib.tcl]

proc stop { text } {
  puts "trunk_dump: $text"
  exit 1
}

foreach name {VIEW_ODB VIEW_LIBS VIEW_TRUNK_DUMP} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
foreach path [concat [list $::env(VIEW_ODB)] $::env(VIEW_LIBS)] {
  if { ![file isfile $path] } {
    stop "missing input $path"
  }
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

set block [ord::get_db_block]
if { $block == "NULL" } {
  stop "no block in $::env(VIEW_ODB)"
}
set dbu [$block getDbUnitsPerMicron]

# Same values as scripts/compliance.tcl
set access_reach 2.0
set clock_layers {met3 met4}

proc box_um { xl yl xh yh } {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr { $xl / double($dbu) }] [expr { $yl / double($dbu) }] \
    [expr { $xh / double($dbu) }] [expr { $yh / double($dbu) }]]
}

proc plain { name } {
  return [string map {\\ ""} $name]
}

# ----------------------------------------------------------------------
# Trunk trace
# ----------------------------------------------------------------------

set trunk_nets [clock_trunk_nets $block {clk aclk}]
if { [llength $trunk_nets] == 0 } {
  stop "no clock trunk net traced from clk and aclk"
}

# A clock network cell without Liberty is taken for trunk here and in
# compliance.tcl, which then fails. The dump stops on it for the same reason.
set no_liberty {}
foreach {master arcs} [array get clock_cell_arcs] {
  if { $arcs eq {} } {
    lappend no_liberty $master
  }
}
if { [llength $no_liberty] } {
  stop "no Liberty for the clock network cells [lsort $no_liberty]"
}

# ----------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------

set out [open $::env(VIEW_TRUNK_DUMP) w]
set die [$block getDieArea]
puts $out "die [box_um [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    puts $out "macro [plain [$inst getName]] [box_um [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
}

# ----------------------------------------------------------------------
# Trunk shapes
# ----------------------------------------------------------------------

# The trace is clock_trunk_nets of flow/trunk/trunk_lib.tcl. The pin access
# test is copied from off_layer_shapes of scripts/compliance.tcl: a shape
# with a layer off met3 and met4 is pin access when it reaches at most
# access_reach past the box of one of its own net's pins. Every net is
# also counted by shapes_beyond_reach of trunk_lib.tcl, and the dump stops
# when the two disagree.
set grow       [expr { int(round($access_reach * $dbu)) }]
set path_items [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes     0
set off_layer  0
set beyond     0
set unrouted   0
set by_layer   {}
foreach net $trunk_nets {
  set name [plain [$net getName]]
  set wire [$net getWire]
  if { $wire == "NULL" } {
    incr unrouted
    puts $out "net $name unrouted"
    continue
  }
  puts $out "net $name routed"
  set boxes [pin_boxes $net]
  set net_beyond 0
  $path_items begin $wire
  while { [$path_items getNextPath $path] } {
    while { [$path_items getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      set xl [$shape xMin]
      set yl [$shape yMin]
      set xh [$shape xMax]
      set yh [$shape yMax]

      set off 0
      foreach part [split $layer -] {
        if { $part ni $clock_layers } {
          set off 1
        }
      }
      set flag 0
      if { $off } {
        incr off_layer
        set distance {}
        foreach box $boxes {
          lassign $box bxl byl bxh byh
          set past [expr { max(0, $bxl - $xl, $xh - $bxh, $byl - $yl, $yh - $byh) }]
          if { $distance eq {} || $past < $distance } {
            set distance $past
          }
        }
        if { $distance eq {} || $distance > $grow } {
          set flag 1
          incr beyond
          incr net_beyond
        }
      }

      incr shapes
      dict incr by_layer "$layer $flag"
      puts $out "shape $name $layer $flag [box_um $xl $yl $xh $yh]"
    }
  }
  set library_count [llength [shapes_beyond_reach $net]]
  if { $library_count != $net_beyond } {
    close $out
    stop "$name: $net_beyond shapes beyond pin access, shapes_beyond_reach gives $library_count"
  }
}
if { $shapes == 0 } {
  close $out
  stop "no trunk net has routing"
}

# Totals by layer, then the count line, which must come last
foreach key [lsort [dict keys $by_layer]] {
  puts $out "layer $key [dict get $by_layer $key]"
}
puts $out "count nets [llength $trunk_nets] unrouted $unrouted shapes $shapes off_layer $off_layer beyond $beyond"
close $out

puts "trunk_dump: [llength $trunk_nets] trunk nets, $unrouted unrouted, $shapes shapes"
puts "trunk_dump: $off_layer shapes off met3/met4, $beyond of them beyond pin access"
