# ----------------------------------------------------------------------
# scan_replace.tcl
# Swap every flip-flop for its scan twin
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_replace: no net scan_en"
}

# Each flop is rebuilt under its own name, so that equivalence still
# matches registers. SCD loops back to Q until the chains are stitched.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan_replace: no scan twin for $master_name ([$inst getName])"
  }

  set name       [$inst getName]
  set connection [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set connection [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $connection Q]} {
    dict set connection Q [odb::dbNet_create $block "${name}_q"]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connection {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect [dict get $connection Q]
  incr replaced
}

utl::report "scan_replace: $replaced flip-flops replaced by scan flip-flops"
