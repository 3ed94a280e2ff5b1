# ----------------------------------------------------------------------
# clock_guides.tcl
# Clock route guides held to met3 and met4
# ----------------------------------------------------------------------

# The detailed router follows these guides, so a clock guide above met4
# stops the flow here.
set block       [ord::get_db_block]
set clock_nets  0
set above       {}
set below       0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  incr clock_nets
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    if { $level > 5 } {
      lappend above [$net getName]
    } elseif { $level < 4 } {
      incr below
    }
  }
}
if { $clock_nets == 0 } {
  utl::error FLW 9551 "no clock nets marked for the layer check"
}
if { [llength $above] > 0 } {
  utl::error FLW 9552 "[llength $above] guides of clock nets lie above met4, on [lsort -unique $above]"
}
utl::info FLW 9553 "$clock_nets clock nets guided on met3 and met4, $below pin-access guides below met3"
