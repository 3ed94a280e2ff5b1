# ----------------------------------------------------------------------
# eco.tcl
# Repair round on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set rules_dir [file join [file dirname [file normalize [info script]]] rules]
source [file join [file dirname [file normalize [info script]]] clock_trim.tcl]
source [file join $rules_dir wire_keep.tcl]

# A second round reads the first round's result.
set input  [expr { [env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "5_route" }]
set output [expr { [env_var_exists_and_non_empty ECO_OUTPUT] ? $::env(ECO_OUTPUT) : "5_4_eco" }]
set input_sdc [expr { [env_var_exists_and_non_empty ECO_SDC] ? $::env(ECO_SDC) : $input }]

set slew_margin    20
set cap_margin     20
# Pins within this share of their slew limit on the extracted wires get a
# strong buffer at the driver (percent)
set extracted_slew_margin 10
# The design's slew limit, the library's default_max_transition
# (specification Section 8.2); the check below lowers it for one report.
set slew_limit     1.5
set setup_margin   0.1
set hold_margin    0.05
set route_tries    4
set antenna_passes 4
set max_rounds     3
set diode_cell     sky130_fd_sc_hd__diode_2
set diode_count    0
set diodes_per_pin 20

# With ACC_ECO_KEEP_CLOCKS = 1, every clock net that still has its wire is
# held through each detailed_route, so that the router leaves it as routed.
# It is off, because the global router's next incremental update after a
# held route stopped with signal 11 in GlobalRouter::updateNetPins (run
# t6, round 1, first antenna pass). The restore stage after the ECO routes
# the trunk nets again instead.
set keep_clocks [expr { [env_var_exists_and_non_empty ACC_ECO_KEEP_CLOCKS] && $::env(ACC_ECO_KEEP_CLOCKS) eq "1" }]
# A held net with a low-layer shape this close to a new, moved or resized
# cell is routed again with the edits (um). Held leaf nets kept shorts and
# spacing markers against such cells' pins in the first trial of the hold.
set crowd_margin 0.3
set released_clocks {}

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
#
# Each corner gets the kit's extraction rules of its own RC corner: the
# slow corner the maximum, the fast corner the minimum, as at sign-off.
# With the platform's one set of rules at both corners, the ECO read
# 1.421 ns on a pin that sign-off's slow-corner parasitics put at
# 1.518 ns (run release4), and left it unrepaired.
set rc_rules [dict create \
  slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

proc extract { odb spef } {
  set stem [file rootname $spef]
  dict for { corner rules } $::rc_rules {
    if { ![file isfile $rules] } {
      fail 9610 "no extraction rules $rules for corner $corner"
    }
    set out ${stem}_$corner.spef
    set script [file join $::env(OBJECTS_DIR) [file tail ${stem}_${corner}]_extract.tcl]
    set handle [open $script w]
    puts $handle "read_db $odb"
    puts $handle "define_process_corner -ext_model_index 0 X"
    puts $handle "extract_parasitics -ext_model_file $rules"
    puts $handle "write_spef $out"
    close $handle
    file delete $out
    log_cmd exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
      -exit $script >@ stdout 2>@ stderr
    if { ![file isfile $out] } {
      fail 9611 "extraction wrote no $out"
    }
  }
  dict for { corner rules } $::rc_rules {
    log_cmd read_spef -corner $corner ${stem}_$corner.spef
  }
  # The slow corner's file also stands under the stage's own name.
  file copy -force ${stem}_slow.spef $spef
}

proc read_constraints { } {
  set ::clock_tree_built 1
  source $::env(ACC_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Sign-off times the reset ports in shift mode as inputs, with a minimum
# delay of zero at the mean clock arrival (the register clock pin that
# at_mean_arrival names) and without the hold exception that the func
# constraints give them. Run release9 missed hold there by 0.102 ns at
# tt (aresetn into u_sync_axi/stage1). The repairs run on the func
# constraints, so each round times these paths as shift mode does and
# puts a delay cell before each endpoint within the hold margin; the func
# constraints are then set back.
set reset_clocks     {rst_n clk aresetn aclk}
set reset_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set reset_passes     4

proc reset_hold_ends { resets } {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -from $resets -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $::hold_margin] {
    set pin [get_property $path_end endpoint]
    dict set ends [get_full_name $pin] [get_property $path_end slack]
  }
  return $ends
}

proc reset_shift_hold { } {
  set resets [get_ports [dict keys $::reset_clocks]]
  unset_path_exceptions -hold -from $resets
  dict for { port clock } $::reset_clocks {
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay [get_ports $port]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set ends [reset_hold_ends $resets]
  utl::info FLW 9680 "reset ports on shift-mode timing: [dict size $ends] endpoints within the hold margin of $::hold_margin ns: $ends"
  for { set pass 0 } { $pass < $::reset_passes && [dict size $ends] > 0 } { incr pass } {
    dict for { name slack } $ends {
      set pin [sta::find_pin $name]
      set inst [$block findInst [get_full_name [$pin instance]]]
      if { $inst == "NULL" || ![[$inst getMaster] isSequential] } {
        fail 9681 "reset hold endpoint $name is not a register pin"
      }
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $::reset_delay_cell -load_pins $pin \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name reset_hold_delay -net_name reset_hold_net
      incr added
    }
    # New nets have no wire until the round is routed, which times them
    # early: on the safe side for hold.
    set ends [reset_hold_ends $resets]
  }
  set worst [expr { [dict size $ends] > 0 ? [tcl::mathfunc::min {*}[dict values $ends]] : 0 }]
  if { [dict size $ends] > 0 } {
    utl::warn FLW 9682 "reset ports on shift-mode timing: $added delay cells, [dict size $ends] endpoints left within the margin (worst $worst ns)"
  } else {
    utl::info FLW 9682 "reset ports on shift-mode timing: $added delay cells, no endpoint left within the margin"
  }
  dict for { port clock } $::reset_clocks {
    set_input_delay 0.0 -clock $clock [get_ports $port]
  }
  set_false_path -hold -from $resets
  return $added
}

# Pins over a limit, with the SRAM address and mask pins counted apart.
# The flow's Liberty copy holds those to 0.1 ns, sign-off to 1.5 ns.
proc violators { check corner { sram 0 } } {
  sta::redirect_string_begin
  report_check_types $check -violators -scenes $corner
  set count 0
  foreach line [split [sta::redirect_string_end] \n] {
    if { [regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]
         && [dict exists $::sram_pins $pin] == $sram } {
      incr count
    }
  }
  return $count
}

proc report_figures { stage } {
  sta::redirect_file_begin $::env(REPORTS_DIR)/${::output}_${stage}_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  utl::info FLW 9571 [format "%-9s %-6s %10s %10s %6s %6s %6s %6s" \
    stage corner setup_ns hold_ns slew cap fanout sram]
  set misses 0
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup  [expr { [sta::worst_slack_scene $scene max] * 1e9 }]
    set hold   [expr { [sta::worst_slack_scene $scene min] * 1e9 }]
    set slew   [violators -max_slew $corner]
    set cap    [violators -max_capacitance $corner]
    set fanout [violators -max_fanout $corner]
    utl::info FLW 9571 [format "%-9s %-6s %10.4f %10.4f %6d %6d %6d %6d" \
      $stage $corner $setup $hold $slew $cap $fanout [violators -max_slew $corner 1]]
    incr misses [expr { $slew + $cap + $fanout }]
  }
  return $misses
}

proc hold_clock_tree { held } {
  foreach net $::held_nets {
    $net setDoNotTouch $held
  }
  foreach inst $::held_cells {
    $inst setDoNotTouch $held
  }
}

# Length and shape count of every clock net's wire, to find the clock nets
# that detailed_route changed
proc clock_wires { } {
  set wires {}
  foreach net $::held_nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      dict set wires [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $wires
}

# Distance in um from a driver's cell outline to the shape of a load pin
proc driver_gap { driver load } {
  set a [[$driver getInst] getBBox]
  set b [$load getBBox]
  set dx [expr { max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])) }]
  set dy [expr { max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])) }]
  return [expr { hypot($dx, $dy) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Master, location, orientation and pin connections of every placed cell
# Input pin of an SRAM address or mask driver
proc sram_driver_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return NULL
}

# Address and mask drivers (not tie cells) whose input slew at the slow
# corner exceeds pre_slew_limit
proc slow_sram_drivers { } {
  set slow {}
  set worst 0.0
  foreach inst $::sram_cells {
    if { [[$inst getMaster] getName] ne $::sram_driver } {
      continue
    }
    set input [sram_driver_input $inst]
    if { $input == "NULL" } {
      fail 9635 "SRAM driver [$inst getName] has no connected input"
    }
    set pin [sta::find_pin [$inst getName]/[[$input getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] || $slew < 0 || $slew > 1e3 } {
      fail 9636 "no slew at the input of SRAM driver [$inst getName]"
    }
    set worst [expr { max($worst, $slew) }]
    if { $slew > $::pre_slew_limit } {
      lappend slow $inst
    }
  }
  utl::info FLW 9634 [format "SRAM drivers: %d fed over %.2f ns, worst input slew %.3f ns" \
    [llength $slow] $::pre_slew_limit $worst]
  return $slow
}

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
proc legalize { cells { movable {} } } {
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
         && ![dict exists $free $inst] && ![dict exists $movable $inst] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 9572 "[llength $locked] cells locked, [dict size $free] padding neighbours and [dict size $movable] others free to move"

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

# One diode beside each pin that a check_antennas report lists.
# repair_antennas is not used here: on the routed database, once the
# unneeded diodes were gone, it crashed in dbInst::getBBox (signal 11) in
# every session tried, and with margin 30 it had stopped with GRT-0183.
proc add_diodes { report } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::diode_cell]
  set handle [open $report]
  set text   [read $handle]
  close $handle

  # Diodes for each pin, from the worst ratio over its limit. Above the
  # first diode the side-area limit of met1 to met4 rises by about 174 a
  # diode (0.4347 um2 on the PWL of the technology LEF).
  set pins {}
  set net_name {}
  set pin {}
  set ratio 0
  foreach line [split $text \n] {
    if { [regexp {^Net:\s+(\S+)} $line -> net_name] } {
      set pin {}
    } elseif { [regexp {^\s+Pin:\s+(\S+)} $line -> pin] } {
    } elseif { [regexp {ratio:\s+([0-9.]+)\s*$} $line -> ratio] } {
    } elseif { [regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> limit]
               && $net_name ne {} && $pin ne {} } {
      set target [expr { 1.05 * $ratio }]
      if { $limit < 2609 } {
        set count [expr { 1 + max(0, int(ceil(($target - 2774) / 174.0))) }]
      } else {
        set count [expr { max(1, int(ceil(($target - $limit) / 174.0))) }]
      }
      set count [expr { min($count, $::diodes_per_pin) }]
      if { ![dict exists $pins $net_name $pin] || [dict get $pins $net_name $pin] < $count } {
        dict set pins $net_name $pin $count
      }
    }
  }
  if { [dict size $pins] == 0 } {
    fail 9602 "no pin in violation read from $report"
  }

  set count 0
  dict for { net_name names } $pins {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      fail 9603 "no net $net_name from $report"
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if { ![dict exists $names $name] } {
        continue
      }
      set box [$iterm getBBox]
      for { set index 0 } { $index < [dict get $names $name] } { incr index } {
        incr ::diode_count
        set diode [odb::dbInst_create $block $master eco_diode_$::diode_count]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        foreach diode_pin [$diode getITerms] {
          if { [[$diode_pin getMTerm] getSigType] ni {POWER GROUND} } {
            $diode_pin connect $net
          }
        }
        incr count
      }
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

# repair_design stops (RSZ-3006) where it would buffer before a load that
# is held, such as an SRAM driver fed over a long net from its register.
# Such a net gets a strong buffer at its driver, stays out of the later
# repair_design calls of the round, and repair_design runs again.
proc repair_design_guarded { } {
  set block [ord::get_db_block]
  set arguments [list -slew_margin $::slew_margin -cap_margin $::cap_margin {*}$::match_footprint]
  for { set try 1 } { $try <= 6 } { incr try } {
    set text {}
    if { ![catch { tee -variable text [list log_cmd repair_design {*}$arguments] } message] } {
      return
    }
    if { ![regexp {Failed to insert buffer before loads for net (\S+)} $text -> name] } {
      fail 9676 "repair_design failed: $message"
    }
    set net [$block findNet $name]
    if { $net == "NULL" } {
      fail 9676 "repair_design stopped on net $name, which is not in the block"
    }
    set driver NULL
    set held_loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [[$iterm getInst] isDoNotTouch] } {
        lappend held_loads $iterm
      }
    }
    if { $driver == "NULL" } {
      fail 9676 "repair_design stopped on net $name, which has no driver"
    }
    set box [$driver getBBox]
    set location [list [expr { [$box xCenter] / double($::dbu) }] [expr { [$box yCenter] / double($::dbu) }]]
    insert_buffer -buffer_cell $::strong_buffer -net [sta::find_net $name] \
      -buffer_name eco_guard -net_name eco_guard_net -location $location
    foreach iterm $held_loads {
      [$iterm getNet] setDoNotTouch 1
      lappend ::guarded_nets [$iterm getNet]
    }
    utl::warn FLW 9677 "repair_design stopped on $name (RSZ-3006), strong buffer at its driver, net left out of the repairs"
  }
  fail 9676 "repair_design still stops after 6 tries"
}

# repair_timing stops (RSZ-3009) where it would put a buffer on a net whose
# loads are held. The net stays out of the round's repairs, and the repair
# runs again.
proc repair_timing_guarded { arguments } {
  set block [ord::get_db_block]
  for { set try 1 } { $try <= 6 } { incr try } {
    set text {}
    if { ![catch { tee -variable text [list log_cmd repair_timing {*}$arguments] } message] } {
      return
    }
    if { ![regexp {insert_buffer failed on drvr_pin '([^']+)'} $text -> name] } {
      fail 9678 "repair_timing failed: $message"
    }
    set iterm [$block findITerm $name]
    if { $iterm == "NULL" } {
      set iterm [$block findITerm [string map {\\ ""} $name]]
    }
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      fail 9678 "repair_timing stopped on pin $name, which has no net in the block"
    }
    [$iterm getNet] setDoNotTouch 1
    lappend ::guarded_nets [$iterm getNet]
    utl::warn FLW 9679 "repair_timing stopped on $name (RSZ-3009), its net left out of the repairs"
  }
  fail 9678 "repair_timing still stops after 6 tries"
}

# Clock nets whose li1, met1 or via shapes come within crowd_margin of a
# cell that is new, moved or resized since the snapshot. Their wires are
# removed, so that the router takes them with the edits.
proc release_crowded_clocks { cells } {
  set block [ord::get_db_block]
  set grow  [expr { int(round($::crowd_margin * $::dbu)) }]
  set bin   [expr { 10 * $::dbu }]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [unchanged $inst $cells] || ![string match CORE* [[$inst getMaster] getType]] } {
      continue
    }
    set box [$inst getBBox]
    set grown [list [expr { [$box xMin] - $grow }] [expr { [$box yMin] - $grow }] \
                    [expr { [$box xMax] + $grow }] [expr { [$box yMax] + $grow }]]
    lassign $grown xl yl xh yh
    for { set i [expr { $xl / $bin }] } { $i <= $xh / $bin } { incr i } {
      for { set j [expr { $yl / $bin }] } { $j <= $yh / $bin } { incr j } {
        dict lappend boxes $i,$j $grown
      }
    }
  }
  set low_layers {li1 met1}
  set released {}
  set items [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net getWire] == "NULL" } {
      continue
    }
    set crowded 0
    $items begin [$net getWire]
    while { !$crowded && [$items getNextPath $path] } {
      while { [$items getNextShape $item] } {
        set shape [$item cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if { $layer ni $low_layers } {
          continue
        }
        set sxl [$shape xMin]
        set syl [$shape yMin]
        set sxh [$shape xMax]
        set syh [$shape yMax]
        for { set i [expr { $sxl / $bin }] } { !$crowded && $i <= $sxh / $bin } { incr i } {
          for { set j [expr { $syl / $bin }] } { !$crowded && $j <= $syh / $bin } { incr j } {
            if { ![dict exists $boxes $i,$j] } {
              continue
            }
            foreach box [dict get $boxes $i,$j] {
              lassign $box xl yl xh yh
              if { $sxl < $xh && $sxh > $xl && $syl < $yh && $syh > $yl } {
                set crowded 1
                break
              }
            }
          }
        }
        if { $crowded } {
          break
        }
      }
    }
    if { $crowded } {
      lappend released $net
    }
  }
  destroy_wires $released
  return $released
}

# Clock nets with a wire are held through the next detailed_route
proc keep_clock_wires { cells } {
  if { !$::keep_clocks } {
    return 0
  }
  set released [release_crowded_clocks $cells]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "CLOCK" && [$net getWire] != "NULL" } {
      lappend nets $net
    }
  }
  utl::info FLW 9720 "[llength $released] clock nets near changed cells routed again, [llength $nets] held"
  foreach net $released {
    dict set ::released_clocks [$net getName] 1
  }
  if { [llength $nets] == 0 } {
    return 0
  }
  return [wire_keep_hold $nets]
}

# An ECO route can stop on nets that were not edited, on a pin without an
# access point (DRT-1231) or on a wire that it misreads as diagonal
# (DRT-1010). Such a net loses its wire and the route runs again.
proc route { step cells } {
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
    set kept [keep_clock_wires $cells]
    set failed [catch { tee -variable text [list log_cmd detailed_route {*}$arguments] } message]
    if { $kept } {
      wire_keep_release
      wire_keep_compare
      utl::info FLW 9675 "$step route: $kept clock nets kept as routed"
    }
    if { !$failed } {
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
set dbu   [$block getDbUnitsPerMicron]

# SRAM address and mask pins, each with a driver of its own within 10 um
set sram_buses    {addr0 addr1 wmask0}
set sram_driver   sky130_fd_sc_hd__buf_4
set data_driver   sky130_fd_sc_hd__buf_2
set driver_reach  10.0
# An address or mask driver whose own input is slower than this at the
# slow corner gets a driver of the same cell beside it (ns). The input
# slew carries into the pin: in run release6 the two address pins over
# 0.1 ns had buf_4 drivers fed at 1.08 and 0.58 ns by a scan flop's Q on
# a 460 um net, while every driver fed below 0.14 ns left its pin at
# 0.094 ns or less.
set pre_slew_limit 0.20

set srams {}
set sram_pins {}
set sram_inputs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        dict set sram_inputs [[$iterm getNet] getName] 1
      }
      set bus [regsub {\[.*} [[$iterm getMTerm] getName] {}]
      if { $bus in $sram_buses } {
        dict set sram_pins [$inst getName]/[[$iterm getMTerm] getName] $iterm
      }
    }
  }
}
if { [dict size $sram_pins] != 20 * [llength $srams] || [llength $srams] == 0 } {
  fail 9589 "expected 20 address and mask pins on each SRAM, found [dict size $sram_pins] on [llength $srams]"
}

extract $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$input.spef
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

report_figures before
utl::info FLW 9581 "antenna violations before: [check_antennas]"

# ----------------------------------------------------------------------
# Clock tree kept out of the repairs
# ----------------------------------------------------------------------

proc find_held_clock_tree { } {
  set ::held_nets  {}
  set ::held_cells {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net isDoNotTouch] } {
      continue
    }
    lappend ::held_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && ![$inst isDoNotTouch] } {
        lappend ::held_cells $inst
      }
    }
  }
}
find_held_clock_tree

# The enable and scan enable nets of held clock gates are held during
# repair, which would otherwise rebuffer them and stop on the gate's pin
# (ODB-0370). They are free while diodes come off.
set held_inputs {}
foreach inst $held_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net != "NULL" && [$net getSigType] eq "SIGNAL"
         && ![$net isDoNotTouch] && $net ni $held_inputs } {
      lappend held_inputs $net
    }
  }
}
utl::info FLW 9582 "[llength $held_nets] clock nets, [llength $held_cells] clock cells and [llength $held_inputs] gate input nets held"
set routed_clocks [clock_wires]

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

# ----------------------------------------------------------------------
# Diodes that the routed nets need
# ----------------------------------------------------------------------

# The global-route repair puts diodes on nets from estimates. Each diode is
# taken off its net, the routed wires are checked bare, and the diodes go
# back. Nets that pass bare lose their diodes below.
set diodes {}
set diode_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_ANTENNACELL" } {
    continue
  }
  lappend diodes $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend diode_pins $iterm $net
      $iterm disconnect
    }
  }
}
set bare_report $::env(REPORTS_DIR)/${output}_antennas_bare.log
set bare_nets [check_antennas -report_file $bare_report]
foreach { iterm net } $diode_pins {
  $iterm connect $net
}
set handle [open $bare_report]
set needy_nets {}
foreach { line name } [regexp -all -inline -line {^Net: (\S+)} [read $handle]] {
  dict set needy_nets $name 1
}
close $handle
if { [dict size $needy_nets] != $bare_nets } {
  fail 9590 "read [dict size $needy_nets] nets from $bare_report, check_antennas found $bare_nets"
}
utl::info FLW 9591 "[llength $diodes] diodes, [expr { [llength $diode_pins] / 2 }] of them on signal nets, $bare_nets nets break a rule without them"

# ----------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------

log_cmd remove_fillers
source [file join $rules_dir global_route.tcl]

set match_footprint {}
append_env_var match_footprint MATCH_CELL_FOOTPRINT -match_cell_footprint 0
set buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
set strong_buffer sky130_fd_sc_hd__buf_8
set scan_mode   [get_ports scan_mode]

set sram_nets  {}
set sram_cells {}
set pre_nets   {}
set pre_cells  {}
set misses 0
for { set round 1 } { $round <= $max_rounds } { incr round } {
  set round_start [clock seconds]
  hold_clock_tree 1
  set_dont_use $registers
  set before_edits [snapshot]

  # Level trim of both clock trees on this round's extracted wires. In the
  # first round, registers that the trim leaves early move to later leaves
  # (a driver left without loads goes, and its diodes, now unconnected, go
  # with the unneeded diodes below).
  hold_clock_tree 0
  set trimmed [clock_trim {clk aclk}]
  utl::info FLW 9623 "round $round: [llength $trimmed] clock drivers trimmed"
  if { $round == 1 } {
    clock_move_early {clk aclk}
    find_held_clock_tree
  }
  hold_clock_tree 1

  # Diodes come off before the global router first reads the design.
  # repair_antennas later crashed in dbInst::getBBox (signal 11) when they
  # were removed inside its incremental session. Nets into SRAM inputs get
  # new drivers below and are judged again once routed.
  if { $round == 1 } {
    set removed 0
    foreach inst $diodes {
      set keep 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        set name [$net getName]
        set keep [expr { [$net getSigType] ne "SIGNAL"
                         || ([dict exists $needy_nets $name] && ![dict exists $sram_inputs $name]) }]
      }
      if { !$keep } {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    utl::info FLW 9594 "$removed of [llength $diodes] diodes removed"
  }
  log_cmd global_route -start_incremental

  if { $round == 1 } {
    # ------------------------------------------------------------------
    # SRAM input drivers
    # ------------------------------------------------------------------

    # Every SRAM input but the clocks gets a driver of its own beside the
    # pin. A long run into a pin with 0.06 um2 of gate breaks the met4
    # antenna rule beyond what diodes can mend, and the address and mask
    # pins need a strong driver close by for their 0.1 ns slew.
    set kept 0
    set tie_count 0

    # Cells without a clock pin along the SRAM edges may make room for the
    # new drivers. Clock pins stay put, so that no clock net changes.
    set reach [expr { int(2 * $driver_reach * $dbu) }]
    set areas {}
    foreach inst $srams {
      set box [$inst getBBox]
      lappend areas [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
        [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
    }
    set movable {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]
           || [[$inst getMaster] getType] ne "CORE" } {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] eq "CLOCK" } {
          set clocked 1
        }
      }
      if { $clocked } {
        continue
      }
      lassign [$inst getLocation] x y
      foreach area $areas {
        lassign $area x_lo y_lo x_hi y_hi
        if { $x >= $x_lo && $x <= $x_hi && $y >= $y_lo && $y <= $y_hi } {
          dict set movable $inst 1
          break
        }
      }
    }

    # Address and mask drivers are placed and legalized first, so that
    # they get the rows nearest their pins, and are locked after.
    foreach group {address data} {
      foreach inst $srams {
        set macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" } {
            continue
          }
          set pin_name [$inst getName]/[[$iterm getMTerm] getName]
          set address [dict exists $sram_pins $pin_name]
          if { $address != ($group eq "address") } {
            continue
          }
          set pin_box [$iterm getBBox]
          set x [$pin_box xCenter]
          set y [$pin_box yCenter]

          set driver NULL
          set loads [llength [$net getBTerms]]
          foreach other [$net getITerms] {
            if { [$other isOutputSignal] } {
              set driver $other
            } else {
              incr loads
            }
          }
          set tied [expr { $driver != "NULL"
                           && [string match *conb* [[[$driver getInst] getMaster] getName]] }]
          if { $driver != "NULL" && $loads == 1 && [driver_gap $driver $iterm] <= $driver_reach
               && (!$address || $tied
                   || [[[$driver getInst] getMaster] getName] eq $sram_driver) } {
            incr kept
            if { $address } {
              lappend sram_nets $net
              lappend sram_cells [$driver getInst]
            }
            continue
          }

          # Outside the nearest macro edge, with the output pin in line with
          # the SRAM pin. Legalization takes the cell to the first free row
          # past the tap halo (4 um beside a macro, 8.16 um off its faces).
          set cell [expr { $address ? $sram_driver : $data_driver }]
          if { $tied } {
            set master [[$driver getInst] getMaster]
            set output_pin [$master findMTerm [[$driver getMTerm] getName]]
          } else {
            set master [[ord::get_db] findMaster $cell]
            set output_pin NULL
            foreach mterm [$master getMTerms] {
              if { [$mterm getIoType] eq "OUTPUT" } {
                set output_pin $mterm
              }
            }
          }
          set width  [$master getWidth]
          set height [$master getHeight]
          set pin_x  [expr { $x - [[$output_pin getBBox] xCenter] }]
          set pin_y  [expr { $y - [[$output_pin getBBox] yCenter] }]
          set gap    [expr { int(1.0 * $dbu) }]
          set edges [list \
            [expr { $x - [$macro xMin] }] [list [expr { [$macro xMin] - $gap - $width }] $pin_y] \
            [expr { [$macro xMax] - $x }] [list [expr { [$macro xMax] + $gap }] $pin_y] \
            [expr { $y - [$macro yMin] }] [list $pin_x [expr { [$macro yMin] - $gap - $height }]] \
            [expr { [$macro yMax] - $y }] [list $pin_x [expr { [$macro yMax] + $gap }]]]
          lassign [lindex [lsort -integer -stride 2 -index 0 $edges] 1] spot_x spot_y

          if { $tied && $loads == 1 } {
            # the tie cell moves beside its only pin
            [$driver getInst] setLocation $spot_x $spot_y
            lappend sram_cells [$driver getInst]
            lappend sram_nets $net
            continue
          }
          if { $tied } {
            # a tie cell of its own
            incr tie_count
            set tie [odb::dbInst_create $block $master sram_tie_$tie_count]
            $tie setLocation $spot_x $spot_y
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block sram_tie_net_$tie_count]
            $iterm disconnect
            [$tie findITerm [$output_pin getName]] connect $tie_net
            $iterm connect $tie_net
            lappend sram_cells $tie
            lappend sram_nets $tie_net
            continue
          }

          set pin [sta::find_pin $pin_name]
          if { $pin eq "NULL" } {
            fail 9592 "no timing pin $pin_name"
          }
          insert_buffer -buffer_cell $cell -load_pins $pin \
            -location [list [expr { $spot_x / double($dbu) }] [expr { $spot_y / double($dbu) }]] \
            -buffer_name sram_driver -net_name sram_net
          set new_net [$iterm getNet]
          foreach other [$new_net getITerms] {
            if { [$other isOutputSignal] } {
              lappend sram_cells [$other getInst]
            }
          }
          lappend sram_nets $new_net
        }
      }
      legalize $before_edits $movable
      foreach inst $sram_cells {
        $inst setPlacementStatus LOCKED
      }
    }
    foreach inst $sram_cells {
      $inst setPlacementStatus PLACED
    }
    utl::info FLW 9593 "SRAM inputs: [llength $sram_nets] new drivers ($tie_count tie cells), $kept kept"
  }

  # SRAM driver nets stay out of repair_design, which would otherwise
  # chase the 0.1 ns limit of the pins with new buffers every round.
  foreach net [concat $sram_nets $pre_nets] {
    $net setDoNotTouch 1
  }
  foreach inst [concat $sram_cells $pre_cells] {
    $inst setDoNotTouch 1
  }

  # --------------------------------------------------------------------
  # Repairs
  # --------------------------------------------------------------------

  # repair_design estimates the nets it changes from placement. With the
  # routed source it builds trees from the guides and stops (RSZ-0074), and
  # with no source new nets get no wire at all. Untouched nets keep the
  # extracted parasitics.
  est::set_parasitics_src placement

  # scan_mode is a constant in the SDC, so its slew is repaired with the
  # case analysis lifted.
  unset_case_analysis $scan_mode
  foreach net $held_inputs {
    $net setDoNotTouch 1
  }
  set guarded_nets {}
  repair_design_guarded

  # A macro output over its capacitance or fanout limit gets a buffer at
  # the pin, since repair_design does not buffer a routed macro net.
  # repair_design also leaves nets that its placement estimate puts well
  # under their extracted wire. Each gets a strong buffer beside its driver.
  set macro_pins {}
  set long_nets  {}
  foreach check {-max_capacitance -max_fanout -max_slew} {
    if { $check eq "-max_slew" } {
      set_max_transition [expr { $slew_limit * (1 - $extracted_slew_margin / 100.0) }] [current_design]
    }
    sta::redirect_string_begin
    report_check_types $check -violators
    set report [sta::redirect_string_end]
    if { $check eq "-max_slew" } {
      set_max_transition $slew_limit [current_design]
    }
    foreach line [split $report \n] {
      if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} [string trim $line] -> name]
           || [dict exists $sram_pins $name] } {
        continue
      }
      set pin [sta::find_pin $name]
      if { $pin eq "NULL" } {
        continue
      }
      if { [$pin is_top_level_port] } {
        # An output port's net is found through its terminal (the timing
        # pin of a port has none). Its driver gets the strong buffer like
        # any other: in run release7, flag_data[6] stood at 1.51 ns on
        # 0.28 pF of extracted wire and failed sign-off's slew check.
        # Input ports take the constraints' driver and stay.
        set bterm [$block findBTerm $name]
        if { $bterm == "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] == "NULL" } {
          continue
        }
        set net [sta::find_net [[$bterm getNet] getName]]
      } else {
        set net [$pin net]
      }
      if { $net eq "NULL" } {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if { [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL" } {
        continue
      }
      set driver NULL
      foreach iterm [$db_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver == "NULL" || [[$driver getInst] isDoNotTouch] || [dict exists $long_nets [$db_net getName]] } {
        continue
      }
      set box [$driver getBBox]
      set location [list [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]]
      # insert_buffer crashes on a flat netlist unless both names are given.
      if { [[[$driver getInst] getMaster] isBlock] } {
        lappend macro_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
        insert_buffer -buffer_cell $buffer_cell -net $net \
          -buffer_name eco_buffer -net_name eco_net -location $location
      } elseif { $check ne "-max_fanout" } {
        insert_buffer -buffer_cell $strong_buffer -net $net \
          -buffer_name eco_strong -net_name eco_strong_net -location $location
      } else {
        continue
      }
      dict set long_nets [$db_net getName] 1
    }
  }
  utl::info FLW 9583 "[llength $macro_pins] macro outputs buffered: $macro_pins"
  utl::info FLW 9600 "[expr { [dict size $long_nets] - [llength $macro_pins] }] nets over a limit after repair_design buffered at the driver"
  if { [dict size $long_nets] > 0 } {
    repair_design_guarded
  }
  set_case_analysis 0 $scan_mode

  # Sign-off holds scan_en constant in both modes (0 in func, 1 in shift),
  # so no path that it times ends at a scan enable pin (SCE) of a scan flop
  # or clock gate. The flow leaves scan_en free only for the shift paths'
  # hold repair, at the SD pins. Paths into SCE pins are taken out of the
  # repairs, which would otherwise buffer onto the held scan enable net: at
  # the slow corner's maximum RC they missed setup by up to 0.377 ns, and
  # repair_timing stopped with ODB-0373 (run release5, second and third
  # starts). The exception is removed after the repairs.
  set sce_pins {}
  foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if { $sce != "NULL" && [$sce getNet] != "NULL" } {
      lappend sce_pins [sta::find_pin [$inst getName]/SCE]
    }
  }
  if { [llength $sce_pins] > 0 } {
    set_false_path -to $sce_pins
  }
  repair_timing_guarded [list -setup -setup_margin $setup_margin -repair_tns 100 {*}$match_footprint -verbose]
  repair_timing_guarded [list -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$match_footprint -verbose]
  reset_shift_hold
  if { [llength $sce_pins] > 0 } {
    unset_path_exceptions -to $sce_pins
  }
  utl::info FLW 9624 "[llength $sce_pins] scan enable pins left out of the timing repairs"

  foreach net [concat $held_inputs $guarded_nets] {
    $net setDoNotTouch 0
  }
  hold_clock_tree 0
  foreach net [concat $sram_nets $pre_nets] {
    $net setDoNotTouch 0
  }
  foreach inst [concat $sram_cells $pre_cells] {
    $inst setDoNotTouch 0
  }
  unset_dont_use $registers

  # Address and mask drivers fed too slowly get a driver before them, on
  # this round's parasitics (extracted, or estimated for changed nets).
  set added 0
  foreach inst [slow_sram_drivers] {
    set input [sram_driver_input $inst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $sram_driver -load_pins [sta::find_pin [$inst getName]/[[$input getMTerm] getName]] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name sram_pre_driver -net_name sram_pre_net
    set pre_net [$input getNet]
    lappend pre_nets $pre_net
    foreach iterm [$pre_net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend pre_cells [$iterm getInst]
      }
    }
    incr added
  }
  utl::info FLW 9633 "round $round: $added SRAM drivers fed over $pre_slew_limit ns got a driver before them ([llength $pre_cells] in all)"

  report_figures repaired$round

  # --------------------------------------------------------------------
  # Placement and routing of the edits
  # --------------------------------------------------------------------

  # The SRAM drivers keep the places that they were given first.
  foreach inst $sram_cells {
    $inst setPlacementStatus LOCKED
  }
  legalize $before_edits
  foreach inst $sram_cells {
    $inst setPlacementStatus PLACED
  }
  set far 0
  foreach net $sram_nets {
    set driver NULL
    set load NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        set load $iterm
      }
    }
    set reach [driver_gap $driver $load]
    if { $reach > $driver_reach } {
      utl::warn FLW 9595 [format "%s: driver %.1f um from its SRAM pin" [$net getName] $reach]
      incr far
    }
  }
  utl::info FLW 9596 "[llength $sram_nets] SRAM drivers placed, $far of them more than $driver_reach um from the pin"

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
  route edits$round $before_edits

  # Rerouted long nets can break antenna rules again. Each pin in violation
  # on the routed wires gets a diode beside it.
  for { set pass 1 } { $pass <= $antenna_passes } { incr pass } {
    set report $::env(REPORTS_DIR)/${output}_antennas${round}_$pass.log
    set antenna_nets [check_antennas -report_file $report]
    utl::info FLW 9585 "round $round antenna pass $pass: $antenna_nets nets in violation"
    if { $antenna_nets == 0 } {
      break
    }
    set before_diodes [snapshot]
    log_cmd global_route -start_incremental
    utl::info FLW 9601 "[add_diodes $report] diodes added"
    legalize $before_diodes
    set nets [changed_nets $before_diodes]
    utl::info FLW 9584 "[llength $nets] nets changed, wires of [destroy_wires $nets] removed"
    log_cmd global_route -end_incremental \
      -congestion_report_file $::env(REPORTS_DIR)/${output}_antenna_congestion.rpt
    route antennas${round}_$pass $before_diodes
  }

  set moved 0
  dict for { name wire } [clock_wires] {
    if { ![dict exists $routed_clocks $name] || [dict get $routed_clocks $name] ne $wire } {
      incr moved
    }
  }
  utl::info FLW 9597 "round $round: $moved of [llength $held_nets] clock nets rerouted"

  # The next round starts from this one's extracted wires.
  log_cmd write_db $::env(RESULTS_DIR)/${output}_round$round.odb
  extract $::env(RESULTS_DIR)/${output}_round$round.odb $::env(RESULTS_DIR)/${output}_round$round.spef
  read_constraints
  set misses [report_figures routed$round]
  utl::info FLW 9598 [format "round %d: %d slew, capacitance and fanout misses, %d s" \
    $round $misses [expr { [clock seconds] - $round_start }]]
  if { $misses == 0 && [llength [slow_sram_drivers]] == 0 } {
    break
  }
}
if { $misses > 0 } {
  utl::warn FLW 9599 "$misses slew, capacitance and fanout misses left after $max_rounds rounds"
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
set diodes_left 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
    incr diodes_left
  }
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log]
if { $antenna_nets > 0 } {
  utl::warn FLW 9588 "antenna violations after: $antenna_nets, $diodes_left diodes, see ${output}_antennas.log"
} else {
  utl::info FLW 9581 "antenna violations after: 0, $diodes_left diodes"
}

log_cmd write_db $::env(RESULTS_DIR)/$output.odb
extract $::env(RESULTS_DIR)/$output.odb $::env(RESULTS_DIR)/$output.spef
read_constraints
report_figures after
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc

# ----------------------------------------------------------------------
# Setup in the sign-off modes
# ----------------------------------------------------------------------

# The figures above are taken on the flow's constraints, where scan_en is
# free and its paths into the scan enable pins are timed. Neither sign-off
# mode times those paths, so the result is timed again in each mode as
# sign-off does, in a session of its own per mode.
set mode_script [file join [file dirname $rules_dir] eco_modes.tcl]
foreach mode {func shift} {
  set ::env(ECO_MODE)      $mode
  set ::env(ECO_MODE_ODB)  $::env(RESULTS_DIR)/$output.odb
  set ::env(ECO_MODE_SPEF) $::env(RESULTS_DIR)/${output}_slow.spef
  set ::env(ECO_MODE_TSV)  $::env(REPORTS_DIR)/${output}_${mode}_setup.tsv
  file delete $::env(ECO_MODE_TSV)
  if { [catch { log_cmd exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
                  -exit $mode_script >@ stdout 2>@ stderr } message] } {
    fail 9696 "$mode mode timing failed: $message"
  }
  if { ![file isfile $::env(ECO_MODE_TSV)] } {
    fail 9697 "$mode mode timing wrote no $::env(ECO_MODE_TSV)"
  }
}
