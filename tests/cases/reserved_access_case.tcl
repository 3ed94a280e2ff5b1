# ----------------------------------------------------------------------
# reserved_access_case.tcl
# The route check's closing of reserved track openings, on a case layout
# ----------------------------------------------------------------------

# Usage (from the project root):
#   CASE_MODE=clean|left openroad -no_splash -exit tests/cases/reserved_access_case.tcl
#
# Reads the clean compliance case (one SRAM macro over the reserved
# tracks), picks an opening at the south face whose pins all lie beside the
# track on one side, and draws a met4 jog of a new net across the track
# there, 1.5 um past the face, as the router did in the release run.
# reserved_access_close must close the opening and take the jog's wire.
# In mode clean nothing is routed and reserved_access_open must find no
# shape on the keep-outs; in mode left the jog is drawn again, as a router
# that ignored the keep-out would leave it, and reserved_access_open must
# stop the flow (FLW-9761).

source flow/rules/reserved_access.tcl

set platform [file join $::env(FLOW_HOME) platforms sky130hd lef]
set sram     sky130_sram_1kbyte_1rw1r_32x256_8
read_lef [file join $platform sky130_fd_sc_hd.tlef]
read_lef [file join $platform sky130_fd_sc_hd_merged.lef]
read_lef [file join $::env(PDK_ROOT) sky130A libs.ref sky130_sram_macros lef $sram.lef]
read_def tests/cases/compliance_clean/compliance_case.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set met4  [[[ord::get_db] getTech] findLayer met4]
set macro [$block findInst u_sram]
set outline [$macro getBBox]
set half  [expr { int(round($reserved_access::width * $dbu / 2.0)) }]
set clear [expr { int(round($reserved_access::clear * $dbu)) }]
set pins  [reserved_access_pins $macro $met4]

# An opening at the south face with pins beside the track on its west side
# only, whose nearest pin leaves room for a slice
set chosen {}
set k 0
while { $chosen eq {} } {
  set centre [expr { int(round(($reserved_access::origin + $k * $reserved_access::pitch) * $dbu)) }]
  incr k
  if { $centre - $half >= [$outline xMax] } {
    break
  }
  if { $centre + $half <= [$outline xMin] } {
    continue
  }
  set west {}
  set other 0
  foreach pin $pins {
    lassign $pin name box
    if { [$box yMin] != [$outline yMin] } {
      continue
    }
    if { [$box xMax] <= $centre - $half - $clear || [$box xMin] >= $centre + $half + $clear } {
      continue
    }
    if { [$box xMax] <= $centre - $half } {
      lappend west [expr { $centre - $half - [$box xMax] }]
    } else {
      incr other
    }
  }
  if { [llength $west] > 0 && $other == 0
       && [tcl::mathfunc::min {*}$west] - int(round($reserved_access::margin * $dbu))
          >= int(round($reserved_access::least * $dbu)) } {
    set chosen $centre
  }
}
if { $chosen eq {} } {
  utl::error FLW 9790 "the case has no opening with pins on one side of the track"
}

# A met4 jog of a new net across the track, 1.5 um past the south face
proc draw_jog { net } {
  global met4 chosen outline dbu
  set y [expr { [$outline yMin] - int(round(1.5 * $dbu)) }]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $met4 ROUTED
  $encoder addPoint [expr { $chosen - int(round(1.2 * $dbu)) }] $y
  $encoder addPoint [expr { $chosen + int(round(1.2 * $dbu)) }] $y
  $encoder end
}

set jog [odb::dbNet_create $block reserved_access_jog]
draw_jog $jog
puts "reserved_access_case: jog across the track at x = [expr { $chosen / double($dbu) }] um"

set closed [reserved_access_close $block]
if { [llength $closed] == 0 } {
  utl::error FLW 9790 "no opening closed"
}
if { [$jog getWire] != "NULL" } {
  utl::error FLW 9790 "the jog's wire was not taken"
}

if { $::env(CASE_MODE) eq "left" } {
  draw_jog $jog
}
reserved_access_open $block $closed
puts "reserved_access_case: [llength $closed] openings closed and opened again"
