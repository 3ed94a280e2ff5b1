# ----------------------------------------------------------------------
# eco.tcl
# Repair round on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set rules_dir [file join [file dirname [file normalize [info script]]] rules]

# A second round reads the first round's result.
set input  [expr { [env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "5_route" }]
set output [expr { [env_var_exists_and_non_empty ECO_OUTPUT] ? $::env(ECO_OUTPUT) : "5_4_eco" }]
set input_sdc [expr { [env_var_exists_and_non_empty ECO_SDC] ? $::env(ECO_SDC) : $input }]

set slew_margin    20
set cap_margin     20
set setup_margin   0.1
set hold_margin    0.05
set route_tries    4
set antenna_passes 4

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

proc fail { id text } {
  write_db $::env(RESULTS_DIR)/$::output-failed.odb
  utl::error FLW $id $text
}

# Extraction runs in a session of its own. It reorders the wires of the
# database it reads, and detailed_route then misreads some reordered wires
# as diagonal (DRT-1010).
proc extract { odb spef } {
  set script [file join $::env(OBJECTS_DIR) [file rootname [file tail $spef]]_extract.tcl]
  set handle [open $script w]
  puts $handle "read_db $odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $spef"
  close $handle

  file delete $spef
  log_cmd exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
    -exit $script >@ stdout 2>@ stderr
  log_cmd read_spef $spef
}

proc read_constraints { } {
  set ::clock_tree_built 1
  source $::env(ACC_SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc violators { check corner } {
  sta::redirect_string_begin
  report_check_types $check -violators -scenes $corner
  return [regexp -all -line {\(VIOLATED\)\s*$} [sta::redirect_string_end]]
}

proc report_figures { stage } {
  utl::info FLW 9571 [format "%-8s %-6s %10s %10s %6s %6s" \
    stage corner setup_ns hold_ns slew cap]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [expr { [sta::worst_slack_scene $scene max] * 1e9 }]
    set hold  [expr { [sta::worst_slack_scene $scene min] * 1e9 }]
    utl::info FLW 9571 [format "%-8s %-6s %10.4f %10.4f %6d %6d" \
      $stage $corner $setup $hold \
      [violators -max_slew $corner] [violators -max_capacitance $corner]]
  }
}

# Master, location, orientation and pin connections of every placed cell
proc snapshot { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] $pins]
  }
  return $cells
}

proc unchanged { inst cells } {
  set name [$inst getName]
  if { ![dict exists $cells $name] } {
    return 0
  }
  lassign [dict get $cells $name] master location orient
  return [expr { [[$inst getMaster] getName] eq $master
                 && [$inst getLocation] eq $location
                 && [$inst getOrient] eq $orient }]
}

# Signal nets of every cell that is new, removed, resized, moved or
# reconnected since the snapshot
proc changed_nets { cells } {
  set block [ord::get_db_block]
  set names {}
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    if { [unchanged $inst $cells] } {
      # a reconnected pin changes only its own nets
      set old_pins [lindex [dict get $cells $name] 3]
      foreach { pin net } $pins {
        if { ![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net } {
          dict set names $net 1
        }
      }
      foreach { pin net } $old_pins {
        if { ![dict exists $pins $pin] || [dict get $pins $pin] ne $net } {
          dict set names $net 1
        }
      }
      continue
    }
    foreach { pin net } $pins {
      dict set names $net 1
    }
    if { [dict exists $cells $name] } {
      foreach { pin net } [lindex [dict get $cells $name] 3] {
        dict set names $net 1
      }
    }
  }
  dict for { name info } $cells {
    if { ![dict exists $seen $name] } {
      foreach { pin net } [lindex $info 3] {
        dict set names $net 1
      }
    }
  }

  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] } {
      lappend nets $net
    }
  }
  return $nets
}

# Only new and resized cells move, and the neighbours that sit inside the
# padding of a flop or wide cell.
proc legalize { cells } {
  uplevel #0 [list source [file join $::rules_dir padding.tcl]]
  set block    [ord::get_db_block]
  set site     [[[lindex [$block getRows] 0] getSite] getWidth]
  set pad_list [concat $::padded sky130_fd_sc_hd__conb_1]

  set rows {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if { ![string match CORE* $type] || $type eq "CORE_SPACER" } {
      continue
    }
    set box [$inst getBBox]
    set is_padded [expr { [[$inst getMaster] getName] in $pad_list }]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $is_padded $inst]
  }
  set free {}
  dict for { y row } $rows {
    set previous {}
    foreach cell [lsort -integer -index 0 $row] {
      if { $previous ne {} } {
        lassign $previous left_lo left_hi left_padded left_inst
        lassign $cell right_lo right_hi right_padded right_inst
        if { ($left_padded || $right_padded) && $right_lo - $left_hi < $site } {
          if { !$left_padded || $right_padded } {
            dict set free $left_inst 1
          }
          if { !$right_padded || $left_padded } {
            dict set free $right_inst 1
          }
        }
      }
      set previous $cell
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [unchanged $inst $cells]
         && ![dict exists $free $inst] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 9572 "[llength $locked] cells locked, [dict size $free] padding neighbours free to move"

  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  log_cmd check_placement -verbose
  utl::info FLW 9573 "check_placement passed"
}

proc destroy_wires { nets } {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc drc_count { report } {
  if { ![file isfile $report] } {
    fail 9574 "detailed_route wrote no report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# An ECO route can stop on nets that were not edited, on a pin without an
# access point (DRT-1231) or on a wire that it misreads as diagonal
# (DRT-1010). Such a net loses its wire and the route runs again.
proc route { step } {
  set report $::env(REPORTS_DIR)/${::output}_${step}_drc.rpt
  set arguments [list -output_drc $report -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

  set block [ord::get_db_block]
  for { set try 1 } { $try <= $::route_tries } { incr try } {
    file delete $report
    set text {}
    if { ![catch { tee -variable text [list log_cmd detailed_route {*}$arguments] } message] } {
      set count [drc_count $report]
      utl::info FLW 9575 "$step route: $count violations left by detailed_route"
      if { $count > 0 } {
        fail 9576 "$step route leaves $count violations, see $report"
      }
      return
    }
    set nets {}
    foreach { phrase name } [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set iterm [$block findITerm $name]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        fail 9578 "no net found for pin $name without access point"
      }
      lappend nets [$iterm getNet]
    }
    foreach { phrase name } [regexp -all -inline -line {DRT-1010\].* on net (\S+)\s*$} $text] {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        fail 9578 "no net $name found for DRT-1010"
      }
      lappend nets $net
    }
    set nets [lsort -unique $nets]
    if { $message ni {DRT-1231 DRT-1010} || $nets eq {} } {
      fail 9577 "detailed_route failed: $message"
    }
    utl::warn FLW 9579 "$message on [llength $nets] nets, wires of [destroy_wires $nets] removed"
  }
  fail 9580 "detailed_route still stops after $::route_tries tries"
}

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

load_design $input.odb $input_sdc.sdc
set block [ord::get_db_block]

extract $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$input.spef
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

report_figures before
utl::info FLW 9581 "antenna violations before: [check_antennas]"

# ----------------------------------------------------------------------
# Clock tree kept out of the repairs
# ----------------------------------------------------------------------

set held_nets  {}
set held_cells {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net isDoNotTouch] } {
    continue
  }
  $net setDoNotTouch 1
  lappend held_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}
utl::info FLW 9582 "[llength $held_nets] clock nets and [llength $held_cells] clock cells held"

# Registers keep their size, so that no clock pin changes.
set registers {}
foreach lib_cell [get_lib_cells */*] {
  if { [get_name $lib_cell] in $::env(DONT_USE_CELLS) } {
    continue
  }
  foreach arc_set [$lib_cell timing_arc_sets] {
    if { [$arc_set role] in {"Reg Clk to Q" "Latch En to Q"} } {
      lappend registers $lib_cell
      break
    }
  }
}
set_dont_use $registers

# ----------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------

log_cmd remove_fillers
set before_edits [snapshot]

source [file join $rules_dir global_route.tcl]
log_cmd global_route -start_incremental

set match_footprint {}
append_env_var match_footprint MATCH_CELL_FOOTPRINT -match_cell_footprint 0

# repair_design estimates the nets it changes from placement. With the
# routed source it builds trees from the guides and stops (RSZ-0074), and
# with no source new nets get no wire at all. Untouched nets keep the
# extracted parasitics.
est::set_parasitics_src placement

# scan_mode is a constant in the SDC, so its slew is repaired with the
# case analysis lifted.
set scan_mode [get_ports scan_mode]
unset_case_analysis $scan_mode
log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$match_footprint

# A macro output over its capacitance limit gets a buffer at the pin,
# since repair_design does not buffer a routed macro net.
set buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set macro_pins {}
foreach line [split [sta::redirect_string_end] \n] {
  if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} [string trim $line] -> name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || [$pin is_top_level_port] || [sta::pin_direction $pin] ne "output" } {
    continue
  }
  if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    continue
  }
  lappend macro_pins $name
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  # insert_buffer crashes on a flat netlist unless both names are given.
  insert_buffer -buffer_cell $buffer_cell -net [$pin net] \
    -buffer_name eco_buffer -net_name eco_net \
    -location [list [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]]
}
utl::info FLW 9583 "[llength $macro_pins] macro outputs buffered: $macro_pins"
if { [llength $macro_pins] > 0 } {
  log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$match_footprint
}
set_case_analysis 0 $scan_mode

log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  {*}$match_footprint -verbose
log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  {*}$match_footprint -verbose

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
unset_dont_use $registers

report_figures repaired

# ----------------------------------------------------------------------
# Placement and routing of the edits
# ----------------------------------------------------------------------

legalize $before_edits
set nets [changed_nets $before_edits]
set clock_count 0
foreach net $nets {
  if { [$net getSigType] eq "CLOCK" } {
    incr clock_count
  }
}
utl::info FLW 9584 "[llength $nets] nets changed ($clock_count clock), wires of [destroy_wires $nets] removed"
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/${output}_congestion.rpt
route edits

# Rerouted long nets can break antenna rules again.
for { set pass 1 } { $pass <= $antenna_passes } { incr pass } {
  set antenna_nets [check_antennas]
  utl::info FLW 9585 "antenna pass $pass: $antenna_nets nets in violation"
  if { $antenna_nets == 0 } {
    break
  }
  set before_diodes [snapshot]
  # Repair reads the routed wires, so one iteration is enough.
  # The maze router of the repair stopped once with GRT-0183 on a net into
  # a macro pin. The diodes placed by then are still legalized and routed,
  # and the nets left stay listed by the check below.
  if { [catch { log_cmd repair_antennas -iterations 1 } message] } {
    utl::warn FLW 9587 "repair_antennas stopped: $message"
  }
  log_cmd global_route -start_incremental
  legalize $before_diodes
  set nets [changed_nets $before_diodes]
  utl::info FLW 9584 "[llength $nets] nets changed, wires of [destroy_wires $nets] removed"
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/${output}_antenna_congestion.rpt
  route antennas$pass
}

# ----------------------------------------------------------------------
# Fill and final checks
# ----------------------------------------------------------------------

# Fillers may sit in the padding, so it is cleared first.
set_placement_padding -masters [concat $padded sky130_fd_sc_hd__conb_1] -left 0 -right 0
log_cmd filler_placement $::env(FILL_CELLS)
log_cmd check_placement -verbose
utl::info FLW 9573 "check_placement passed"
global_connect

if { ![design_is_routed] } {
  fail 9586 "design has unrouted nets"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log]
if { $antenna_nets > 0 } {
  utl::warn FLW 9588 "antenna violations after: $antenna_nets, see ${output}_antennas.log"
} else {
  utl::info FLW 9581 "antenna violations after: 0"
}

log_cmd write_db $::env(RESULTS_DIR)/$output.odb
extract $::env(RESULTS_DIR)/$output.odb $::env(RESULTS_DIR)/$output.spef
read_constraints
report_figures after
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
