# ----------------------------------------------------------------------
# padding.tcl
# One site of padding on flops and wide cells
# ----------------------------------------------------------------------

# Padding lives in the session only, so this file is sourced ahead of every
# step that legalizes. Masters are chosen from the libraries, not from the
# netlist, so cells that repair resizes or adds later are covered too.

set padded {}
foreach lib_cell [get_lib_cells */*] {
  set name   [get_name $lib_cell]
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" || [$master getType] != "CORE" || $name in $padded } {
    continue
  }

  set flop 0
  foreach arc_set [$lib_cell timing_arc_sets] {
    if { [$arc_set role] == "Reg Clk to Q" } {
      set flop 1
      break
    }
  }

  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signal_pins
    }
  }

  if { $flop || $signal_pins >= 5 } {
    lappend padded $name
  }
}

if { [llength $padded] == 0 } {
  utl::error FLW 9531 "no flip-flop or five-pin master found for padding"
}
set_placement_padding -masters $padded -left 1 -right 1

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

utl::info FLW 9532 "placement padding of one site on [llength $padded] masters and conb_1"
