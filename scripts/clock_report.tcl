# ----------------------------------------------------------------------
# clock_report.tcl
# Clock skew and insertion delay at one corner
# ----------------------------------------------------------------------

# Skew target of the slow corner
set skew_limit 0.250

proc stop { text } {
  puts "clock_report: $text"
  puts "clock_report: FAIL, not judged"
  if { [info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" } {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set handle [open $::env(CHECK_REPORT) w]
    puts $handle "$text\nResult FAIL"
    close $handle
  }
  exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

foreach name {CHECK_SDC CHECK_LIBS CHECK_CORNER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set corner $::env(CHECK_CORNER)
if { $corner ni {slow typical fast} } {
  stop "CHECK_CORNER is $corner, not slow, typical or fast"
}
set has_odb [expr { [info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne "" }]
set has_def [expr { [info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne "" }]
if { $has_odb == $has_def } {
  stop "set exactly one of CHECK_ODB and CHECK_DEF"
}
set design [expr { $has_odb ? $::env(CHECK_ODB) : $::env(CHECK_DEF) }]
set spef   [expr { [info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "" }]
set rc_file [file join $::env(FLOW_HOME) platforms sky130hd setRC.tcl]

set inputs [concat [list $design $::env(CHECK_SDC) $rc_file] $::env(CHECK_LIBS)]
if { $spef ne "" } {
  lappend inputs $spef
}
if { $has_def } {
  if { ![info exists ::env(CHECK_LEFS)] || $::env(CHECK_LEFS) eq "" } {
    stop "CHECK_LEFS is not set for the DEF"
  }
  set inputs [concat $inputs $::env(CHECK_LEFS)]
}
foreach path $inputs {
  if { ![file isfile $path] } {
    stop "missing input $path"
  }
}

# ----------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if { $has_odb } {
  read_db $design
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]

source $rc_file
set guided 0
foreach net [$block getNets] {
  if { [llength [$net getGuides]] > 0 } {
    set guided 1
    break
  }
}
if { $spef ne "" } {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif { $guided } {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, no global routing in the design"
}

# The SDC sets propagated clocks once the tree is built, and the flow's
# scan_en override must not leak into the analysis.
set ::clock_tree_built 1
unset -nocomplain ::env(ACC_SCAN_EN_FREE)
read_sdc $::env(CHECK_SDC)

set clocks [all_clocks]
if { [llength $clocks] == 0 } {
  stop "[file tail $::env(CHECK_SDC)] defines no clock"
}

# ----------------------------------------------------------------------
# Latency at every register and macro clock pin
# ----------------------------------------------------------------------

# Late arrivals with the SDC's derates, from the rising edge at the clock
# source. A sink where the rise arrives after the fall sits behind an
# inversion, so its fall is taken instead.
set macro_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}

set lines    {}
set failures 0
set problems {}
foreach clock $clocks {
  set name  [get_name $clock]
  set edge  [$clock time rise]
  set sinks [all_registers -clock $name -clock_pins]
  if { [llength $sinks] == 0 } {
    lappend problems "$name reaches no register or macro clock pin"
    continue
  }
  if { ![$clock is_propagated] } {
    lappend problems "$name is not propagated"
    continue
  }
  set latencies {}
  set inverted  0
  set missing   0
  set slew      0.0
  set slew_pin  {}
  foreach pin $sinks {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if { ![string is double -strict $rise] || ![string is double -strict $fall]
         || abs($rise) > 1e6 || abs($fall) > 1e6 } {
      incr missing
      continue
    }
    if { $rise > $fall } {
      incr inverted
      set arrival $fall
    } else {
      set arrival $rise
    }
    set group [expr { [dict exists $macro_masters [get_property [$pin instance] ref_name]] ? "macro" : "register" }]
    lappend latencies [list [expr { $arrival - $edge }] [get_full_name $pin] $group]
    set pin_slew [get_property $pin slew_max]
    if { [string is double -strict $pin_slew] && $pin_slew > $slew } {
      set slew $pin_slew
      set slew_pin [get_full_name $pin]
    }
  }
  if { $missing > 0 } {
    lappend problems "$name has no arrival at $missing of [llength $sinks] clock pins"
  }
  if { [llength $latencies] == 0 } {
    continue
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set total 0.0
  foreach entry $latencies {
    set total [expr { $total + [lindex $entry 0] }]
  }
  set mean [expr { $total / [llength $latencies] }]
  set skew [expr { $latest - $earliest }]

  if { $corner eq "slow" } {
    set verdict [expr { $skew > $skew_limit ? "FAIL" : "PASS" }]
    set limit   [format "limit %.4f ns" $skew_limit]
  } else {
    set verdict "REPORTED"
    set limit   "no limit at this corner"
  }
  if { $verdict eq "FAIL" } {
    incr failures
  }
  lappend lines [format "%-8s %-5s sinks %5d  insertion %.3f to %.3f ns, mean %.3f ns  skew %.4f ns  %s  %s" \
    $verdict $name [llength $latencies] $earliest $latest $mean $skew $limit \
    [expr { $inverted ? "($inverted inverted)" : "" }]]
  lappend lines "         earliest $earliest_pin"
  lappend lines "         latest   $latest_pin"
  foreach group {register macro} {
    set times [lmap entry $latencies { if { [lindex $entry 2] ne $group } continue; lindex $entry 0 }]
    if { [llength $times] } {
      lappend lines [format "         %-8s pins %5d  insertion %.3f to %.3f ns" $group [llength $times] \
        [lindex $times 0] [lindex $times end]]
    }
  }
  lappend lines [format "         largest sink slew %.3f ns at %s" $slew $slew_pin]
}

# ----------------------------------------------------------------------
# Clock-path slew limits of the SDC
# ----------------------------------------------------------------------

# Slew against the SDC's limits is judged by the sign-off electrical check,
# so a clock-path limit is only reported here.
set handle [open $::env(CHECK_SDC)]
set sdc_text [read $handle]
close $handle
set slew_limits {}
foreach line [split $sdc_text \n] {
  if { [regexp {^\s*set_max_transition\s.*-clock_path} $line] } {
    lappend slew_limits [string trim $line]
  }
}
if { [regexp -line {^\s*source\s} $sdc_text] } {
  set sourced "sourced files not read"
} else {
  set sourced "no sourced file"
}
if { [llength $slew_limits] == 0 } {
  set slew_text "none in [file tail $::env(CHECK_SDC)] ($sourced)"
} else {
  set slew_text "[join $slew_limits {; }], judged by the sign-off electrical check"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set verdict [expr { $failures == 0 && [llength $problems] == 0 ? "PASS" : "FAIL" }]
set header [list \
  "design      [file normalize $design]" \
  "constraints [file normalize $::env(CHECK_SDC)]" \
  "corner      $corner: $::env(CHECK_LIBS)" \
  "parasitics  $parasitics" \
  "skew        latest minus earliest late arrival over every register and macro clock pin" \
  "slew limit  clock path: $slew_text"]
set body [concat $header $lines [lmap problem $problems { format "PROBLEM  %s" $problem }] \
  [list "Result $verdict"]]
foreach line $body {
  puts "clock_report: $line"
}
if { [info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" } {
  file mkdir [file dirname $::env(CHECK_REPORT)]
  set handle [open $::env(CHECK_REPORT) w]
  puts $handle [join $body \n]
  close $handle
}
if { $verdict ne "PASS" } {
  exit 1
}
