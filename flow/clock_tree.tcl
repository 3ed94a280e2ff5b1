# ----------------------------------------------------------------------
# clock_tree.tcl
# Balanced clock trees from port to register
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] rules padding.tcl]

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

# ORFS sources this hook inside a procedure.
global merge_reach load_cap top_quantile top_dummy_limit leaf_load leaf_window leaf_masters leaf_cell_count top_master top_up_quantile dummy_limit top_span top_levels top_edges

set roots             {clk aclk}
set leaf_load         {clk 0.040 aclk 0.016}
set region_load       {clk 0.035 aclk 0.0}
set leaf_window       50.0
set region_window     100.0
set top_window        200.0
# Leaf driver by the part's estimated load (pins and Steiner wire, pF):
# the first cell whose bound the load does not exceed. On the routed
# release9 layout, clkbuf_4 leaves up to 0.030 pF kept the register clock
# pins within 142 ps at tt, and every pin over 150 ps sat behind a
# clkbuf_4 leaf of more than that. On the placement estimate at tt, the
# clkbuf_8 leaves of 0.050 to 0.055 pF reached 134 to 152 ps, so heavier
# leaves take a clkbuf_16. A clkbuf_8 at twice the load has about the
# delay of a clkbuf_4, so the heavy leaves, the late ones, come closer to
# the rest.
set leaf_cells        {0.030 sky130_fd_sc_hd__clkbuf_4 0.045 sky130_fd_sc_hd__clkbuf_8 1e9 sky130_fd_sc_hd__clkbuf_16}
set stand_in_cell     sky130_fd_sc_hd__clkbuf_4
set top_cell          sky130_fd_sc_hd__clkbuf_16
set trunk_cell        sky130_fd_sc_hd__clkbuf_16
set dummy_cell        sky130_fd_sc_hd__clkbuf_1
set top_dummy_cell    sky130_fd_sc_hd__clkinv_8
set top_fanout        16
set top_span          650.0
set trunk_span        900.0
set root_inset        12.0

# aclk's regions and leaves carry lighter loads than clk's (gates of eight
# registers, one leaf each). With equal cell counts its tree arrived
# 0.78 ns early on the placement estimate, and with two more trunk stages
# 0.28 ns late on global-route parasitics, so its trunk gets one more stage.
set extra_stages      {clk 0 aclk 1}
set top_up_quantile   0.75
set dummy_limit       8
set top_quantile      1.0
set top_dummy_limit   12
set load_cap          1.2
set merge_reach       100.0

# A clkbuf_4 stand-in is 0.06 ns faster than the sdlclkp_4 gates at the
# slow corner over the region loads, so each stand-in carries eight dummy
# inputs (0.017 pF), which slow it by the same amount.
set stand_in_dummies  8

# Clock wire capacitance, met3 and met4 average, pF/um
set ::clock_wire_cap  0.00018
set ::clock_pin_caps  {}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc clock_cell_kind { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return sink
  }
  set name [$master getName]
  if { [string match "*dlclkp*" $name] } {
    return gate
  }
  if { [string match "*clkbuf*" $name] || [string match "*clkinv*" $name]
       || [string match "*__buf_*" $name] || [string match "*__inv_*" $name] } {
    return buffer
  }
  if { [$master isSequential] } {
    return sink
  }
  return other
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc load_iterms { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_cap { iterm } {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if { ![dict exists $::clock_pin_caps $key] } {
    set lib_pin [lindex [get_lib_pins -quiet "*/$key"] 0]
    if { $lib_pin eq "" } {
      utl::error FLW 9650 "no Liberty pin for $key"
    }
    dict set ::clock_pin_caps $key [get_property $lib_pin capacitance]
  }
  return [dict get $::clock_pin_caps $key]
}

# An item is {iterm x y weight}: a macro pin stands at its own shape, a
# cell pin at the cell centre, and the weight is the pin capacitance.
proc item_of { iterm } {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }] [pin_cap $iterm]]
}

proc items_of { iterms } {
  return [lmap iterm $iterms { item_of $iterm }]
}

proc item_iterms { items } {
  return [lmap item $items { lindex $item 0 }]
}

proc items_centroid { items } {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr { $x + [lindex $item 1] }]
    set y [expr { $y + [lindex $item 2] }]
  }
  return [list [expr { int($x / [llength $items]) }] [expr { int($y / [llength $items]) }]]
}

proc items_box { items } {
  set xs [lsort -integer [lmap item $items { lindex $item 1 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 2 }]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Pins plus a Steiner estimate of 0.7 * sqrt(pins * area), at least the
# half perimeter, in pF
proc items_load { items } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [items_box $items] x_lo y_lo x_hi y_hi
  set width  [expr { ($x_hi - $x_lo) / double($dbu) }]
  set height [expr { ($y_hi - $y_lo) / double($dbu) }]
  set wire [expr { max($width + $height, 0.7 * sqrt([llength $items] * $width * $height)) }]
  set load [expr { $wire * $::clock_wire_cap }]
  foreach item $items {
    set load [expr { $load + [lindex $item 3] }]
  }
  return $load
}

# Each item is weighted with its pin and its share of the wire, 0.7 times
# the mean spacing of the items within a window around it, so that a cut
# into equal weights gives parts of about equal load also where the sinks
# are sparse.
proc weigh { items window } {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set size [expr { int($window * $dbu) }]
  set bins {}
  foreach item $items {
    dict incr bins "[expr { [lindex $item 1] / $size }],[expr { [lindex $item 2] / $size }]"
  }
  set weighed {}
  foreach item $items {
    set bx [expr { [lindex $item 1] / $size }]
    set by [expr { [lindex $item 2] / $size }]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr { $bx + $dx }],[expr { $by + $dy }]"
        if { [dict exists $bins $key] } {
          incr near [dict get $bins $key]
        }
      }
    }
    set spacing [expr { 3.0 * $window / sqrt($near) }]
    lappend weighed [lreplace $item 3 3 [expr { [lindex $item 3] + 0.7 * $spacing * $::clock_wire_cap }]]
  }
  return $weighed
}

# Recursive bisection into parts of equal weight: each cut runs across
# the longer side of the set, at the weight share of the parts below it.
proc bisect { items parts } {
  set count [llength $items]
  set parts [expr { min($parts, $count) }]
  if { $parts <= 1 } {
    return [list $items]
  }
  set low_parts [expr { $parts / 2 }]
  lassign [items_box $items] x_lo y_lo x_hi y_hi
  set axis [expr { $x_hi - $x_lo >= $y_hi - $y_lo ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $items]
  set total 0.0
  foreach item $sorted {
    set total [expr { $total + [lindex $item 3] }]
  }
  set target [expr { $total * $low_parts / double($parts) }]
  set running 0.0
  set cut 1
  set best 1e30
  for { set index 0 } { $index < $count - 1 } { incr index } {
    set running [expr { $running + [lindex $sorted $index 3] }]
    set miss [expr { abs($running - $target) }]
    if { $index + 1 >= $low_parts && $count - $index - 1 >= $parts - $low_parts && $miss < $best } {
      set best $miss
      set cut [expr { $index + 1 }]
    }
  }
  return [concat [bisect [lrange $sorted 0 [expr { $cut - 1 }]] $low_parts] \
                 [bisect [lrange $sorted $cut end] [expr { $parts - $low_parts }]]]
}

# Parts still over the load cap after the cut, where far sinks fell
# together, are halved again.
proc cap_parts { parts cap } {
  set result {}
  while { [llength $parts] > 0 } {
    set part [lindex $parts 0]
    set parts [lrange $parts 1 end]
    if { [llength $part] > 1 && [items_load [items_of [item_iterms $part]]] > $cap } {
      set parts [concat [bisect $part 2] $parts]
    } else {
      lappend result $part
    }
  }
  return $result
}

proc place_clock_cell { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [output_net $inst]
  if { $net != "NULL" } {
    $net setSigType CLOCK
  }
}

# The new cell gets the given input nets and drives the items on a net of
# its own, from their centroid unless a location is given.
proc drive_items { master name inputs items { location {} } } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  foreach { pin net } $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  foreach iterm [item_iterms $items] {
    $iterm disconnect
    $iterm connect $net
  }
  if { $location eq {} } {
    set location [items_centroid $items]
  }
  place_clock_cell $inst {*}$location
  return $inst
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return $iterm
    }
  }
  return [$inst findITerm A]
}

proc inst_point { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Unloaded clock buffer inputs on a driver's net
proc add_dummies { driver count master prefix } {
  set block [ord::get_db_block]
  set net [output_net $driver]
  set x [[$driver getBBox] xMin]
  set y [[$driver getBBox] yMin]
  for { set index 0 } { $index < $count } { incr index } {
    set dummy [odb::dbInst_create $block $master "${prefix}_dummy$index"]
    [$dummy findITerm A] connect $net
    $dummy setLocation $x $y
    $dummy setPlacementStatus PLACED
  }
  return $count
}

# Drivers of one level whose estimated load is below the level's upper
# quantile get dummy inputs up to it.
proc top_up { drivers master { quantile {} } { limit {} } } {
  if { $quantile eq {} } {
    set quantile $::top_up_quantile
  }
  if { $limit eq {} } {
    set limit $::dummy_limit
  }
  if { [llength $drivers] == 0 } {
    return 0
  }
  set loads [lsort -real [lmap entry $drivers { lindex $entry 1 }]]
  set target [lindex $loads [expr { int($quantile * ([llength $loads] - 1)) }]]
  set cap [get_property [lindex [get_lib_pins */[$master getName]/A] 0] capacitance]
  set added 0
  foreach entry $drivers {
    lassign $entry inst load
    set count [expr { min($limit, int(round(($target - $load) / $cap))) }]
    if { $count > 0 } {
      incr added [add_dummies $inst $count $master [$inst getName]]
    }
  }
  return [list $added $target [lindex $loads 0] [lindex $loads end]]
}

# ----------------------------------------------------------------------
# Sinks of each clock
# ----------------------------------------------------------------------

# A set is the registers and macro clock pins behind one driver net: the
# port's own net (free registers) or a clock gate's output.
set dummy_master    [$db findMaster $dummy_cell]
set top_dummy       [$db findMaster $top_dummy_cell]
set leaf_masters    {}
foreach { bound cell } $leaf_cells {
  lappend leaf_masters $bound [$db findMaster $cell]
}
set leaf_cell_count {}
set stand_in_master [$db findMaster $stand_in_cell]
set top_master      [$db findMaster $top_cell]
set trunk_master    [$db findMaster $trunk_cell]

set plan {}
foreach port $roots {
  set root_net [$block findNet $port]
  if { $root_net == "NULL" || [$block findBTerm $port] == "NULL" } {
    utl::error FLW 9651 "clock port $port not found"
  }
  set free {}
  set gates {}
  foreach iterm [load_iterms $root_net] {
    set inst [$iterm getInst]
    switch [clock_cell_kind $inst] {
      sink  { lappend free $iterm }
      gate  { lappend gates $inst }
      default {
        utl::error FLW 9652 "$port drives [$inst getName] ([[$inst getMaster] getName]), neither a sink nor a clock gate"
      }
    }
  }
  foreach gate $gates {
    foreach iterm [load_iterms [output_net $gate]] {
      if { [clock_cell_kind [$iterm getInst]] ne "sink" } {
        utl::error FLW 9653 "clock gate [$gate getName] drives [[$iterm getInst] getName], not a register"
      }
    }
  }
  dict set plan $port [list $free $gates]
  utl::info FLW 9654 "$port: [llength $free] free sinks, [llength $gates] clock gates"
}

# ----------------------------------------------------------------------
# Leaf drivers
# ----------------------------------------------------------------------

# Every set is cut into parts of one leaf's register load, each driven by
# a clock buffer at its centroid, sized by the load (leaf_cells).
# A part of one or two registers at the edge of a set joins the nearest
# part of the same set within merge_reach. Leaf nets get no dummy loads, so that they stay
# nets of register pins only.
proc merge_small { parts limit } {
  if { [llength $parts] < 2 } {
    return $parts
  }
  set kept {}
  set small {}
  foreach part $parts {
    if { [llength $part] <= $limit } {
      lappend small $part
    } else {
      lappend kept $part
    }
  }
  if { [llength $kept] == 0 } {
    return $parts
  }
  set reach [expr { $::merge_reach * [[ord::get_db_block] getDbUnitsPerMicron] }]
  foreach part $small {
    lassign [items_centroid $part] x y
    set best -1
    set distance $reach
    for { set index 0 } { $index < [llength $kept] } { incr index } {
      lassign [items_centroid [lindex $kept $index]] kx ky
      set gap [expr { abs($kx - $x) + abs($ky - $y) }]
      if { $gap < $distance } {
        set distance $gap
        set best $index
      }
    }
    if { $best < 0 } {
      lappend kept $part
    } else {
      lset kept $best [concat [lindex $kept $best] $part]
    }
  }
  return $kept
}

# A set counts the smaller of its Steiner estimate and its weighed load,
# since the first overstates a set spread over the die and the second a
# small compact one.
proc drive_leaves { net items prefix leaf_load } {
  set load [items_load $items]
  set items [weigh $items $::leaf_window]
  set weight 0.0
  foreach item $items {
    set weight [expr { $weight + [lindex $item 3] }]
  }
  set parts [expr { max(1, int(round(min($load, $weight) / $leaf_load))) }]
  set leaves {}
  set index 0
  foreach part [merge_small [cap_parts [bisect $items $parts] [expr { $::load_cap * $leaf_load }]] 2] {
    set part_load [items_load [items_of [item_iterms $part]]]
    foreach { bound master } $::leaf_masters {
      if { $part_load <= $bound } {
        break
      }
    }
    dict incr ::leaf_cell_count [$master getName]
    set inst [drive_items $master "${prefix}_leaf$index" [list A $net] $part]
    lappend leaves [list $inst $part_load]
    incr index
  }
  return $leaves
}

set leaf_count {}
foreach port $roots {
  lassign [dict get $plan $port] free gates
  set port_leaf_load [dict get $leaf_load $port]
  set leaves [drive_leaves [$block findNet $port] [items_of $free] "clock_leaf_$port" $port_leaf_load]
  foreach gate $gates {
    set gate_net [output_net $gate]
    lappend leaves {*}[drive_leaves $gate_net [items_of [load_iterms $gate_net]] [$gate getName] $port_leaf_load]
  }
  set loads [lsort -real [lmap entry $leaves { lindex $entry 1 }]]
  dict set leaf_count $port [llength $leaves]
  utl::info FLW 9655 [format "%s: %d leaf drivers, load %.4f to %.4f pF, median %.4f pF, cells %s" \
    $port [llength $leaves] [lindex $loads 0] [lindex $loads end] [lindex $loads [expr { [llength $loads] / 2 }]] $leaf_cell_count]
  set leaf_cell_count {}
}

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

# The leaves of a gate are cut into regions of equal leaf count, each
# behind a clone of the gate latching the same enable, so the gated clock
# is unchanged. Free leaves get clkbuf_4 stand-ins at the gates' level.
# A region load of zero gives one leaf to each region.
proc region_parts { items load } {
  if { $load <= 0 } {
    return [llength $items]
  }
  set weight 0.0
  foreach item $items {
    set weight [expr { $weight + [lindex $item 3] }]
  }
  return [expr { max(1, int(round($weight / $load))) }]
}

foreach port $roots {
  lassign [dict get $plan $port] free gates
  set per_region [dict get $region_load $port]
  set region_cap [expr { $per_region > 0 ? $per_region : 1.0 }]
  set root_net [$block findNet $port]
  set regions {}
  set clones 0
  foreach gate $gates {
    set gate_net [output_net $gate]
    set items [weigh [items_of [load_iterms $gate_net]] $region_window]
    set parts [region_parts $items $per_region]
    set inputs {}
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set index 0
    foreach part [cap_parts [bisect $items $parts] [expr { $load_cap * $region_cap }]] {
      if { $index == 0 } {
        place_clock_cell $gate {*}[items_centroid $part]
        lappend regions [list $gate [items_load [items_of [item_iterms $part]]]]
      } else {
        set clone [drive_items [$gate getMaster] "[$gate getName]_region$index" $inputs $part]
        lappend regions [list $clone [items_load [items_of [item_iterms $part]]]]
        incr clones
      }
      incr index
    }
  }
  set free_leaves {}
  foreach iterm [load_iterms $root_net] {
    if { [string match "clock_leaf_*" [[$iterm getInst] getName]] } {
      lappend free_leaves $iterm
    }
  }
  set stand_ins {}
  if { [llength $free_leaves] > 0 } {
    set items [weigh [items_of $free_leaves] $region_window]
    set parts [region_parts $items $per_region]
    set index 0
    foreach part [cap_parts [bisect $items $parts] [expr { $load_cap * $region_cap }]] {
      set inst [drive_items $stand_in_master "clock_region_${port}_$index" [list A $root_net] $part]
      lappend regions [list $inst [items_load [items_of [item_iterms $part]]]]
      lappend stand_ins $inst
      incr index
    }
  }
  lassign [top_up $regions $dummy_master] added target lowest highest
  set offset 0
  foreach inst $stand_ins {
    incr offset [add_dummies $inst $stand_in_dummies $dummy_master "[$inst getName]_offset"]
  }
  utl::info FLW 9656 [format "%s: %d regions (%d gate clones, %d stand-ins), load %.4f to %.4f pF, %d dummies up to %.4f pF, %d offset dummies" \
    $port [llength $regions] $clones [llength $stand_ins] $lowest $highest $added $target $offset]
}

# ----------------------------------------------------------------------
# Top of each tree
# ----------------------------------------------------------------------

# The region drivers are cut by bisection into 2^depth parts of equal
# load. Each part gets a clkbuf_16 at its centroid, and each pair of
# parts a clkbuf_16 halfway between them, up to one root buffer, so every
# register and macro pin is behind the same cells.
proc top_split { items depth } {
  if { $depth == 0 } {
    return [list part $items]
  }
  lassign [bisect $items 2] low high
  return [list node [top_split $low [expr { $depth - 1 }]] [top_split $high [expr { $depth - 1 }]]]
}

proc top_build { tree port level name } {
  set root_net [[ord::get_db_block] findNet $port]
  if { [lindex $tree 0] eq "part" } {
    set items [lindex $tree 1]
    set inst [drive_items $::top_master "clock_top_${port}_$name" [list A $root_net] $items]
    lappend ::top_levels($port,$level) [list $inst [items_load [items_of [item_iterms $items]]]]
    return $inst
  }
  set children {}
  foreach subtree [lrange $tree 1 2] index {0 1} {
    lappend children [top_build $subtree $port [expr { $level + 1 }] "${name}$index"]
  }
  lassign [inst_point [lindex $children 0]] x0 y0
  lassign [inst_point [lindex $children 1]] x1 y1
  set items [items_of [lmap child $children { input_iterm $child }]]
  set inst [drive_items $::top_master "clock_top_${port}_$name" [list A $root_net] $items \
    [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]]
  set span [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron] }]
  lappend ::top_levels($port,$level) [list $inst [expr { 2 * $span * $::clock_wire_cap + [lindex $items 0 3] + [lindex $items 1 3] }]]
  foreach child $children {
    lappend ::top_edges($port,$level) [list $inst $child $span]
  }
  return $inst
}

# A level whose longest branch is over top_span gets the same number of
# repeaters on every branch, evenly along it.
proc add_repeaters { port level } {
  set spans [lmap edge $::top_edges($port,$level) { lindex $edge 2 }]
  set longest [lindex [lsort -real $spans] end]
  set count [expr { max(0, int(ceil($longest / $::top_span)) - 1) }]
  if { $count == 0 } {
    return 0
  }
  set block [ord::get_db_block]
  foreach edge $::top_edges($port,$level) {
    lassign $edge parent child span
    lassign [inst_point $parent] x0 y0
    lassign [inst_point $child] x1 y1
    set previous [output_net $parent]
    set sink [input_iterm $child]
    for { set step 1 } { $step <= $count } { incr step } {
      set fraction [expr { $step / double($count + 1) }]
      set name "[$child getName]_repeater$step"
      set inst [odb::dbInst_create $block $::top_master $name]
      [$inst findITerm A] connect $previous
      set net [odb::dbNet_create $block "${name}_net"]
      [$inst findITerm X] connect $net
      place_clock_cell $inst [expr { int($x0 + ($x1 - $x0) * $fraction) }] [expr { int($y0 + ($y1 - $y0) * $fraction) }]
      set previous $net
    }
    $sink disconnect
    $sink connect $previous
  }
  return $count
}

set path_cells {}
set top_roots {}
foreach port $roots {
  set root_net [$block findNet $port]
  set units [weigh [items_of [load_iterms $root_net]] $top_window]
  set depth [expr { max(0, int(ceil(log([llength $units] / double($top_fanout)) / log(2)))) }]
  set top [top_build [top_split $units $depth] $port 0 r]
  set repeaters 0
  for { set level 0 } { $level <= $depth } { incr level } {
    set loads [lsort -real [lmap entry $::top_levels($port,$level) { lindex $entry 1 }]]
    lassign [top_up $::top_levels($port,$level) $top_dummy $top_quantile $top_dummy_limit] added target
    set added_repeaters 0
    if { [info exists ::top_edges($port,$level)] } {
      set longest [lindex [lsort -real [lmap edge $::top_edges($port,$level) { lindex $edge 2 }]] end]
      set added_repeaters [add_repeaters $port $level]
      incr repeaters $added_repeaters
    } else {
      set longest 0.0
    }
    utl::info FLW 9657 [format "%s top level %d: %d clkbuf_16, load %.4f to %.4f pF, %d dummies, longest branch %.0f um, %d repeaters each" \
      $port $level [llength $loads] [lindex $loads 0] [lindex $loads end] $added $longest $added_repeaters]
  }
  dict set path_cells $port [expr { $depth + 1 + $repeaters + 2 }]
  dict set top_roots $port $top
}

# ----------------------------------------------------------------------
# Root trunks
# ----------------------------------------------------------------------

# The trunk runs from the port straight into the core and on to the root
# buffer, a clkbuf_16 at most trunk_span apart. The shallower tree gets
# extra stages on its trunk, so both clocks pass the same number of cells.
set trunk_stages {}
foreach port $roots {
  set bterm [$block findBTerm $port]
  lassign [inst_point [dict get $top_roots $port]] end_x end_y
  set port_x [[$bterm getBBox] xCenter]
  set port_y [[$bterm getBBox] yCenter]
  set inset  [expr { int($root_inset * $dbu) }]
  set start_y [expr { abs($port_y - [$core yMin]) < abs($port_y - [$core yMax]) ? [$core yMin] + $inset : [$core yMax] - $inset }]
  set length [expr { (abs($end_y - $start_y) + abs($end_x - $port_x)) / double($dbu) }]
  dict set trunk_stages $port [list [expr { max(1, int(ceil($length / $trunk_span))) }] $port_x $start_y $end_x $end_y $length]
}
set deepest 0
foreach port $roots {
  set deepest [expr { max($deepest, [dict get $path_cells $port] + [lindex [dict get $trunk_stages $port] 0]) }]
}
foreach port $roots {
  lassign [dict get $trunk_stages $port] stages start_x start_y end_x end_y length
  set stages [expr { $deepest - [dict get $path_cells $port] + [dict get $extra_stages $port] }]
  set previous [$block findNet $port]
  set legs [list [list $start_x $start_y $start_x $end_y] [list $start_x $end_y $end_x $end_y]]
  set total [expr { abs($end_y - $start_y) + abs($end_x - $start_x) }]
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set along [expr { $total * $stage / double($stages) }]
    if { $along <= abs($end_y - $start_y) } {
      set x $start_x
      set y [expr { int($start_y + ($end_y > $start_y ? $along : -$along)) }]
    } else {
      set along [expr { $along - abs($end_y - $start_y) }]
      set x [expr { int($start_x + ($end_x > $start_x ? $along : -$along)) }]
      set y $end_y
    }
    set name "clock_trunk_${port}_$stage"
    set inst [odb::dbInst_create $block $trunk_master $name]
    [$inst findITerm A] connect $previous
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm X] connect $net
    place_clock_cell $inst $x $y
    set previous $net
  }
  set sink [input_iterm [dict get $top_roots $port]]
  $sink disconnect
  $sink connect $previous
  utl::info FLW 9658 [format "%s: trunk of %d stages over %.0f um, %d cells from port to register" \
    $port $stages $length [expr { [dict get $path_cells $port] + $stages }]]
}

# ----------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------

# The trees are complete down to every register, so the tree builder is
# not run: the stage's clock_tree_synthesis call only logs that.
rename ::clock_tree_synthesis ::clock_tree_builder
proc ::clock_tree_synthesis { args } {
  utl::info FLW 9659 "clock trees laid out by clock_tree.tcl, tree builder not run"
}

global_connect
