# ----------------------------------------------------------------------
# check_scan_chains.tcl
# Trace every scan chain against its chain list
# ----------------------------------------------------------------------

foreach name {CHECK_ODB CHECK_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_scan_chains: $name is not set"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Chain list
set listed [dict create]
set listing [open $::env(CHECK_CHAINS)]
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set listed $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    dict lappend listed $chain $flop
  }
}
close $listing

# The SCD pins and ports that a net reaches, through buffers that repair
# may have added.
proc reached {net} {
  set shift_ins {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend shift_ins $inst
      } elseif {[regexp {__(clk)?(buf|dlygate|dlybuf)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $shift_ins $ports]
}

set errors {}
if {[dict size $listed] != 9} {
  lappend errors "the list holds [dict size $listed] chains, not 9"
}
dict for {chain flops} $listed {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set traced {}
  set ends_at_port 0
  while {1} {
    lassign [reached $net] shift_ins ports
    if {"scan_out\[$chain\]" in $ports} {
      set ends_at_port 1
    }
    if {[llength $shift_ins] > 1} {
      lappend errors "chain $chain forks after [llength $traced] flip-flops"
      break
    }
    if {![llength $shift_ins] || [llength $traced] > [llength $flops]} {
      break
    }
    set flop [lindex $shift_ins 0]
    lappend traced [string map {\\ {}} [$flop getName]]
    set net [[$flop findITerm Q] getNet]
  }
  if {$traced ne $flops} {
    lappend errors "chain $chain traces [llength $traced] flip-flops, which differ from its [llength $flops] listed"
  }
  if {!$ends_at_port} {
    lappend errors "chain $chain does not reach scan_out\[$chain\]"
  }
}

foreach error $errors {
  puts "check_scan_chains: $error"
}
if {[llength $errors]} {
  puts "check_scan_chains: FAIL on [file tail $::env(CHECK_ODB)]"
  exit 1
}
puts "check_scan_chains: PASS [dict size $listed] chains on [file tail $::env(CHECK_ODB)]"
