# ----------------------------------------------------------------------
# wire_keep_check.tcl
# Held-wire compare shown failing on a changed shape
# ----------------------------------------------------------------------

# Usage: openroad -exit wire_keep_check.tcl with KEEP_ODB set to a routed
# database. Every clock net is held and released without a router call,
# which must compare equal; then one segment end of one net moves by one
# met4 pitch, and the compare must stop.

source [file join [file dirname [file normalize [info script]]] .. .. rules wire_keep.tcl]

read_db $::env(KEEP_ODB)
set block [ord::get_db_block]

set clocks {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getWire] != "NULL" } {
    lappend clocks $net
  }
}
wire_keep_hold $clocks
wire_keep_release
wire_keep_compare

# One horizontal segment end moved
set name [lindex [dict keys $::wire_keep::records] 7]
set net  [$block findNet $name]
set path [dict get $::wire_keep::records $name path]
for { set index 1 } { $index < [llength $path] } { incr index } {
  set item [lindex $path $index]
  set before [lindex $path [expr { $index - 1 }]]
  if { [lindex $item 0] eq "point" && [lindex $before 0] eq "point" && [lindex $item 2] == [lindex $before 2] } {
    break
  }
}
set moved [lreplace $path $index $index [lreplace $item 1 1 [expr { [lindex $item 1] + 460 }]]]
wire_keep_encode $net $moved
if { ![catch { wire_keep_compare } message] } {
  puts "wire_keep_check: FAIL, a changed shape compared equal"
  exit 1
}
puts "wire_keep_check: compare stopped on the changed net $name ($message)"

# Back to the record, then without a wire
wire_keep_encode $net $path
wire_keep_compare
odb::dbWire_destroy [$net getWire]
if { ![catch { wire_keep_compare } message] } {
  puts "wire_keep_check: FAIL, a net without its wire compared equal"
  exit 1
}
puts "wire_keep_check: compare stopped on the net without a wire ($message)"
puts "wire_keep_check: PASS"
