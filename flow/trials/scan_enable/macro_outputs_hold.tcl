# ----------------------------------------------------------------------
# macro_outputs_hold.tcl
# Post-route repairs with the clock trunk held, trial
# ----------------------------------------------------------------------

# Environment: REPAIR_IN and REPAIR_OUT databases, REPAIR_LIBS, REPAIR_SDC,
# REPAIR_RULES (extraction rules at maximum RC), REPAIR_SPEF, REPAIR_REPORT
# for the router markers, REPAIR_ANTENNAS, REPAIR_THREADS.

# Run as the stage macro_outputs, with its environment. The flow's rules
# are two folders up.
set script_dir  [file normalize [file join [file dirname [info script]] .. ..]]
set load_margin 0.10
set slew_limit  0.100
set slew_margin 0.05
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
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

# Slew at every address and mask pin of the SRAMs that is not constant
proc input_slews { block } {
  set slews {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::sram_master } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if { ![regexp {/(addr0|addr1|wmask0)\[[0-9]+\]$} $name] } {
        continue
      }
      set pin [sta::find_pin $name]
      if { [sta::pin_sim_logic_value $pin] in {0 1} } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { ![string is double -strict $slew] || $slew < 0 || $slew > 1e6 } {
        utl::error FLW 9742 "no slew at $name"
      }
      dict set slews $name $slew
    }
  }
  return $slews
}

# Nets with a pin above the given slew, scan_en free, SRAM pins and ports
# aside
proc slow_nets { limit } {
  unset_case_analysis [get_ports scan_en]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set report [sta::redirect_string_end]
  set_max_transition $::design_slew [current_design]
  set_case_analysis 0 [get_ports scan_en]
  set nets {}
  foreach line [split $report \n] {
    if { ![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)\s*$} [string trim $line] -> name slew] } {
      continue
    }
    set iterm [[ord::get_db_block] findITerm $name]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set worst [expr { [dict exists $nets $net] ? max([dict get $nets $net], $slew) : $slew }]
    dict set nets $net $worst
  }
  return $nets
}

# Loads split into groups of at most size by halving the longer side
proc load_groups { loads size } {
  if { [llength $loads] <= $size } {
    return [list $loads]
  }
  set xs [lmap iterm $loads { lindex [pin_centre $iterm] 0 }]
  set ys [lmap iterm $loads { lindex [pin_centre $iterm] 1 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -real -index 1 [lmap iterm $loads { list $iterm [lindex [pin_centre $iterm] $index] }]]
  set half [expr { [llength $sorted] / 2 }]
  set first  [lmap item [lrange $sorted 0 [expr { $half - 1 }]] { lindex $item 0 }]
  set second [lmap item [lrange $sorted $half end] { lindex $item 0 }]
  return [concat [load_groups $first $size] [load_groups $second $size]]
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]]
}

source [file join $script_dir rules wire_keep.tcl]
source [file join $script_dir trunk trunk_lib.tcl]

set_thread_count $::env(REPAIR_THREADS)
foreach lib $::env(REPAIR_LIBS) {
  read_liberty $lib
}
read_db $::env(REPAIR_IN)
set block [ord::get_db_block]

# Constraints as at sign-off
if { ![info exists ::env(REPAIR_SDC)] || ![file isfile $::env(REPAIR_SDC)] } {
  utl::error FLW 9740 "no constraints file in REPAIR_SDC"
}
unset -nocomplain ::env(ACC_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)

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
set_max_capacitance [expr { $limit * (1 - $load_margin) }] [current_design]

sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 5
set report [sta::redirect_string_end]

set outputs {}
foreach line [split $report \n] {
  if { ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)\s*$} [string trim $line] -> name bound load] } {
    continue
  }
  set iterm [$block findITerm $name]
  if { $iterm == "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal] } {
    continue
  }
  dict set outputs $name $load
}
utl::info FLW 9732 [format "%d SRAM outputs above %.4f pF (limit %.4f pF less %d%%): %s" \
  [dict size $outputs] [expr { $limit * (1 - $load_margin) }] $limit [expr { int($load_margin * 100) }] $outputs]

# Address and mask pins near the slew limit
set slews_before [input_slews $block]
set inputs {}
dict for { name slew } $slews_before {
  if { $slew > $slew_limit * (1 - $slew_margin) } {
    dict set inputs $name $slew
  }
}
utl::info FLW 9741 [format "%d of %d SRAM inputs above %.4f ns (limit %.3f ns less %d%%): %s" \
  [dict size $inputs] [dict size $slews_before] [expr { $slew_limit * (1 - $slew_margin) }] $slew_limit \
  [expr { int($slew_margin * 100) }] $inputs]

# Scan enable nets over the design slew limit
# Sign-off holds scan_en constant in both modes, so these nets show no slew
# there, but the ECO times them free. A long scan enable net of many clock
# gates behind one buf_16 beside its driver stays above 1.5 ns at ss, and
# the ECO's repairs, which estimate the nets they change from placement,
# leave it. Its loads are split into groups of nearby pins, each group
# behind a buf_8 at its centre. The antenna diodes go with the pins beside
# them, since a group's net without them broke the antenna rule again.
set design_slew  1.5
set split_margin 0.10
set split_size   12
set split_cell   sky130_fd_sc_hd__buf_8
set split_nets [slow_nets [expr { $design_slew * (1 - $split_margin) }]]
utl::info FLW 9745 [format "%d nets above %.2f ns with scan_en free: %s" [dict size $split_nets] \
  [expr { $design_slew * (1 - $split_margin) }] [lmap { net slew } $split_nets { format "%s %.3f" [$net getName] $slew }]]
set split_groups {}
dict for { net slew } $split_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] > 1 } {
    lappend split_groups {*}[load_groups $loads $split_size]
  }
}

if { [dict size $outputs] > 0 || [dict size $inputs] > 0 || [llength $split_groups] > 0 } {
  remove_fillers
  source [file join $script_dir rules global_route.tcl]
  global_route -start_incremental

  # Buffer beside each pin
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set count 0
  dict for { name load } $outputs {
    set iterm [$block findITerm $name]
    incr count
    # insert_buffer crashes on a flat netlist unless both names are given.
    insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [[$iterm getNet] getName]] \
      -buffer_name sram_out_buffer_$count -net_name sram_out_net_$count -location [pin_centre $iterm]
  }

  # The rows along the mask pins of table A are full, so buffers there land
  # 40 to 50 um from the pins, where a buf_4 gave 0.13 ns at ss and a
  # buf_12 0.075 ns. Every input buffer is a buf_12.
  set input_buffer_cell sky130_fd_sc_hd__buf_12
  set count 0
  dict for { name slew } $inputs {
    incr count
    insert_buffer -buffer_cell $input_buffer_cell -load_pins [sta::find_pin $name] \
      -buffer_name sram_in_buffer_$count -net_name sram_in_net_$count -location [pin_centre [$block findITerm $name]]
  }

  set count 0
  foreach group $split_groups {
    incr count
    set xs [lmap iterm $group { lindex [pin_centre $iterm] 0 }]
    set ys [lmap iterm $group { lindex [pin_centre $iterm] 1 }]
    set centre [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
                     [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
    set pins [lmap iterm $group { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $split_cell -load_pins $pins -location $centre \
      -buffer_name scan_split_buffer_$count -net_name scan_split_net_$count
  }

  # insert_buffer names each buffer in the hierarchy of its net
  set buffers {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      lappend buffers $inst
    }
  }
  set wanted [expr { [dict size $outputs] + [dict size $inputs] + [llength $split_groups] }]
  if { [llength $buffers] != $wanted } {
    utl::error FLW 9737 "[llength $buffers] new cells for $wanted buffers"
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

  # A net that breaks the antenna rule after the route gets a diode beside
  # each pin that the report names and is routed again, up to four times.
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diode_count 0

  # The routed clock trunk is held, since the router otherwise reroutes
  # trunk nets near the new wires off met3 and met4 (583 trunk shapes below
  # met3 became 737 in run release14).
  set trunk_nets [clock_trunk_nets $block {clk aclk}]

  for { set pass 1 } { $pass <= 4 } { incr pass } {
    # The incremental global route leaves some port nets with slanted wires,
    # on which detailed_route stops (DRT-1010), as in the ECO stage. Their
    # wires go and the route runs again.
    set report $::env(REPAIR_REPORT)
    for { set try 1 } { $try <= 3 } { incr try } {
      file delete $report
      set text {}
      set held_trunk {}
      foreach net $trunk_nets {
        if { [$net getWire] != "NULL" } {
          lappend held_trunk $net
        }
      }
      utl::info FLW 9748 "[llength $held_trunk] of [llength $trunk_nets] clock trunk nets held"
      wire_keep_hold $held_trunk
      set failed [catch { tee -variable text [list detailed_route -output_drc $report -verbose 1 -droute_end_iter 30] } message]
      wire_keep_release
      wire_keep_compare
      if { !$failed } {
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


    set antenna_nets [check_antennas -report_file $::env(REPAIR_ANTENNAS)]
    if { $antenna_nets == 0 } {
      break
    }
    if { $pass == 4 } {
      utl::error FLW 9735 "$antenna_nets nets in antenna violation after $pass routes, see $::env(REPAIR_ANTENNAS)"
    }
    set handle [open $::env(REPAIR_ANTENNAS)]
    set text [read $handle]
    close $handle
    set violations {}
    set net_name {}
    set pin_name {}
    foreach line [split $text \n] {
      if { [regexp {^Net:\s+(\S+)} $line -> net_name] } {
        set pin_name {}
      } elseif { [regexp {^\s+Pin:\s+(\S+)} $line -> pin_name] } {
      } elseif { [regexp {VIOLATED} $line] && $net_name ne {} && $pin_name ne {} } {
        dict set violations $pin_name $net_name
      }
    }
    if { [dict size $violations] == 0 } {
      utl::error FLW 9747 "no pin in violation read from $::env(REPAIR_ANTENNAS)"
    }

    global_route -start_incremental
    remove_fillers
    set diodes {}
    dict for { pin_name net_name } $violations {
      set iterm [$block findITerm $pin_name]
      set net [$block findNet $net_name]
      if { $iterm == "NULL" || $net == "NULL" } {
        utl::error FLW 9747 "pin $pin_name or net $net_name of the antenna report not found"
      }
      incr diode_count
      set diode [odb::dbInst_create $block $diode_master repair_diode_$diode_count]
      set box [$iterm getBBox]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      foreach diode_pin [$diode getITerms] {
        if { [[$diode_pin getMTerm] getSigType] ni {POWER GROUND} } {
          $diode_pin connect $net
        }
      }
      lappend diodes $diode
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    source [file join $script_dir rules padding.tcl]
    set locked {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes } {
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
    global_route -end_incremental
    utl::info FLW 9747 "route $pass: $antenna_nets nets in antenna violation, [llength $diodes] diodes beside their pins"
  }

  # The router does not judge spacing against a held shape, so the whole
  # layout is routed once more with nothing held, as in the route check.
  set report $::env(REPAIR_REPORT)
  file delete $report
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 30
  if { ![file exists $report] } {
    utl::error FLW 9733 "detailed_route wrote no report $report"
  }
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if { $markers > 0 } {
    utl::error FLW 9733 "$markers router markers left after the check route, see $report"
  }
  set antenna_nets [check_antennas]
  utl::info FLW 9749 "check route: 0 router markers, $antenna_nets nets in antenna violation"

  # Loads on the new extraction
  write_db $::env(REPAIR_OUT)
  extract $::env(REPAIR_OUT) $::env(REPAIR_SPEF)
  dict for { name load } $outputs {
    set net [[$block findITerm $name] getNet]
    sta::redirect_string_begin
    report_net -digits 5 [$net getName]
    set text [sta::redirect_string_end]
    if { ![regexp {Total capacitance:\s*(?:[0-9.]+-)?([0-9.]+)} $text -> total] } {
      utl::error FLW 9734 "no load read for $name"
    }
    utl::info FLW 9734 [format "%s: %.5f pF before, %.5f pF after" $name $load $total]
    if { $total > $limit * (1 - $load_margin) } {
      utl::error FLW 9734 "$name still above the margin"
    }
  }
}

# Slews on the last extraction
set slews_after [input_slews $block]
dict for { name slew } $inputs {
  set iterm [$block findITerm $name]
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      lassign [pin_centre $other] buffer_x buffer_y
    }
  }
  lassign [pin_centre $iterm] pin_x pin_y
  utl::info FLW 9743 [format "%s: %.4f ns before, %.4f ns after, buffer %.1f um away" $name $slew \
    [dict get $slews_after $name] [expr { abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y) }]]
}
set worst_pin  [lindex [lsort -stride 2 -index 1 -real -decreasing $slews_after] 0]
set worst_slew [dict get $slews_after $worst_pin]
if { $worst_slew > $slew_limit } {
  set over [dict filter $slews_after script { name slew } { expr { $slew > $slew_limit } }]
  utl::error FLW 9744 "[dict size $over] SRAM inputs above $slew_limit ns: $over"
}

set split_left [slow_nets $design_slew]
if { [dict size $split_left] > 0 } {
  utl::error FLW 9746 [format "%d nets still above %.2f ns with scan_en free: %s" [dict size $split_left] \
    $design_slew [lmap { net slew } $split_left { format "%s %.3f" [$net getName] $slew }]]
}

set antenna_nets [check_antennas -report_file $::env(REPAIR_ANTENNAS)]
if { $antenna_nets > 0 } {
  utl::error FLW 9735 "$antenna_nets nets in antenna violation, see $::env(REPAIR_ANTENNAS)"
}
utl::info FLW 9736 [format "%d SRAM outputs and %d inputs buffered, worst input slew %.4f ns at %s, %d scan enable groups split, %d nets left above %.2f ns, 0 router markers, 0 antenna violations" \
  [dict size $outputs] [dict size $inputs] $worst_slew $worst_pin [llength $split_groups] [dict size $split_left] $design_slew]
write_db $::env(REPAIR_OUT)
