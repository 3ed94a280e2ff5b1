# ----------------------------------------------------------------------
# check_macros.tcl
# Fail on an overlapping, misplaced or illegal macro
# ----------------------------------------------------------------------

if {![info exists ::env(CHECK_ODB)]} {
  puts "check_macros: CHECK_ODB is not set"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Only fixed cells (macros, taps) are judged. Standard cells are not legal
# yet after global placement, so they leave this session.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    odb::dbInst_destroy $inst
  }
}

set errors {}
if {![llength $macros]} {
  lappend errors "no macro in the design"
}

set die [$block getDieArea]
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend errors "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend errors "$name lies outside the core"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend errors "$name lies outside the die"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend errors "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Overlaps with taps, off-site origins and cells outside the rows
if {[catch {check_placement -verbose} message]} {
  lappend errors "check_placement: $message"
}

foreach error $errors {
  puts "check_macros: $error"
}
if {[llength $errors]} {
  puts "check_macros: FAIL [llength $macros] macros on [file tail $::env(CHECK_ODB)]"
  exit 1
}
puts "check_macros: PASS [llength $macros] macros on [file tail $::env(CHECK_ODB)]"
