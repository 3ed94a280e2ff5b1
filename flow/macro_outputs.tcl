# ----------------------------------------------------------------------
# macro_outputs.tcl
# SRAM outputs near their load limit buffered on the routed layout
# ----------------------------------------------------------------------

# Environment: REPAIR_IN and REPAIR_OUT databases, REPAIR_LIBS, REPAIR_RULES
# (extraction rules at maximum RC), REPAIR_SPEF, REPAIR_REPORT for the
# router markers, REPAIR_ANTENNAS, REPAIR_THREADS.

set script_dir [file dirname [file normalize [info script]]]
set margin 0.10
set buffer_cell sky130_fd_sc_hd__buf_4
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Extraction runs in a session of its own, as in the ECO stage, since
# detailed_route later stops on wires of an extracted database (DRT-1010).
proc extract { odb spef } {
  set script [file rootname $spef]_extract.tcl
  set handle [open $script w]
  puts $handle "read_db $odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(REPAIR_RULES)"
  puts $handle "write_spef $spef"
  close $handle
  file delete $spef
  exec openroad -no_init -no_splash -threads $::env(REPAIR_THREADS) -exit $script >@ stdout 2>@ stderr
  if { ![file isfile $spef] } {
    utl::error FLW 9730 "extraction wrote no $spef"
  }
  read_spef $spef
}

set_thread_count $::env(REPAIR_THREADS)
foreach lib $::env(REPAIR_LIBS) {
  read_liberty $lib
}
read_db $::env(REPAIR_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Parasitics at maximum RC
extract $::env(REPAIR_IN) $::env(REPAIR_SPEF)

# The SRAM's Liberty gives the output load limit on the bus, which the
# timer does not carry to the pins, so the ECO's repairs never saw it and
# sign-off did. The limit is read from the file and applied to the design.
set limit {}
foreach lib $::env(REPAIR_LIBS) {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  foreach { match value } [regexp -all -inline {bus\s*\(\s*dout[01]\s*\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {
    lappend limit $value
  }
}
if { [llength $limit] == 0 } {
  utl::error FLW 9731 "no output load limit found in $::env(REPAIR_LIBS)"
}
set limit [tcl::mathfunc::min {*}$limit]
set_max_capacitance [expr { $limit * (1 - $margin) }] [current_design]

sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 5
set report [sta::redirect_string_end]

set pins {}
foreach line [split $report \n] {
  if { ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)\s*$} [string trim $line] -> name bound load] } {
    continue
  }
  set iterm [$block findITerm $name]
  if { $iterm == "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal] } {
    continue
  }
  dict set pins $name $load
}
utl::info FLW 9732 [format "%d SRAM outputs above %.4f pF (limit %.4f pF less %d%%): %s" \
  [dict size $pins] [expr { $limit * (1 - $margin) }] $limit [expr { int($margin * 100) }] $pins]

if { [dict size $pins] > 0 } {
  remove_fillers
  source [file join $script_dir rules global_route.tcl]
  global_route -start_incremental

  # Buffer beside each pin
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set count 0
  dict for { name load } $pins {
    set iterm [$block findITerm $name]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set location [list [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]]
    incr count
    # insert_buffer crashes on a flat netlist unless both names are given.
    insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [$net getName]] \
      -buffer_name sram_out_buffer_$count -net_name sram_out_net_$count -location $location
  }

  # insert_buffer names each buffer in the hierarchy of its net
  set buffers {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      lappend buffers $inst
    }
  }
  if { [llength $buffers] != [dict size $pins] } {
    utl::error FLW 9737 "[llength $buffers] new cells for [dict size $pins] buffers"
  }
  utl::info FLW 9737 "buffers: [lmap inst $buffers { $inst getName }]"

  # Only the new buffers move
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set_placement_padding -masters [concat $padded sky130_fd_sc_hd__conb_1] -left 0 -right 0
  filler_placement $fill_cells
  global_connect

  # Wires of the cut nets go, and both halves are routed again
  set nets {}
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] eq "SIGNAL" } {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # The incremental global route leaves some port nets with slanted wires,
  # on which detailed_route stops (DRT-1010), as in the ECO stage. Their
  # wires go and the route runs again.
  set report $::env(REPAIR_REPORT)
  for { set try 1 } { $try <= 3 } { incr try } {
    file delete $report
    set text {}
    if { ![catch { tee -variable text [list detailed_route -output_drc $report -verbose 1 -droute_end_iter 30] } message] } {
      break
    }
    set slanted {}
    foreach { match name } [regexp -all -inline -line {DRT-1010\].* on net (\S+)\s*$} $text] {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        utl::error FLW 9738 "no net $name found for DRT-1010"
      }
      lappend slanted $net
    }
    set slanted [lsort -unique $slanted]
    if { $message ne "DRT-1010" || $slanted eq {} || $try == 3 } {
      utl::error FLW 9738 "detailed_route failed: $message"
    }
    foreach net $slanted {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 9739 "DRT-1010 on [llength $slanted] nets, their wires removed: [lmap net $slanted { $net getName }]"
  }
  if { ![file exists $report] } {
    utl::error FLW 9733 "detailed_route wrote no report $report"
  }
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if { $markers > 0 } {
    utl::error FLW 9733 "$markers router markers left, see $report"
  }

  # Loads on the new extraction
  write_db $::env(REPAIR_OUT)
  extract $::env(REPAIR_OUT) $::env(REPAIR_SPEF)
  dict for { name load } $pins {
    set net [[$block findITerm $name] getNet]
    sta::redirect_string_begin
    report_net -digits 5 [$net getName]
    set text [sta::redirect_string_end]
    if { ![regexp {Total capacitance:\s*(?:[0-9.]+-)?([0-9.]+)} $text -> total] } {
      utl::error FLW 9734 "no load read for $name"
    }
    utl::info FLW 9734 [format "%s: %.5f pF before, %.5f pF after" $name $load $total]
    if { $total > $limit * (1 - $margin) } {
      utl::error FLW 9734 "$name still above the margin"
    }
  }
}

set antenna_nets [check_antennas -report_file $::env(REPAIR_ANTENNAS)]
if { $antenna_nets > 0 } {
  utl::error FLW 9735 "$antenna_nets nets in antenna violation, see $::env(REPAIR_ANTENNAS)"
}
utl::info FLW 9736 "[dict size $pins] SRAM outputs buffered, 0 router markers, 0 antenna violations"
write_db $::env(REPAIR_OUT)
