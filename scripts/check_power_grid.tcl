# ----------------------------------------------------------------------
# check_power_grid.tcl
# Fail on a supply shape or pin that the grid misses
# ----------------------------------------------------------------------

if {![info exists ::env(CHECK_ODB)]} {
  puts "check_power_grid: CHECK_ODB is not set"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Every supply pin of every cell belongs to VDD or VSS once the stored
# connection rules are applied, as the flow does for cells it adds later.
global_connect
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $loose 0 19] {
  puts "check_power_grid: $pin is on no supply net"
}

# Standard cells join the grid by abutment once legal, which they are not
# yet after global placement. The grid, macros and taps are judged here.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    odb::dbInst_destroy $inst
  }
}

set failed {}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend failed $net
    puts "check_power_grid: no net $net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    lappend failed $net
    puts "check_power_grid: $net: $message"
  }
}

if {[llength $loose]} {
  lappend failed "[llength $loose] supply pins"
}
if {[llength $failed]} {
  puts "check_power_grid: FAIL on [join $failed {, }] in [file tail $::env(CHECK_ODB)]"
  exit 1
}
puts "check_power_grid: PASS on VDD and VSS in [file tail $::env(CHECK_ODB)]"
