# ----------------------------------------------------------------------
# trunk_count.tcl
# Trunk trace compared with clock signal types
# ----------------------------------------------------------------------

# Environment: TRUNK_IN database.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. .. .. trunk trunk_lib.tcl]

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $::env(TRUNK_IN)
set block [ord::get_db_block]

# Trace from the ports
set trunk [clock_trunk_nets $block {clk aclk}]
set traced {}
foreach net $trunk {
  dict set traced [$net getName] 1
}

# Clock nets by signal type, with loads other than clock pins
set clock_nets 0
set other_load 0
set dummy_only 0
set not_traced {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  incr clock_nets
  set others 0
  set dummies 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master getType] in {BLOCK CORE_ANTENNACELL} } {
      continue
    }
    set arcs [clock_cell_arcs $master]
    if { [llength $arcs] && [[$iterm getMTerm] getName] in [lindex $arcs 0] } {
      continue
    }
    set driven 0
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        set driven 1
      }
    }
    if { $driven } {
      incr others
    } else {
      incr dummies
    }
  }
  if { $others + $dummies > 0 } {
    incr other_load
    if { $others == 0 } {
      incr dummy_only
    }
    if { ![dict exists $traced [$net getName]] } {
      lappend not_traced [$net getName]
    }
  }
}
puts "trunk_count: traced trunk nets [llength $trunk]"
puts "trunk_count: CLOCK nets $clock_nets, with a load other than a clock pin $other_load, of which only loads that drive nothing $dummy_only"
puts "trunk_count: such CLOCK nets not in the trace [llength $not_traced]: [lrange $not_traced 0 9]"
