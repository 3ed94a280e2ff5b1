# ----------------------------------------------------------------------
# pins.tcl
# Block pins by edge, in bit order
# ----------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]

# ----------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------

set south_lo    {}
set south_top   {}
set north_lo    {}
set table_a_lx  {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sky130_sram_1kbyte_1rw1r_32x256_8" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    set south_lo  [expr { [$box yMin] / double($dbu) }]
    set south_top [expr { [$box yMax] / double($dbu) }]
  } else {
    set north_lo [expr { [$box yMin] / double($dbu) }]
    if { [regexp {u_table_a} [$inst getName]] } {
      set table_a_lx [expr { [$box xMin] / double($dbu) }]
    }
  }
}
if { $south_top == {} || $north_lo == {} || $table_a_lx == {} } {
  utl::error FLW 9511 "pins.tcl needs the placed macro rows"
}

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc bus_bits { port width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "${port}\[$bit\]"
  }
  return $bits
}

# Spread pins evenly between lo and hi along one edge, each on a track.
proc spread_pins { edge layer_name pins lo hi } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set die   [$block getDieArea]
  if { $edge in {west east} } {
    set tracks [$grid getGridY]
    set size   [list 1.0 [expr { [$layer getWidth] / double($dbu) }]]
  } else {
    set tracks [$grid getGridX]
    set size   [list [expr { [$layer getWidth] / double($dbu) }] 1.0]
  }
  set count [llength $pins]
  set step  [expr { ($hi - $lo) / double($count) }]
  set used  {}
  set index 0
  foreach pin $pins {
    if { [$block findBTerm $pin] == "NULL" } {
      utl::error FLW 9512 "no block pin $pin"
    }
    set want [expr { int(round(($lo + ($index + 0.5) * $step) * $dbu)) }]
    set best {}
    foreach track $tracks {
      if { $track in $used } { continue }
      if { $best == {} || abs($track - $want) < abs($best - $want) } {
        set best $track
      }
    }
    lappend used $best
    set along [expr { $best / double($dbu) }]
    switch $edge {
      west  { set location [list [expr { [$die xMin] / double($dbu) }] $along] }
      east  { set location [list [expr { [$die xMax] / double($dbu) }] $along] }
      south { set location [list $along [expr { [$die yMin] / double($dbu) }]] }
      north { set location [list $along [expr { [$die yMax] / double($dbu) }]] }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------
# West: pixel inputs
# ----------------------------------------------------------------------

set west_pins [concat [bus_bits pix_data 96] pix_valid pix_line_start]
spread_pins west met3 $west_pins $south_lo $north_lo

# ----------------------------------------------------------------------
# East: flag outputs
# ----------------------------------------------------------------------

set east_pins [concat [bus_bits flag_data 104] flag_valid flag_line_start]
spread_pins east met3 $east_pins $south_top $north_lo

# ----------------------------------------------------------------------
# North: AXI above the region tables
# ----------------------------------------------------------------------

set north_pins [concat aresetn \
  s_axi_awvalid s_axi_awready [bus_bits s_axi_awaddr 13] \
  s_axi_wvalid s_axi_wready [bus_bits s_axi_wdata 32] [bus_bits s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bus_bits s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bus_bits s_axi_araddr 13] \
  s_axi_rvalid s_axi_rready [bus_bits s_axi_rdata 32] [bus_bits s_axi_rresp 2]]
spread_pins north met2 $north_pins [expr { $table_a_lx - 300.0 }] [expr { $core_ux - 20.0 }]

# ----------------------------------------------------------------------
# South: clock, reset and scan, clock at the centre
# ----------------------------------------------------------------------

set south_pins [concat [bus_bits scan_in 9] scan_en scan_mode rst_n [bus_bits scan_out 9]]
set middle [expr { ($core_lx + $core_ux) / 2.0 }]
set reach  [expr { ($core_ux - $core_lx) / 6.0 }]
spread_pins south met2 $south_pins [expr { $middle - $reach }] [expr { $middle + $reach }]

# ----------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------

# The clocks enter on met3 in the lanes between macro columns, where their
# trunks start, so that no root net begins below met3. Each pin sits on a
# met4 track 7.36 um from the nearest met4 strap and 1.84 um from the
# nearest reserved track (strap centres at 17.02 + 14.72k from the die
# origin, reserved tracks at 0.46 + 3.68k), so the first met4 wire is free.
proc lane_centre { lower_name upper_name } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set lower [[$block findInst $lower_name] getBBox]
  set upper [[$block findInst $upper_name] getBBox]
  return [expr { ([$lower xMax] + [$upper xMin]) / 2.0 / $dbu }]
}

proc place_clock_pin { pin edge centre } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set x [expr { 9.66 + 14.72 * round(($centre - 9.66) / 14.72) }]
  set y [expr { $edge == "south" ? [$die yMin] / double($dbu) + 0.5 : [$die yMax] / double($dbu) - 0.5 }]
  if { [$block findBTerm $pin] == "NULL" } {
    utl::error FLW 9513 "no block pin $pin"
  }
  # A met3 pin forced to the boundary is moved to a west or east edge, so
  # the pin is drawn 1 um deep from the die edge instead.
  place_pin -pin_name $pin -layer met3 -location [list $x $y] -pin_size {0.6 1.0}
  utl::info FLW 9514 [format "%s on met3 at x = %.2f um on the %s edge" $pin $x $edge]
}

place_clock_pin clk  south [lane_centre u_ring/u_stage1_bank1/u_sram u_ring/u_stage1_bank2/u_sram]
place_clock_pin aclk north [lane_centre u_ring/u_stage2_bank2/u_sram u_control/u_stats/u_table_a/u_sram]
