# ----------------------------------------------------------------------
# clock_balance.tcl
# Gated clk branches and the aclk tree delayed to clk
# ----------------------------------------------------------------------

# The tree builder takes each clock gate as one sink of the root tree and
# builds the gated branch below it on its own, so the gated registers of
# clk arrived about 0.9 ns before the free ones (run base). Clock buffers
# are put after each gate until the mean arrival of its registers is
# within a step of the free branch's. Only delay can be added here, so the
# free branch sets the target.

set balance_cell   sky130_fd_sc_hd__clkbuf_4
set balance_step   0.12
set balance_rounds 8

set block [ord::get_db_block]

proc clock_cell_kind { inst } {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    return sink
  }
  set name [$master getName]
  if { [string match "*sdlclkp*" $name] || [string match "*dlclkp*" $name] } {
    return gate
  }
  if { [string match "*clkbuf*" $name] || [string match "*clkinv*" $name]
       || [string match "*__buf_*" $name] || [string match "*__inv_*" $name] } {
    return buffer
  }
  if { [$master isSequential] } {
    return sink
  }
  return other
}

# Sinks below a net, through buffers, stopping at clock gates
proc branch_sinks { net gates_var } {
  upvar $gates_var gates
  set sinks {}
  set todo [list $net]
  while { [llength $todo] > 0 } {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      switch [clock_cell_kind $inst] {
        sink {
          lappend sinks $iterm
        }
        gate {
          if { [[$iterm getMTerm] getName] == "CLK" } {
            lappend gates $inst
          }
        }
        buffer {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
              lappend todo [$out getNet]
            }
          }
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival { iterms } {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if { $arrival eq "" || [string is double -strict $arrival] == 0 } {
      continue
    }
    set total [expr { $total + $arrival }]
    incr count
  }
  if { $count == 0 } {
    return ""
  }
  return [expr { $total / $count }]
}

proc gate_output_net { gate } {
  foreach iterm [$gate getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The nets on both sides of a new buffer are clock nets.
proc mark_balance_net { block index } {
  foreach inst [$block getInsts] {
    if { [string match "*clock_balance_${index}_*" [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] != "NULL" } {
          [$iterm getNet] setSigType CLOCK
        }
      }
      return
    }
  }
  utl::error FLW 9568 "balance buffer $index not found"
}

# ----------------------------------------------------------------------
# Balance clk
# ----------------------------------------------------------------------

set root [$block findNet clk]
if { $root == "NULL" } {
  utl::error FLW 9561 "clock net clk not found"
}

set gates {}
set free_sinks [branch_sinks $root gates]
set gates [lsort -unique $gates]
set target [mean_arrival $free_sinks]
if { $target eq "" || [llength $gates] == 0 } {
  utl::error FLW 9562 "clk has no timed free sinks or no clock gates"
}
utl::info FLW 9563 [format "clk free branch: %d sinks, mean arrival %.3f ns, %d gates" \
  [llength $free_sinks] $target [llength $gates]]

set inserted 0
foreach gate $gates {
  set nested {}
  set sinks [branch_sinks [gate_output_net $gate] nested]
  set mean [mean_arrival $sinks]
  if { $mean eq "" } {
    continue
  }
  set start $mean
  set added 0
  while { $target - $mean > $balance_step && $added < $balance_rounds } {
    set net [gate_output_net $gate]
    set location [$gate getLocation]
    set dbu [$block getDbUnitsPerMicron]
    # Names are given, since insert_buffer crashed making its own here.
    insert_buffer -net [$net getName] -buffer_cell $balance_cell \
      -buffer_name clock_balance_${inserted}_ -net_name clock_balance_net_${inserted}_ \
      -location [list [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]]
    mark_balance_net $block $inserted
    estimate_parasitics -placement
    incr added
    incr inserted
    set mean [mean_arrival $sinks]
  }
  utl::info FLW 9564 [format "%-60s %5d sinks  %.3f -> %.3f ns, %d buffers" \
    [$gate getName] [llength $sinks] $start $mean $added]
}
utl::info FLW 9565 "clock balance: $inserted buffers after clk gates"

# ----------------------------------------------------------------------
# Balance aclk against clk
# ----------------------------------------------------------------------

# The two trees are built apart, and aclk, with a tenth of the registers,
# came out about 2.3 ns earlier than clk. Buffers at the aclk root move the
# whole tree, gated branches included, to the mean of clk.
proc clock_all_sinks { root } {
  set gates {}
  set sinks [branch_sinks $root gates]
  set seen {}
  while { [llength $gates] > 0 } {
    set gates [lassign $gates gate]
    if { [lsearch -exact $seen $gate] >= 0 } {
      continue
    }
    lappend seen $gate
    set sinks [concat $sinks [branch_sinks [gate_output_net $gate] gates]]
  }
  return $sinks
}

set clk_mean [mean_arrival [clock_all_sinks $root]]
set aclk_root [$block findNet aclk]
if { $aclk_root == "NULL" } {
  utl::error FLW 9566 "clock net aclk not found"
}
set aclk_sinks [clock_all_sinks $aclk_root]
set aclk_mean  [mean_arrival $aclk_sinks]
set aclk_start $aclk_mean
set port_location [[lindex [$aclk_root getBTerms] 0] getBBox]
set added 0
while { $clk_mean - $aclk_mean > $balance_step && $added < 4 * $balance_rounds } {
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net aclk -buffer_cell $balance_cell \
    -buffer_name clock_balance_${inserted}_ -net_name clock_balance_net_${inserted}_ \
    -location [list [expr { [$port_location xCenter] / double($dbu) }] \
                    [expr { [$port_location yCenter] / double($dbu) - 20.0 }]]
  mark_balance_net $block $inserted
  incr inserted
  incr added
  estimate_parasitics -placement
  set aclk_mean [mean_arrival $aclk_sinks]
}
utl::info FLW 9567 [format "aclk: %d sinks, mean %.3f -> %.3f ns against clk %.3f ns, %d buffers" \
  [llength $aclk_sinks] $aclk_start $aclk_mean $clk_mean $added]
